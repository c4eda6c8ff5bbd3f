#!/usr/bin/env python3
"""Supply grid's top layers in a GDS: exact V8 cuts, and gaps at short edges on V8, M8 and M9.

    python3 scripts/grid_gaps.py FILE.gds [TOP]

Only the power grid draws on M8, V8 and M9 in this block. Over the whole die this measures:

* V8 cut shape: after merging, every V8 shape is a rectangle of 40 x 40 nm or 40 x 120 nm, the
  kit's exact V8 sizes (design rule V8.W.1). Two cuts that overlap without being equal merge into
  another size.
* V8 gaps: every two V8 shapes lie at least 57 nm apart (V8.S.1-2), measured corner to corner
  (Euclidean), so that a gap between two short edges that do not face each other counts too.
* M8 and M9 gaps at short edges: for every edge shorter than 80 nm, the Euclidean distance to each
  other shape of its layer within reach, held to the kit's spacing for its pair of edge lengths:
  60 nm where either edge is 60 to 80 nm long (M8.S.4, M9.S.4), else 46 nm where both edges are
  shorter than 80 nm (S.3) and 43 nm where the other is 80 nm or longer (S.2). The kit's deck
  measures these rules by projection, which passes a gap between edges that do not face each
  other. Gaps inside one merged shape (notches) and gaps between two long edges are not measured
  here.

Prints the figures and every fault with its place in um, and exits 1 on a fault, 2 where the file
can't be read or holds no V8 shape.
"""
import collections
import math
import sys

import klayout.db as db

LAYERS = {"M8": (80, 0), "V8": (85, 0), "M9": (90, 0)}
V8_SIZES = {(40.0, 40.0), (40.0, 120.0), (120.0, 40.0)}
V8_SPACING = 57
SHORT = 80
REACH = 60
BUCKET = 500


def rule_for(short, other):
    """Spacing in nm, and the rule, for an edge shorter than 80 nm facing an edge of length other."""
    if 60 <= short < 80 or 60 <= other < 80:
        return 60, "S.4"
    if other < SHORT:
        return 46, "S.3"
    return 43, "S.2"


def box_gap(a, b):
    """Euclidean gap in dbu between two boxes (x0, y0, x1, y1); 0 where they touch or overlap."""
    dx = max(0, max(a[0], b[0]) - min(a[2], b[2]))
    dy = max(0, max(a[1], b[1]) - min(a[3], b[3]))
    return (dx * dx + dy * dy) ** 0.5


