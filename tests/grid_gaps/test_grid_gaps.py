#!/usr/bin/env python3
"""Cases of scripts/grid_gaps.py on small drawn GDS files: clean grids pass, each fault fails.

    python3 tests/grid_gaps/test_grid_gaps.py
"""
import os
import subprocess
import sys
import tempfile

import klayout.db as db

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(ROOT, "scripts", "grid_gaps.py")
M8, V8, M9 = (80, 0), (85, 0), (90, 0)


def strap_crossing(shapes, x, y):
    """An M8 strap and an M9 strap crossing at (x, y) nm with a 3 x 1 V8 array, as the grid draws it."""
    shapes.append((M8, (x - 2000, y - 160, x + 2000, y + 160)))
    shapes.append((M9, (x - 272, y - 3000, x + 272, y + 3000)))
    for dy in (-108, 0, 108):
        shapes.append((V8, (x - 20, y + dy - 20, x + 20, y + dy + 20)))


def write(path, shapes):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("top")
    for (layer, datatype), box in shapes:
        top.shapes(layout.layer(layer, datatype)).insert(db.Box(*box))
    layout.write(path)


def run(path):
    result = subprocess.run([sys.executable, CHECK, path], capture_output=True, text=True)
    return result.returncode, result.stdout


def main():
    cases = []
    clean = []
    strap_crossing(clean, 5000, 5000)
    strap_crossing(clean, 15000, 5000)
    cases.append(("clean crossings", clean, 0, "grid_gaps: 0 faults"))

    overlap = list(clean)
    # The rail's stack cut 13 nm west of the array's middle cut, as at the weight buffer's east edge
    overlap.append((V8, (5000 - 33, 5000 - 20, 5000 + 7, 5000 + 20)))
    cases.append(("overlapping cuts", overlap, 1, "V8.W.1 shape 53 x 40 nm"))

    diagonal = list(clean)
    # A cut 30 nm right of and 30 nm above another's corner: 42.4 nm apart, no facing edges
    diagonal.append((M9, (15050 - 300, 5000, 15050 + 300, 9000)))
    diagonal.append((M8, (15050 - 300, 5178 - 160, 15050 + 300, 5178 + 160)))
    diagonal.append((V8, (15050, 5158, 15090, 5198)))
    cases.append(("cuts corner to corner", diagonal, 1, "V8.S.1-2 gap 42.4 nm"))

    wide = list(clean)
    # A 120 x 120 nm cut is not one of the kit's sizes
    wide.append((V8, (5000 - 60, 5000 + 400, 5000 + 60, 5000 + 520)))
    cases.append(("square 120 nm cut", wide, 1, "V8.W.1 shape 120 x 120 nm"))

    pads = list(clean)
    # Two 40 nm M8 pads whose short ends lie 30 nm apart in x and 20 nm in y: 36.1 nm, no facing edges
    pads.append((M8, (8000, 9000, 8188, 9040)))
    pads.append((M8, (8218, 9060, 8406, 9100)))
    cases.append(("M8 pads corner to corner", pads, 1, "M8.S.3 gap 36.1 nm"))

    far = list(clean)
    far.append((M8, (8000, 9000, 8188, 9040)))
    far.append((M8, (8248, 9000, 8436, 9040)))
    cases.append(("M8 pads 60 nm apart", far, 0, "grid_gaps: 0 faults"))

    failed = 0
    with tempfile.TemporaryDirectory() as folder:
        for number, (name, shapes, code, text) in enumerate(cases):
            path = os.path.join(folder, f"case{number}.gds")
            write(path, shapes)
            got, output = run(path)
            ok = got == code and text in output
            failed += not ok
            print(f"{'pass' if ok else 'FAIL'}: {name}: exit {got} (expected {code}), "
                  f"{'found' if text in output else 'missing'} '{text}'")
            if not ok:
                print(output)
        empty = os.path.join(folder, "empty.gds")
        write(empty, [(M8, (0, 0, 1000, 1000))])
        got, output = run(empty)
        ok = got == 2
        failed += not ok
        print(f"{'pass' if ok else 'FAIL'}: no V8 shape: exit {got} (expected 2)")
        got, output = run(os.path.join(folder, "missing.gds"))
        ok = got == 2
        failed += not ok
        print(f"{'pass' if ok else 'FAIL'}: missing file: exit {got} (expected 2)")
    print(f"grid_gaps cases: {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
