#!/usr/bin/env python3
"""SS and FF timing derates for the SRAM macros, from the kit's own corner ratios."""

import argparse
import gzip
import math
import os
import re
import sys

MACROS = ["fakeram_256x64", "fakeregfile_128x64", "fakeram7_64x256"]
CORNERS = ["TT", "SS", "FF"]
CONDITIONS = {"TT": (0.7, 25.0), "SS": (0.63, 100.0), "FF": (0.77, 0.0)}
FLAVORS = {"RVT": "R", "LVT": "L", "SLVT": "SL", "SRAM": "SRAM"}
RELEASES = {"SEQ": "220123", "INVBUF": "220122"}

# Flops stand for the macro's input registers and output latch, buffers and inverters for its
# decoders, word-line and output drivers.
FLOPS = ["DFFHQNx1", "DFFHQNx2", "DFFHQNx3", "DFFHQx4", "SDFHx1", "SDFHx2", "SDFHx3", "SDFHx4"]
DRIVERS = ["BUFx2", "BUFx4", "BUFx8", "BUFx12f", "BUFx16f", "BUFx24", "INVx2", "INVx4", "INVx8", "INVx13"]

TIMING_TYPES = ("combinational", "rising_edge", "setup_rising", "hold_rising")
VARIABLES = {"input_net_transition": "related", "related_pin_transition": "related",
             "constrained_pin_transition": "constrained", "total_output_net_capacitance": "load"}

# OCV on a view that has only a typical corner
MARGIN = 0.10
STEP = 0.05

# Only values of at least 20 ps at TT are compared, positive like the macros' own 50 ps checks. The
# smaller setup and hold times are differences of two nearly equal internal delays, and their ratios
# scatter from below 0.1 to above 4.
SMALLEST_PS = 20.0