def buckets(items, reach):
    grid = collections.defaultdict(list)
    for index, box in enumerate(items):
        for gx in range((box[0] - reach) // BUCKET, (box[2] + reach) // BUCKET + 1):
            for gy in range((box[1] - reach) // BUCKET, (box[3] + reach) // BUCKET + 1):
                grid[gx, gy].append(index)
    return grid


def main(argv):
    if len(argv) < 2:
        print(__doc__)
        return 2
    layout = db.Layout()
    try:
        layout.read(argv[1])
    except RuntimeError as error:
        print(f"grid_gaps: can't read {argv[1]}: {error}")
        return 2
    top = layout.cell(argv[2]) if len(argv) > 2 else layout.top_cell()
    if top is None:
        print("grid_gaps: no top cell")
        return 2
    nm = layout.dbu * 1000.0  # nm per database unit

    def um(value):
        return value * layout.dbu

    regions = {}
    for name, (layer, datatype) in LAYERS.items():
        index = layout.find_layer(layer, datatype)
        region = db.Region()
        if index is not None:
            region.insert(top.begin_shapes_rec(index))
        # Shapes that carry other user properties (the stream keeps the DEF's) would stay apart in a merge.
        region.remove_properties()
        regions[name] = region.merged()
    faults = []

    # V8 shapes and gaps
    cuts = []
    for polygon in regions["V8"].each():
        box = polygon.bbox()
        size = (round(box.width() * nm, 3), round(box.height() * nm, 3))
        if not polygon.is_box() or size not in V8_SIZES:
            faults.append(f"V8.W.1 shape {size[0]:g} x {size[1]:g} nm at ({um(box.left):.3f}, {um(box.bottom):.3f}) um")
        cuts.append((box.left, box.bottom, box.right, box.top))
    if not cuts:
        print("grid_gaps: no V8 shape in the file")
        return 2
    reach = math.ceil(V8_SPACING / nm)
    smallest_cut_gap = None
    grid = buckets(cuts, reach)
    seen = set()
    for members in grid.values():
        for a in range(len(members)):
            for b in range(a + 1, len(members)):
                pair = (members[a], members[b])
                if pair in seen:
                    continue
                seen.add(pair)
                gap = box_gap(cuts[pair[0]], cuts[pair[1]]) * nm
                if gap >= 2 * V8_SPACING:
                    continue
                if smallest_cut_gap is None or gap < smallest_cut_gap[0]:
                    smallest_cut_gap = (gap, cuts[pair[0]])
                if gap < V8_SPACING:
                    box = cuts[pair[0]]
                    faults.append(f"V8.S.1-2 gap {gap:.1f} nm at ({um(box[0]):.3f}, {um(box[1]):.3f}) um")
    sizes = collections.Counter((round((c[2] - c[0]) * nm, 3), round((c[3] - c[1]) * nm, 3)) for c in cuts)
    print(f"V8: {len(cuts)} cuts; sizes in nm: " + ", ".join(f"{w:g} x {h:g}: {n}" for (w, h), n in sorted(sizes.items())))
    if smallest_cut_gap:
        print(f"V8: smallest gap below {2 * V8_SPACING} nm: {smallest_cut_gap[0]:.1f} nm")
    else:
        print(f"V8: no two cuts closer than {2 * V8_SPACING} nm")

    # M8 and M9 gaps at short edges
    for name in ("M8", "M9"):
        edges, owner = [], []
        polygons = list(regions[name].each())
        for number, polygon in enumerate(polygons):
            for edge in polygon.each_edge():
                edges.append((min(edge.x1, edge.x2), min(edge.y1, edge.y2), max(edge.x1, edge.x2), max(edge.y1, edge.y2)))
                owner.append(number)
        lengths = [((e[2] - e[0]) + (e[3] - e[1])) * nm for e in edges]
        reach = math.ceil(REACH / nm)
        grid = buckets(edges, reach)
        short_edges = sum(1 for length in lengths if length < SHORT)
        nearest = None
        counted = set()
        for members in grid.values():
            short = [i for i in members if lengths[i] < SHORT]
            for i in short:
                for j in members:
                    if owner[i] == owner[j] or (i, j) in counted:
                        continue
                    counted.add((i, j))
                    gap = box_gap(edges[i], edges[j]) * nm
                    if gap >= REACH:
                        continue
                    need, rule = rule_for(lengths[i], lengths[j])
                    if nearest is None or gap - need < nearest[0] - nearest[1]:
                        nearest = (gap, need, rule, edges[i])
                    if gap < need:
                        box = edges[i]
                        faults.append(f"{name}.{rule} gap {gap:.1f} nm (at least {need}) at "
                                      f"({um(box[0]):.3f}, {um(box[1]):.3f}) um, edges {lengths[i]:.0f} and {lengths[j]:.0f} nm")
        print(f"{name}: {len(polygons)} shapes, {short_edges} edges shorter than {SHORT} nm")
        if nearest:
            box = nearest[3]
            print(f"{name}: closest gap at a short edge {nearest[0]:.1f} nm against {nearest[1]} nm ({name}.{nearest[2]}) "
                  f"at ({um(box[0]):.3f}, {um(box[1]):.3f}) um")
        else:
            print(f"{name}: no shape within {REACH} nm of a short edge of another shape")

    for fault in faults[:50]:
        print("FAULT", fault)
    if len(faults) > 50:
        print(f"FAULT ... and {len(faults) - 50} more")
    print(f"grid_gaps: {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
