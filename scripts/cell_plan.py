#!/usr/bin/env python3
"""Cells, flops and area per unit of a flat terek_dce netlist."""

import argparse
import csv
import glob
import os
import re
import sys
from collections import defaultdict

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOP_LEVEL = "top level"
SHARED = "shared by units"


class CountError(Exception):
    pass


class Count:
    def __init__(self, **fields):
        self.__dict__.update(fields)


# Cell kinds

FLOP_PREFIXES = ("DFF", "SDF", "DHL", "DLL")
CLOCK_GATE_PREFIXES = ("ICG",)
TIE_PREFIXES = ("TIEHI", "TIELO")
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")

# Cells that the flow adds get rows of their own by instance name, even where the name repeats
# a unit path (the SRAM clock taps). The release 1.1 ECO names its hold buffers eco1_hold_*.
FLOW_KINDS = [
    ("clock tree", re.compile(r"^(clkbuf_|clknet_|delaybuf_|clock_)")),
    ("hold buffers", re.compile(r"^(hold\d+|eco1_hold_\w+)$")),
    ("repair, placement", re.compile(r"^place\d+$")),
    ("repair, timing", re.compile(r"^(rebuffer|split|clone)\d*$")),
    ("repair, slew and wire", re.compile(r"^(wire|load_slew|max_cap|max_length)\d+$")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("scan stitch", re.compile(r"^scan_(lockup_latch|out_buffer)_\d+$")),
]

# Yosys names the logic it maps _123456_, and a copy made by the flow gets a second number. The
# release 1.1 ECO names the gates that it copies from the patched netlist eco1_cell_N; like Yosys's,
# they take the unit of the logic that they connect to.
ANONYMOUS = re.compile(r"^(_\d+_(_\d+)?|eco1_cell_\d+)$")


def master_kind(master):
    base = master.split("_ASAP7")[0]
    if base.startswith(PHYSICAL_PREFIXES):
        return "physical"
    if base.startswith(FLOP_PREFIXES):
        return "flop"
    if base.startswith(CLOCK_GATE_PREFIXES):
        return "clock gate"
    if base.startswith(TIE_PREFIXES):
        return "tie"
    return "logic"


# Library

def default_lef_files():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise CountError("FLOW_HOME is not set and no --lef was given")
    lef_dir = os.path.join(home, "platforms", "asap7", "lef")
    files = [path for path in sorted(glob.glob(os.path.join(lef_dir, "*.lef"))) if "_tech_" not in path]
    if not files:
        raise CountError(f"no LEF files in {lef_dir}")
    return files


def read_lef(paths):
    sizes = {}
    directions = {}
    classes = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    classes[macro] = words[1]
                elif words[0] == "SIZE":
                    size = (float(words[1]), float(words[3]))
                    if macro in sizes and sizes[macro] != size:
                        raise CountError(f"{macro} has two sizes in the LEF files")
                    sizes[macro] = size
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    directions[macro][pin] = words[1]
                    directions[macro][pin.split("[")[0]] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return sizes, directions, classes


# Units and their ports, from the top-level RTL

def read_units(rtl_path):
    with open(rtl_path) as source:
        text = re.sub(r"//[^\n]*", "", source.read())
    ports = set(re.findall(r"\b(?:input|output)\s+logic\s*(?:\[[^\]]*\]\s*)?(\w+)", text))
    outputs = set(re.findall(r"\boutput\s+logic\s*(?:\[[^\]]*\]\s*)?(\w+)", text))
    instance = re.compile(r"\b(dce_\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(u_\w+)\s*"
                          r"\(((?:[^()]|\([^()]*\))*)\)\s*;")
    units = {}
    port_units = {}
    for module, name, connections in instance.findall(text):
        units[name] = module
        for signal in re.findall(r"\.\w+\s*\(\s*(\w+)\s*\)", connections):
            if signal in ports:
                port_units.setdefault(signal, set()).add(name)
    if not units:
        raise CountError(f"no unit instances in {rtl_path}")

    # Outputs that no unit drives (scan_out before the stitch) belong to the top level.
    for signal in outputs:
        port_units.setdefault(signal, {TOP_LEVEL})
    return units, port_units


# Netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.;:=]")


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    position = 0
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise CountError(f"unparsed text in the netlist: {gap.strip()[:60]!r}")
        position = match.end()
        yield match.group(0)
    if text[position:].strip():
        raise CountError(f"unparsed text at the end of the netlist: {text[position:].strip()[:60]!r}")


def statements_of(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement and statement != ["endmodule"]:
        raise CountError(f"netlist ends inside a statement: {' '.join(statement[:8])}")


def net_name(token):
    return token[1:] if token.startswith("\\") else token


def bit_range(name, high, low):
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def parse_expression(words, start, vectors):
    """Nets of a net, bit, part select, constant or concatenation, most significant first, and the
    index after it. A constant bit is None."""
    token = words[start]
    if token == "{":
        nets = []
        index = start + 1
        while words[index] != "}":
            if words[index] == ",":
                index += 1
                continue
            part, index = parse_expression(words, index, vectors)
            nets.extend(part)
        return nets, index + 1
    if re.match(r"^\d+'", token):
        return [None] * int(token.split("'")[0]), start + 1
    if re.match(r"^(\\|[A-Za-z_])", token):
        name = net_name(token)
        index = start + 1
        if index + 2 < len(words) and words[index] == "[" and words[index + 2] == "]":
            return [f"{name}[{words[index + 1]}]"], index + 3
        if index + 4 < len(words) and words[index] == "[" and words[index + 2] == ":" and words[index + 4] == "]":
            return bit_range(name, int(words[index + 1]), int(words[index + 3])), index + 5
        if name in vectors:
            return bit_range(name, *vectors[name]), index
        return [name], index
    raise CountError(f"unexpected token {token!r} in a connection")


def declared_bits(words, vectors):
    index = 1
    bounds = None
    if words[index] == "[":
        bounds = (int(words[index + 1]), int(words[index + 3]))
        index += 5
    bits = []
    for word in words[index:]:
        if word == ",":
            continue
        name = net_name(word)
        if bounds is None:
            bits.append(name)
        else:
            vectors[name] = bounds
            bits.extend(bit_range(name, *bounds))
    return bits


def read_netlist(path):
    if not os.path.isfile(path):
        raise CountError(f"no netlist at {path}")
    with open(path) as source:
        text = source.read()
    if not text.strip():
        raise CountError(f"netlist {path} is empty")

    instances = []
    ports = {}
    vectors = {}
    aliases = []
    modules = 0
    for words in statements_of(tokens_of(text)):
        if words and words[0] == "endmodule":
            words = words[1:]
        if not words:
            continue
        if words[0] == "module":
            modules += 1
        elif words[0] in ("input", "output", "inout"):
            for bit in declared_bits(words, vectors):
                ports[bit] = words[0]
        elif words[0] == "wire":
            declared_bits(words, vectors)
        elif words[0] == "assign":
            left, index = parse_expression(words, 1, vectors)
            if words[index] != "=":
                raise CountError(f"unparsed assign: {' '.join(words[:8])}")
            right, index = parse_expression(words, index + 1, vectors)
            if len(left) != len(right):
                raise CountError(f"assign of {len(right)} bits to {len(left)}: {' '.join(words[:8])}")
            aliases.extend((first, second) for first, second in zip(left, right)
                           if first is not None and second is not None)
        elif len(words) >= 4 and words[2] == "(" and words[-1] == ")":
            name = net_name(words[1])
            pins = {}
            index = 3
            while index < len(words) - 1:
                if words[index] == ",":
                    index += 1
                    continue
                if words[index] != "." or words[index + 2] != "(":
                    raise CountError(f"unparsed connection in {name}: {' '.join(words[index:index + 6])}")
                pin = words[index + 1]
                if words[index + 3] == ")":
                    nets, index = [], index + 3
                else:
                    nets, index = parse_expression(words, index + 3, vectors)
                if words[index] != ")":
                    raise CountError(f"unparsed connection in {name} at pin {pin}")
                pins[pin] = [net for net in nets if net is not None]
                index += 1
            instances.append((words[0], name, pins))
        else:
            raise CountError(f"unparsed statement: {' '.join(words[:8])}")

    if modules != 1:
        raise CountError(f"{path} holds {modules} modules, where a flat netlist has one")
    if not instances:
        raise CountError(f"netlist {path} has no instances")

    # Masters of the instance statements, read line by line apart from the parser, for the totals
    statement_masters = defaultdict(int)
    pattern = r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\("
    for master in re.findall(pattern, text, flags=re.M):
        if master != "module":
            statement_masters[master] += 1
    return instances, ports, aliases, statement_masters


def read_physical(def_path):
    counts = defaultdict(int)
    total = None
    listed = 0
    with open(def_path) as source:
        for line in source:
            if line.startswith("COMPONENTS"):
                total = int(line.split()[1])
            elif total is not None and line.startswith("END COMPONENTS"):
                break
            elif total is not None and line.lstrip().startswith("- "):
                listed += 1
                master = line.split()[2]
                if master_kind(master) == "physical":
                    counts[master] += 1
    if total is None or listed != total:
        raise CountError(f"{def_path}: COMPONENTS lists {listed} of {total} components")
    return counts, total


# Connectivity

class Connections:
    def __init__(self, instances, ports, aliases, directions):
        parent = {}

        def find(net):
            parent.setdefault(net, net)
            while parent[net] != net:
                parent[net] = parent[parent[net]]
                net = parent[net]
            return net

        for first, second in aliases:
            parent[find(second)] = find(first)

        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        for bit, direction in ports.items():
            if direction == "input":
                self.drivers[find(bit)].append(("port", bit))
            else:
                self.loads[find(bit)].append(("port", bit))
        self.pin_nets = []
        for number, (master, name, pins) in enumerate(instances):
            if master not in directions:
                raise CountError(f"no LEF entry for {master} ({name})")
            nets_of_pin = {}
            for pin, nets in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    raise CountError(f"{master} has no pin {pin} in the LEF ({name})")
                nets_of_pin[pin] = [find(net) for net in nets]
                for net in nets_of_pin[pin]:
                    if direction == "OUTPUT":
                        self.drivers[net].append(("cell", number, pin))
                    else:
                        self.loads[net].append(("cell", number, pin))
            self.pin_nets.append(nets_of_pin)


def reach(instances, connections, directions, seed_label, transparent, port_labels, label_index, forward):
    """Labels of the first seeds met from every transparent cell, forward through its loads or
    backward through its drivers, as bit masks."""
    near_nets = []
    for number, (master, name, pins) in enumerate(instances):
        nets = []
        for pin, connected in connections.pin_nets[number].items():
            if (directions[master][pin] == "OUTPUT") == forward:
                nets.extend(connected)
        near_nets.append(nets)

    def port_mask(bit):
        mask = 0
        for label in port_labels.get(bit.split("[")[0], ()):
            mask |= 1 << label_index[label]
        return mask

    # Clock and scan pins end no data path.
    skipped_pins = {"CLK", "clk", "rclk", "wclk", "SE", "SI"}

    def neighbors(number):
        mask = 0
        cells = []
        for net in near_nets[number]:
            for end in (connections.loads[net] if forward else connections.drivers[net]):
                if end[0] == "port":
                    mask |= port_mask(end[1])
                elif forward and end[2] in skipped_pins:
                    continue
                elif seed_label[end[1]] is not None:
                    mask |= 1 << label_index[seed_label[end[1]]]
                elif transparent[end[1]]:
                    cells.append(end[1])
        return mask, cells

    # Depth first, children before parents. A cell met again while it is open closes a loop.
    result = [None] * len(instances)
    for start in range(len(instances)):
        if not transparent[start] or result[start] is not None:
            continue
        open_cells = {}
        stack = [start]
        while stack:
            number = stack[-1]
            if result[number] is not None:
                stack.pop()
                continue
            if number not in open_cells:
                open_cells[number] = neighbors(number)
                for other in open_cells[number][1]:
                    if result[other] is None:
                        if other in open_cells:
                            raise CountError(f"combinational loop through {instances[other][1]}")
                        stack.append(other)
                continue
            mask, cells = open_cells.pop(number)
            for other in cells:
                mask |= result[other]
            result[number] = mask
            stack.pop()
    return result


# Rows

def assign_rows(netlist_path, rtl_path, lef_files):
    sizes, directions, classes = read_lef(lef_files)
    units, port_units = read_units(rtl_path)
    unit_names = sorted(units) + [TOP_LEVEL]
    unit_index = {unit: number for number, unit in enumerate(unit_names)}
    instances, ports, aliases, statement_masters = read_netlist(netlist_path)
    connections = Connections(instances, ports, aliases, directions)

    # Kinds by master and name
    seed_unit = []
    transparent = []
    row_of = []
    for master, name, pins in instances:
        if master not in sizes:
            raise CountError(f"no LEF size for {master} ({name})")
        kind = master_kind(master)
        unit_match = re.match(r"^(u_\w+)\.", name)
        flow_kind = next((label for label, pattern in FLOW_KINDS if pattern.match(name)), None)
        if kind == "physical":
            row, seed, through = "physical", None, False
        elif kind == "tie":
            row, seed, through = "ties", None, False
        elif flow_kind is not None:
            row, seed, through = flow_kind, None, flow_kind != "clock tree"
        elif unit_match:
            if unit_match.group(1) not in units:
                raise CountError(f"{name} names a unit that {rtl_path} does not instantiate")
            row, seed, through = unit_match.group(1), unit_match.group(1), False
        elif ANONYMOUS.match(name):
            row, seed, through = None, None, True
        else:
            raise CountError(f"instance {name} ({master}) has a name of no known kind")
        row_of.append(row)
        seed_unit.append(seed)
        transparent.append(through)

    # Clock gates
    # A gate takes the unit of the flops that it clocks, through the clock tree, before any logic
    # is placed.
    for number, (master, name, pins) in enumerate(instances):
        if master_kind(master) != "clock gate" or row_of[number] is not None:
            continue
        gated = set()
        nets = list(connections.pin_nets[number].get("GCLK", []))
        seen = set(nets)
        while nets:
            for end in connections.loads[nets.pop()]:
                if end[0] != "cell":
                    continue
                if seed_unit[end[1]] is not None:
                    gated.add(seed_unit[end[1]])
                elif row_of[end[1]] == "clock tree":
                    for pin, driven in connections.pin_nets[end[1]].items():
                        if directions[instances[end[1]][0]][pin] == "OUTPUT":
                            nets.extend(net for net in driven if net not in seen)
                            seen.update(driven)
        if len(gated) != 1:
            raise CountError(f"clock gate {name} clocks flops of {sorted(gated) or 'no unit'}")
        row_of[number] = seed_unit[number] = gated.pop()
        transparent[number] = False

    # Logic
    # Flat synthesis names only registers, so a logic cell goes to the unit whose registers,
    # macros or output ports it feeds. Logic that feeds several units goes to the one of them that
    # also drives it, and logic left undecided has a row of its own. A multiplexer on a unit's
    # output ahead of another unit's registers is counted in the receiving unit.
    sinks = reach(instances, connections, directions, seed_unit, transparent, port_units, unit_index, True)
    sources = reach(instances, connections, directions, seed_unit, transparent, port_units, unit_index, False)
    rule_counts = defaultdict(int)
    for number in range(len(instances)):
        if row_of[number] is not None:
            continue
        forward = [unit for unit in unit_names if sinks[number] >> unit_index[unit] & 1]
        backward = [unit for unit in unit_names if sources[number] >> unit_index[unit] & 1]
        both = [unit for unit in forward if unit in backward]
        if len(forward) == 1:
            row_of[number], rule = forward[0], "feeds one unit"
        elif len(both) == 1:
            row_of[number], rule = both[0], "feeds several, driven by one of them"
        elif not forward and len(backward) == 1:
            row_of[number], rule = backward[0], "feeds none, driven by one unit"
        else:
            row_of[number], rule = SHARED, "undecided"
        rule_counts[rule] += 1

    return Count(sizes=sizes, classes=classes, directions=directions, units=units, unit_names=unit_names,
                 instances=instances, connections=connections, port_units=port_units, row_of=row_of,
                 rule_counts=rule_counts, seed_unit=seed_unit, transparent=transparent,
                 statement_masters=statement_masters)


def register_groups(count, unit):
    """Flops of a unit by register, and its logic by the register or registers it feeds."""
    instances = count.instances
    labels = []
    for number, (master, name, pins) in enumerate(instances):
        if count.seed_unit[number] is None:
            labels.append(None)
        elif count.seed_unit[number] != unit:
            labels.append("(other units)")
        elif master_kind(master) == "clock gate":
            labels.append("(clock gate enables)")
        else:
            labels.append(re.sub(r"\[\d+\]", "", name).replace(unit + ".", ""))
    label_names = sorted(set(label for label in labels if label is not None)) + ["(ports)"]
    label_index = {label: number for number, label in enumerate(label_names)}
    port_labels = {port: {"(ports)"} for port in count.port_units}
    reached = reach(instances, count.connections, count.directions, labels, count.transparent, port_labels,
                    label_index, True)

    groups = defaultdict(lambda: [0, 0])
    for number, (master, name, pins) in enumerate(instances):
        if count.row_of[number] != unit:
            continue
        if labels[number] is not None:
            if master_kind(master) == "flop":
                groups[labels[number]][0] += 1
            continue
        fed = [label for label in label_names if reached[number] >> label_index[label] & 1]
        if len(fed) > 3:
            fed = ["(more than three groups)"]
        groups[" + ".join(fed) or "(no register)"][1] += 1
    return groups


# Report

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--rtl", default=os.path.join(REPOSITORY, "rtl", "terek_dce.sv"))
    parser.add_argument("--lef", nargs="+")
    parser.add_argument("--def", dest="def_path", help="count taps and fillers from the DEF")
    parser.add_argument("--csv")
    parser.add_argument("--groups", metavar="UNIT", action="append", default=[],
                        help="flops and logic of the unit by register")
    arguments = parser.parse_args()

    count = assign_rows(arguments.netlist, arguments.rtl, arguments.lef or default_lef_files())
    sizes = count.sizes
    classes = count.classes

    # Rows
    rows = defaultdict(lambda: defaultdict(float))
    physical = defaultdict(int)
    for number, (master, name, pins) in enumerate(count.instances):
        row = rows[count.row_of[number]]
        width, height = sizes[master]
        kind = master_kind(master)
        if classes.get(master) == "BLOCK":
            row["macros"] += 1
        elif kind == "physical":
            physical[master] += 1
        else:
            row["cells"] += 1
            row["area"] += width * height
            row["flops"] += kind == "flop"
            row["clock gates"] += kind == "clock gate"

    if arguments.def_path:
        placed = sum(number for master, number in count.statement_masters.items()
                     if master_kind(master) != "physical")
        physical, components = read_physical(arguments.def_path)
        if components - sum(physical.values()) != placed:
            raise CountError(f"{arguments.def_path} has {components - sum(physical.values())} components "
                             f"that are not physical-only, the netlist {placed}")

    # Totals from the statement lines
    total = defaultdict(float)
    for master, number in count.statement_masters.items():
        if master not in sizes:
            raise CountError(f"no LEF size for {master}")
        kind = master_kind(master)
        if classes.get(master) == "BLOCK":
            total["macros"] += number
        elif kind != "physical":
            total["cells"] += number
            total["area"] += number * sizes[master][0] * sizes[master][1]
            total["flops"] += number * (kind == "flop")
            total["clock gates"] += number * (kind == "clock gate")

    # Table
    columns = ["cells", "flops", "clock gates", "area", "macros"]
    order = count.unit_names + [label for label, pattern in FLOW_KINDS] + ["ties", SHARED]
    table = [[name] + [rows[name][column] for column in columns]
             for name in order if name in rows and any(rows[name].values())]
    table.append(["total"] + [total[column] for column in columns])
    print(f"Netlist {os.path.abspath(arguments.netlist)}")
    print(f"{'row':24s} {'cells':>8s} {'flops':>7s} {'ICGs':>5s} {'area um2':>10s} {'macros':>6s}")
    for name, cells, flops, clock_gates, area, macros in table:
        print(f"{name:24s} {cells:8.0f} {flops:7.0f} {clock_gates:5.0f} {area:10.1f} {macros:6.0f}")
    if physical:
        for master, number in sorted(physical.items()):
            print(f"physical only, not in cells: {number} {master}")
    else:
        print("physical only: none" + ("" if arguments.def_path else " in the netlist (--def counts them)"))
    print("logic placed by connection: "
          + ", ".join(f"{rule} {number}" for rule, number in sorted(count.rule_counts.items())))

    # Rows against the totals
    for column in columns:
        listed = sum(row[column] for row in rows.values())
        if abs(listed - total[column]) > 1e-3:
            digits = 3 if column == "area" else 0
            raise CountError(f"the rows add up to {listed:.{digits}f} {column}, the instance statements "
                             f"to {total[column]:.{digits}f}")

    for unit in arguments.groups:
        if unit not in count.units:
            raise CountError(f"{unit} is not a unit of {arguments.rtl}")
        print(f"{unit}: flops by register, logic by the registers it feeds")
        print(f"{'register':72s} {'flops':>6s} {'cells':>7s}")
        for group, (flops, cells) in sorted(register_groups(count, unit).items(),
                                            key=lambda item: (-item[1][1], -item[1][0], item[0])):
            print(f"{group:72s} {flops:6d} {cells:7d}")

    if arguments.csv:
        with open(arguments.csv, "w", newline="") as output:
            writer = csv.writer(output)
            writer.writerow(["row", "cells", "flops", "clock_gates", "area_um2", "macros"])
            for name, cells, flops, clock_gates, area, macros in table:
                writer.writerow([name, int(cells), int(flops), int(clock_gates), f"{area:.3f}", int(macros)])


if __name__ == "__main__":
    try:
        main()
    except (CountError, OSError, ValueError, IndexError) as error:
        print(f"cell_plan: {error}", file=sys.stderr)
        sys.exit(1)