class LibertyError(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise LibertyError(f"{path}: no such file")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# Liberty parsing
TOKEN = re.compile(r'"(?:\\.|[^"\\])*"|[{}();:,]|\\\n|[^\s{}();:,"]+')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token != "\\\n":
            yield token


def parse(text, source):
    """Groups as (kind, args, attributes, children); attributes map a name to its values."""
    stream = list(tokens(text))
    position = 0

    def expect(token):
        nonlocal position
        if position >= len(stream) or stream[position] != token:
            found = stream[position] if position < len(stream) else "end of file"
            raise LibertyError(f"{source}: expected '{token}', found '{found}'")
        position += 1

    def arguments():
        nonlocal position
        expect("(")
        values = []
        while position < len(stream) and stream[position] != ")":
            if stream[position] != ",":
                values.append(stream[position].strip('"'))
            position += 1
        expect(")")
        return values

    def group(kind, args):
        nonlocal position
        attributes = {}
        children = []
        expect("{")
        while True:
            if position >= len(stream):
                raise LibertyError(f"{source}: group {kind} ({', '.join(args)}) is not closed")
            name = stream[position]
            position += 1
            if name == "}":
                return (kind, args, attributes, children)
            if name == ";":
                continue
            if position < len(stream) and stream[position] == ":":
                position += 1

                # A simple attribute holds one token, and some kit files leave out its semicolon.
                if position >= len(stream) or stream[position] in "{}();:,":
                    raise LibertyError(f"{source}: attribute {name} has no value")
                attributes[name] = stream[position].strip('"')
                position += 1
                if position < len(stream) and stream[position] == ";":
                    position += 1
            elif position < len(stream) and stream[position] == "(":
                values = arguments()
                if position < len(stream) and stream[position] == "{":
                    children.append(group(name, values))
                else:
                    if position < len(stream) and stream[position] == ";":
                        position += 1
                    attributes[name] = values
            else:
                raise LibertyError(f"{source}: unexpected '{name}'")

    name = stream[0] if stream else ""
    if name != "library":
        raise LibertyError(f"{source}: no library group")
    position = 1
    return group(name, arguments())


def children(node, kind):
    return [child for child in node[3] if child[0] == kind]


def numbers(values, source, what):
    try:
        return [float(item) for value in values for item in value.replace("\\", " ").split(",") if item.strip()]
    except ValueError:
        raise LibertyError(f"{source}: {what} holds no numbers: {values}")


def unit_scale(library, source):
    """Factors to ps and fF."""
    time_unit = library[2].get("time_unit", "")
    load_unit = library[2].get("capacitive_load_unit")
    times = {"1ps": 1.0, "1ns": 1000.0}
    loads = {"ff": 1.0, "pf": 1000.0}
    if time_unit not in times or not load_unit or load_unit[1].lower() not in loads:
        raise LibertyError(f"{source}: unknown units (time {time_unit!r}, load {load_unit})")
    return times[time_unit], float(load_unit[0]) * loads[load_unit[1].lower()]


class Table:
    def __init__(self, node, templates, time_scale, load_scale, source):
        template = templates.get(node[1][0] if node[1] else "", {})
        self.variables = [template.get("variable_1"), template.get("variable_2")]
        if any(variable not in VARIABLES for variable in self.variables):
            raise LibertyError(f"{source}: table {node[0]} has unknown variables {self.variables}")
        attributes = node[2]
        indices = []
        for number in (1, 2):
            values = attributes.get(f"index_{number}", template.get(f"index_{number}"))
            if values is None:
                raise LibertyError(f"{source}: table {node[0]} has no index_{number}")
            scale = load_scale if VARIABLES[self.variables[number - 1]] == "load" else time_scale
            indices.append([value * scale for value in numbers(values, source, f"index_{number}")])
        rows = numbers(attributes.get("values", []), source, "values")
        if len(rows) != len(indices[0]) * len(indices[1]):
            raise LibertyError(f"{source}: table {node[0]} has {len(rows)} values for "
                               f"{len(indices[0])} x {len(indices[1])} points")
        self.index = indices
        self.values = [[rows[row * len(indices[1]) + column] * time_scale for column in range(len(indices[1]))]
                       for row in range(len(indices[0]))]

    def at(self, **point):
        """Bilinear lookup, each coordinate held to the table's range."""
        coordinates = []
        for variable, index in zip(self.variables, self.index):
            value = min(max(point[VARIABLES[variable]], index[0]), index[-1])
            upper = next((number for number in range(1, len(index)) if index[number] >= value), len(index) - 1)
            lower = upper - 1 if len(index) > 1 else 0
            span = index[upper] - index[lower]
            weight = (value - index[lower]) / span if span else 0.0
            coordinates.append((lower, upper, weight))
        (row0, row1, weight_row), (column0, column1, weight_column) = coordinates
        top = self.values[row0][column0] * (1 - weight_column) + self.values[row0][column1] * weight_column
        bottom = self.values[row1][column0] * (1 - weight_column) + self.values[row1][column1] * weight_column
        return top * (1 - weight_row) + bottom * weight_row

    def load_limit(self):
        for variable, index in zip(self.variables, self.index):
            if VARIABLES[variable] == "load":
                return index[-1]
        return math.inf


def read_library(path, wanted=None, corner=None):
    text = read_text(path)
    if wanted is not None:
        # Only the wanted cells are parsed, because the whole of a sequential file is slow in Python.
        header = re.split(r"\n\s*cell\s*\(", text, maxsplit=1)[0]
        pieces = [header]
        for name in wanted:
            match = re.search(r"\n\s*cell\s*\(\s*\"?%s\"?\s*\)" % re.escape(name), text)
            if not match:
                raise LibertyError(f"{path}: no cell {name}")
            depth = 0
            for end in range(text.index("{", match.end()), len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            else:
                raise LibertyError(f"{path}: cell {name} is not closed")
            pieces.append(text[match.start():end + 1])
        text = "\n".join(pieces) + "\n}\n"
    library = parse(text, path)
    time_scale, load_scale = unit_scale(library, path)
    if corner is not None:
        try:
            found = (float(library[2]["nom_voltage"]), float(library[2]["nom_temperature"]))
        except (KeyError, ValueError):
            raise LibertyError(f"{path}: no nominal voltage and temperature")
        if found != CONDITIONS[corner]:
            raise LibertyError(f"{path}: {found[0]:g} V {found[1]:g} C, not {corner}'s "
                               f"{CONDITIONS[corner][0]:g} V {CONDITIONS[corner][1]:g} C")
    templates = {node[1][0]: node[2] for node in children(library, "lu_table_template")}
    cells = {}
    for cell in children(library, "cell"):
        arcs = []
        pins = children(cell, "pin") + children(cell, "bus")
        for pin in pins:
            for timing in children(pin, "timing"):
                kind = timing[2].get("timing_type", "combinational")
                if kind not in TIMING_TYPES:
                    continue
                related = timing[2].get("related_pin", "")
                for table in timing[3]:
                    if table[0] in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                        arcs.append({"pin": pin[1][0], "related": related, "type": kind,
                                     "when": timing[2].get("when", ""), "table": table[0],
                                     "lookup": Table(table, templates, time_scale, load_scale, path)})
        cells[cell[1][0]] = arcs
    if wanted is not None:
        missing = [name for name in wanted if name not in cells]
        if missing:
            raise LibertyError(f"{path}: cells not parsed: {', '.join(missing)}")
    return cells


# Macro operating points
def macro_points(lib_dir):
    """Clock slews, output loads and check slews that the macros' own tables use (ps, fF)."""
    slews, loads, checks = set(), set(), []
    for macro in MACROS:
        path = os.path.join(lib_dir, f"{macro}.lib")
        cells = read_library(path)
        if macro not in cells:
            raise LibertyError(f"{path}: no cell {macro}")
        arcs = cells[macro]
        delays = [arc for arc in arcs if arc["type"] == "rising_edge"]
        setups = [arc for arc in arcs if arc["type"] == "setup_rising"]
        holds = [arc for arc in arcs if arc["type"] == "hold_rising"]
        if not delays or not setups or not holds:
            raise LibertyError(f"{path}: {macro} lacks a clock-to-output, setup or hold arc")
        others = sorted({arc["type"] for arc in arcs} - {"rising_edge", "setup_rising", "hold_rising"})
        for arc in delays:
            table = arc["lookup"]
            slews.update(table.index[0])
            loads.update(table.index[1])
        for arc in setups + holds:
            slews.update(arc["lookup"].index[0])
        checks.append((macro, delays[0]["lookup"].values[0][0], setups[0]["lookup"].values[0][0],
                       holds[0]["lookup"].values[0][0], others))
    return sorted(slews), sorted(loads), checks


# Ratios
def flavor_files(lib_dir, group, flavor, corner):
    name = f"asap7sc7p5t_{group}_{flavor}_{corner}_nldm_{RELEASES[group]}.lib"
    for candidate in (name, name + ".gz"):
        if os.path.isfile(os.path.join(lib_dir, candidate)):
            return os.path.join(lib_dir, candidate)
    raise LibertyError(f"{os.path.join(lib_dir, name)}: no such file (nor .gz)")


def arc_values(cells, cell, kinds, slews, loads):
    """Value of every matching arc at every macro point, keyed by arc and point."""
    if cell not in cells:
        raise LibertyError(f"no cell {cell}")
    found = {}
    for arc in cells[cell]:
        if arc["type"] not in kinds:
            continue
        table = arc["lookup"]
        if arc["type"] in ("setup_rising", "hold_rising"):
            points = [dict(related=clock, constrained=data, load=0.0) for clock in slews for data in slews]
        else:
            points = [dict(related=slew, constrained=0.0, load=load) for slew in slews for load in loads]
        for point in points:
            key = (arc["pin"], arc["related"], arc["type"], arc["when"], arc["table"],
                   point["related"], point["constrained"], point["load"])
            found[key] = (table.at(**point), point["load"] > table.load_limit())
    if not found:
        raise LibertyError(f"{cell} has no {'/'.join(kinds)} arc")
    return found


def ratios(lib_dir, flavors, slews, loads):
    """SS/TT and FF/TT ratios by class (clock_to_q, driver, setup, hold) and corner."""
    classes = {
        "clock_to_q": ("SEQ", FLOPS, ("rising_edge",)),
        "driver": ("INVBUF", DRIVERS, ("combinational",)),
        "setup": ("SEQ", FLOPS, ("setup_rising",)),
        "hold": ("SEQ", FLOPS, ("hold_rising",)),
    }
    libraries = {}
    for group in ("SEQ", "INVBUF"):
        names = [name for kind, (source, cells, _) in classes.items() if source == group for name in cells]
        for flavor in flavors:
            suffix = FLAVORS[flavor]
            wanted = sorted({f"{name}_ASAP7_75t_{suffix}" for name in names})
            for corner in CORNERS:
                path = flavor_files(lib_dir, group, flavor, corner)
                libraries[group, flavor, corner] = read_library(path, wanted, corner)

    result = {}
    for kind, (group, cells, timing_types) in classes.items():
        for corner in ("SS", "FF"):
            entry = {"ratios": [], "clamped": 0, "skipped": 0, "points": 0}
            for flavor in flavors:
                for name in cells:
                    cell = f"{name}_ASAP7_75t_{FLAVORS[flavor]}"
                    typical = arc_values(libraries[group, flavor, "TT"], cell, timing_types, slews, loads)
                    other = arc_values(libraries[group, flavor, corner], cell, timing_types, slews, loads)
                    for key, (value, clamped) in typical.items():
                        if key not in other:
                            raise LibertyError(f"{cell} at {corner}: no arc {key[:5]}")
                        entry["points"] += 1
                        if value < SMALLEST_PS or other[key][0] <= 0:
                            entry["skipped"] += 1
                            continue
                        entry["clamped"] += clamped
                        entry["ratios"].append((other[key][0] / value, f"{cell} {key[0]}<-{key[1]} {key[4]}",
                                                value, other[key][0]))
            if not entry["ratios"]:
                raise LibertyError(f"no usable {kind} ratio at {corner}")
            result[kind, corner] = entry
    return result


def outward(value, up):
    steps = value / STEP
    steps = math.ceil(steps - 1e-9) if up else math.floor(steps + 1e-9)
    return round(steps * STEP, 2)


def derates(result):
    """Delay and check derates per corner."""
    proposal = {"TT": {"early": 1 - MARGIN, "late": 1 + MARGIN, "setup": 1 + MARGIN, "hold": 1 + MARGIN}}
    for corner in ("SS", "FF"):
        delays = [ratio for kind in ("clock_to_q", "driver") for ratio, *_ in result[kind, corner]["ratios"]]
        setups = [ratio for ratio, *_ in result["setup", corner]["ratios"]]
        holds = [ratio for ratio, *_ in result["hold", corner]["ratios"]]

        # Never tighter than the typical corner's own OCV derate, which the sign-off rule asks for.
        proposal[corner] = {
            "early": min(1 - MARGIN, outward(min(delays) * (1 - MARGIN), up=False)),
            "late": max(1 + MARGIN, outward(max(delays) * (1 + MARGIN), up=True)),
            "setup": max(1 + MARGIN, outward(max(setups) * (1 + MARGIN), up=True)),
            "hold": max(1 + MARGIN, outward(max(holds) * (1 + MARGIN), up=True)),
        }
    return proposal


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM"),
                        help="kit Liberty folder (default: $FLOW_HOME/platforms/asap7/lib/NLDM)")
    parser.add_argument("--flavors", default="RVT,LVT,SLVT", help="threshold flavors (default: the design's own)")
    parser.add_argument("--worst", action="store_true", help="list the arc behind each extreme ratio")
    options = parser.parse_args()

    flavors = options.flavors.split(",")
    unknown = [flavor for flavor in flavors if flavor not in FLAVORS]
    if unknown:
        print(f"macro_derates: FAIL: unknown flavor {', '.join(unknown)}", file=sys.stderr)
        return 1

    try:
        slews, loads, macros = macro_points(options.lib_dir)
        result = ratios(options.lib_dir, flavors, slews, loads)
    except (LibertyError, OSError) as error:
        print(f"macro_derates: FAIL: {error}", file=sys.stderr)
        return 1

    print(f"Macro points: clock and input slews {', '.join(f'{slew:g}' for slew in slews)} ps, "
          f"loads {', '.join(f'{load:g}' for load in loads)} fF")
    for macro, delay, setup, hold, others in macros:
        extra = f", other arcs {', '.join(others)}" if others else ""
        print(f"  {macro:20s} clock-to-output {delay:g} ps, setup {setup:g} ps, hold {hold:g} ps{extra}")
    print(f"Kit cells ({', '.join(flavors)}): flops {' '.join(FLOPS)}; drivers {' '.join(DRIVERS)}")
    print()
    print(f"{'Arcs':12s} {'Corner':6s} {'Ratios':>6s} {'Min':>6s} {'Median':>6s} {'Max':>6s}  Notes")
    for (kind, corner), entry in result.items():
        values = sorted(ratio for ratio, *_ in entry["ratios"])
        median = values[len(values) // 2]
        notes = []
        if entry["clamped"]:
            notes.append(f"{entry['clamped']} at the table's largest load")
        if entry["skipped"]:
            notes.append(f"{entry['skipped']} of {entry['points']} under {SMALLEST_PS:g} ps at TT "
                         f"or not positive skipped")
        print(f"{kind:12s} {corner:6s} {len(values):6d} {values[0]:6.3f} {median:6.3f} {values[-1]:6.3f}  "
              f"{'; '.join(notes)}")
        if options.worst:
            for ratio, label, typical, other in (min(entry["ratios"]), max(entry["ratios"])):
                print(f"{'':20s}{ratio:6.3f}  {label} ({typical:.1f} ps at TT, {other:.1f} ps)")

    print()
    print(f"Rule: late delay = largest clock-to-Q or driver ratio x {1 + MARGIN:.2f}, early delay = smallest x "
          f"{1 - MARGIN:.2f};")
    print(f"      setup and hold = largest ratio of the flops' own check x {1 + MARGIN:.2f}; "
          f"all rounded outward to {STEP:.2f} and never inside TT's {1 - MARGIN:.2f}/{1 + MARGIN:.2f}.")
    print(f"{'Corner':6s} {'Early':>6s} {'Late':>6s} {'Setup':>6s} {'Hold':>6s}")
    for corner, values in derates(result).items():
        print(f"{corner:6s} {values['early']:6.2f} {values['late']:6.2f} {values['setup']:6.2f} {values['hold']:6.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
