#!/usr/bin/env python3
"""Crossing sources in a flat synthesized netlist: each [[crossing]] pattern names flops of its own, and each such flop reaches the other clock domain through its own crossing only (a synchroniser source only first stages, through buffers and inverters at most)"""

import os
import re
import sys
import tomllib
from collections import defaultdict

USAGE = "usage: crossing_flops.py CONFIG NETLIST [SYNCHRONIZERS]"

# Output pins of the ASAP7 standard cells, from the kit's Liberty
CELL_OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
FLOP = re.compile(r"^(DFF|SDF|ASYNC)")
LATCH = re.compile(r"^(DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
PASSING = re.compile(r"^(BUF|INV|HB)")

TOKEN = re.compile(r"""
      (?P<skip>\s+|/\*.*?\*/|//[^\n]*|\(\*.*?\*\))
    | (?P<escaped>\\\S+)
    | (?P<name>[A-Za-z_][\w$]*)
    | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
    | (?P<symbol>[()\[\]{},;.:=\#])
    | (?P<other>.)
""", re.VERBOSE | re.DOTALL)


class CheckError(Exception):
    pass


def fail_to_run(message):
    print("crossing_flops: error: " + message)
    print("crossing_flops: FAIL (the check could not run)")
    sys.exit(2)


# Configuration

def read_crossings(config_path):
    entries = []
    seen = set()
    pending = [config_path]
    while pending:
        path = pending.pop(0)
        if path in seen:
            continue
        seen.add(path)
        if not os.path.isfile(path):
            raise CheckError("configuration %s not found" % path)
        try:
            with open(path, "rb") as handle:
                data = tomllib.load(handle)
        except tomllib.TOMLDecodeError as error:
            raise CheckError("%s: %s" % (path, error))
        included = data.get("include", [])
        pending.extend([included] if isinstance(included, str) else included)
        for entry in data.get("crossing", []):
            scheme = entry.get("scheme")
            patterns = entry.get("from")
            if scheme not in ("synchroniser", "qualified"):
                raise CheckError("%s: crossing scheme %r is not one this check judges" % (path, scheme))
            if not isinstance(patterns, list) or not patterns or not all(isinstance(p, str) for p in patterns):
                raise CheckError("%s: crossing entry without a list of 'from' names" % path)
            entries.append({"scheme": scheme, "from": patterns})
    if not entries:
        raise CheckError("%s holds no [[crossing]] entry" % config_path)
    return entries


# Netlist

def tokenize(text, path):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "skip":
            continue
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise CheckError("%s:%d: unexpected character %r" % (path, line, match.group()))
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        tokens.append((kind, value))
    return tokens


class Netlist:
    def __init__(self, path):
        if not os.path.isfile(path):
            raise CheckError("netlist %s not found" % path)
        with open(path) as handle:
            self.tokens = tokenize(handle.read(), path)
        self.path = path
        self.position = 0
        self.vectors = {}
        self.scalars = set()
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.aliases = []
        self.parse()
        self.connect()

    def peek(self):
        if self.position >= len(self.tokens):
            raise CheckError("%s ends inside a statement" % self.path)
        return self.tokens[self.position]

    def take(self, expected=None):
        kind, value = self.peek()
        if expected is not None and value != expected:
            raise CheckError("%s: expected %r, found %r near token %d" % (self.path, expected, value, self.position))
        self.position += 1
        return kind, value

    def take_name(self):
        kind, value = self.take()
        if kind != "name":
            raise CheckError("%s: expected a name, found %r near token %d" % (self.path, value, self.position))
        return value

    def take_integer(self):
        kind, value = self.take()
        if kind != "number" or not value.isdigit():
            raise CheckError("%s: expected an index, found %r" % (self.path, value))
        return int(value)

    def parse(self):
        modules = 0
        while self.position < len(self.tokens):
            _, word = self.peek()
            if word == "module":
                modules += 1
                if modules > 1:
                    raise CheckError("%s holds more than one module, and the check reads a flat netlist" % self.path)
                while self.take()[1] != ";":
                    pass
            elif word == "endmodule":
                self.take()
            elif word in ("input", "output", "inout", "wire"):
                self.declaration()
            elif word == "assign":
                self.assignment()
            else:
                self.instance()
        if modules != 1:
            raise CheckError("%s holds no module" % self.path)
        for name, (high, low) in self.vectors.items():
            step = 1 if high < low else -1
            for index in range(high, low + step, step):
                if "%s[%d]" % (name, index) in self.scalars:
                    raise CheckError("%s: bit %d of %s clashes with an escaped wire of the same name" % (self.path, index, name))

    def declaration(self):
        _, direction = self.take()
        bounds = None
        if self.peek()[1] == "[":
            self.take("[")
            high = self.take_integer()
            self.take(":")
            low = self.take_integer()
            self.take("]")
            bounds = (high, low)
        while True:
            name = self.take_name()
            if bounds:
                self.vectors[name] = bounds
            else:
                self.scalars.add(name)
            if direction == "input":
                self.inputs.update(self.expand(name))
            elif direction == "output":
                self.outputs.update(self.expand(name))
            elif direction == "inout":
                raise CheckError("%s: inout port %s is not handled" % (self.path, name))
            if self.take()[1] == ";":
                return

    def expand(self, name):
        if name not in self.vectors:
            return [name]
        high, low = self.vectors[name]
        step = 1 if high < low else -1
        return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]

    def expression(self):
        kind, value = self.take()
        if value == "{":
            bits = self.expression()
            while self.take()[1] == ",":
                bits += self.expression()
            return bits
        if kind == "number":
            width = value.split("'")[0]
            if "'" not in value or not width:
                raise CheckError("%s: constant %s without a width" % (self.path, value))
            return [None] * int(width)
        if kind != "name":
            raise CheckError("%s: unexpected %r in a connection" % (self.path, value))
        if self.peek()[1] != "[":
            return self.expand(value)
        self.take("[")
        high = self.take_integer()
        if self.peek()[1] == ":":
            self.take(":")
            low = self.take_integer()
            self.take("]")
            step = 1 if high < low else -1
            return ["%s[%d]" % (value, index) for index in range(high, low + step, step)]
        self.take("]")
        return ["%s[%d]" % (value, high)]

    def assignment(self):
        self.take("assign")
        left = self.expression()
        self.take("=")
        right = self.expression()
        self.take(";")
        if len(left) != len(right):
            raise CheckError("%s: assign of %d bits from %d" % (self.path, len(left), len(right)))
        self.aliases.extend(pair for pair in zip(left, right) if None not in pair)

    def instance(self):
        master = self.take_name()
        if self.peek()[1] == "#":
            raise CheckError("%s: parameterized instance of %s is not handled" % (self.path, master))
        name = self.take_name()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take_name()
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression()
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in self.cells:
            raise CheckError("%s: instance %s appears twice" % (self.path, name))
        self.cells[name] = (master, pins)

    # Nets joined by assign statements share one representative.
    def representative(self, net):
        while net in self.joined:
            net = self.joined[net]
        return net

    def connect(self):
        self.joined = {}
        for left, right in self.aliases:
            left, right = self.representative(left), self.representative(right)
            if left != right:
                self.joined[left] = right

        self.drivers = {}
        self.loads = defaultdict(list)
        for port in self.inputs:
            self.drivers[self.representative(port)] = ("port", port)
        for name, (master, pins) in self.cells.items():
            standard = STANDARD_CELL.search(master)
            if standard and not CELL_OUTPUTS.intersection(pins):
                raise CheckError("%s: cell %s (%s) has no known output pin" % (self.path, name, master))
            for pin, bits in pins.items():
                for bit in bits:
                    if bit is None:
                        continue
                    net = self.representative(bit)
                    if standard and pin in CELL_OUTPUTS:
                        if net in self.drivers:
                            raise CheckError("%s: net %s has more than one driver" % (self.path, net))
                        self.drivers[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))

    def net(self, instance, pin):
        bits = self.cells[instance][1].get(pin, [])
        if len(bits) != 1 or bits[0] is None:
            return None
        return self.representative(bits[0])


# Clock domains

def clock_root(netlist, net, memo):
    start = net
    path = []
    while True:
        if net in memo:
            root = memo[net]
            break
        if net is None:
            raise CheckError("clock pin left open on the way back from net %s" % start)
        path.append(net)
        if net not in netlist.drivers:
            raise CheckError("clock net %s has no driver" % net)
        driver, pin = netlist.drivers[net]
        if driver == "port":
            root = pin
            break
        master = netlist.cells[driver][0]
        if PASSING.match(master):
            net = netlist.net(driver, "A")
        elif CLOCK_GATE.match(master):
            net = netlist.net(driver, "CLK")
        else:
            raise CheckError("clock net %s leads to %s (%s), which is no buffer, inverter or clock gate" % (start, driver, master))
    for visited in path:
        memo[visited] = root
    return root


def cell_domain(netlist, instance, memo):
    master, pins = netlist.cells[instance]
    if STANDARD_CELL.search(master):
        if netlist.net(instance, "CLK") is None:
            raise CheckError("sequential cell %s (%s) has no clock on its CLK pin" % (instance, master))
        return clock_root(netlist, netlist.net(instance, "CLK"), memo)
    clocks = sorted(pin for pin in pins if pin.lower().endswith("clk"))
    roots = {clock_root(netlist, netlist.net(instance, pin), memo) for pin in clocks}
    if len(roots) != 1:
        raise CheckError("macro %s (%s) has clock pins %s in domains %s" % (instance, master, clocks, sorted(roots)))
    return roots.pop()


# Fan-out of a source flop

def is_endpoint(master):
    return (not STANDARD_CELL.search(master) or FLOP.match(master) or LATCH.match(master)
            or CLOCK_GATE.match(master))


def fanout(netlist, flop):
    """Return {endpoint: passed}, where passed is true when the endpoint's pin is reached through
    buffers and inverters alone."""
    pins = netlist.cells[flop][1]
    start = [netlist.representative(bit) for pin, bits in pins.items() if pin in CELL_OUTPUTS
             for bit in bits if bit is not None]
    passing_nets = set()
    queue = list(start)
    while queue:
        net = queue.pop()
        if net in passing_nets:
            continue
        passing_nets.add(net)
        for load, _ in netlist.loads.get(net, []):
            output = netlist.net(load, "Y")
            if PASSING.match(netlist.cells[load][0]) and output is not None:
                queue.append(output)

    endpoints = {}
    visited = set()
    queue = list(start)
    while queue:
        net = queue.pop()
        if net is None or net in visited:
            continue
        visited.add(net)
        for load, pin in netlist.loads.get(net, []):
            load_master, load_pins = netlist.cells[load]
            if is_endpoint(load_master):
                # A scan input is a shift path, which is no crossing.
                if pin == "SI":
                    continue
                endpoints[load] = endpoints.get(load, False) or net in passing_nets
            else:
                for out_pin, bits in load_pins.items():
                    if out_pin in CELL_OUTPUTS:
                        queue.extend(netlist.representative(bit) for bit in bits if bit is not None)
    return endpoints


# Matching

def pattern_regex(pattern):
    # '*' is the only wildcard, and a bus name stands for every bit.
    return re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + r"(\[\d+\])*$")


def first_stages(netlist, synchronizer_path):
    if not os.path.isfile(synchronizer_path):
        raise CheckError("synchronizer list %s not found" % synchronizer_path)
    with open(synchronizer_path) as handle:
        instances = [line.strip() for line in handle if line.strip()]
    if not instances:
        raise CheckError("synchronizer list %s is empty" % synchronizer_path)
    stages = {}
    for instance in instances:
        stage = re.compile("^" + re.escape(instance + ".stage1") + r"(\[\d+\])?$")
        found = [name for name, (master, _) in netlist.cells.items() if FLOP.match(master) and stage.match(name)]
        if not found:
            raise CheckError("synchronizer %s has no first-stage flop %s.stage1 in the netlist" % (instance, instance))
        for name in found:
            stages[name] = instance
    return stages


def describe(entry, number):
    return "crossing %d (%s, %s)" % (number, entry["scheme"], ", ".join(entry["from"]))


def listing(names, limit=6):
    names = sorted(names)
    text = ", ".join(names[:limit])
    if len(names) > limit:
        text += " and %d more" % (len(names) - limit)
    return text


def check(config_path, netlist_path, synchronizer_path):
    entries = read_crossings(config_path)
    netlist = Netlist(netlist_path)
    stages = first_stages(netlist, synchronizer_path)
    flops = sorted(name for name, (master, _) in netlist.cells.items() if FLOP.match(master))
    if not flops:
        raise CheckError("%s holds no flop (no cell whose master starts with DFF, SDF or ASYNC)" % netlist_path)
    print("crossing_flops: %s, %d flops, %d first stages in %d synchronizers, %d crossing entries from %s"
          % (netlist_path, len(flops), len(stages), len(set(stages.values())), len(entries), config_path))

    problems = []
    memo = {}

    # Patterns against flops
    owner = {}
    for number, entry in enumerate(entries, 1):
        entry["flops"] = set()
        for pattern in entry["from"]:
            regex = pattern_regex(pattern)
            matched = [name for name in flops if regex.match(name)]
            if not matched:
                problems.append("%s: %s matches no flop" % (describe(entry, number), pattern))
            entry["flops"].update(matched)
        for name in sorted(entry["flops"]):
            if name in owner and owner[name] != number:
                problems.append("%s is named by crossing %d and crossing %d" % (name, owner[name], number))
            owner.setdefault(name, number)

    # Fan-out into the other domain
    readers = defaultdict(set)
    for number, entry in enumerate(entries, 1):
        domains = {name: cell_domain(netlist, name, memo) for name in entry["flops"]}
        if len(set(domains.values())) > 1:
            problems.append("%s: its flops sit in several clock domains (%s)"
                            % (describe(entry, number), ", ".join(sorted(set(domains.values())))))
        foreign_total = set()
        for name in sorted(entry["flops"]):
            endpoints = fanout(netlist, name)
            foreign = {end: passed for end, passed in endpoints.items()
                       if cell_domain(netlist, end, memo) != domains[name]}
            foreign_total.update(foreign)
            for end in foreign:
                readers[end].add(number)
            if entry["scheme"] == "synchroniser":
                if not foreign:
                    problems.append("%s: %s reaches no flop in another clock domain" % (describe(entry, number), name))
                stray = [end for end in foreign if end not in stages]
                logic = [end for end, passed in foreign.items() if end in stages and not passed]
                if stray:
                    problems.append("%s: %s also reaches %s, beside the synchroniser first stages"
                                    % (describe(entry, number), name, listing(stray)))
                if logic:
                    problems.append("%s: %s reaches first stage %s through logic other than buffers and inverters"
                                    % (describe(entry, number), name, listing(logic)))
            else:
                into_stages = [end for end in foreign if end in stages]
                if into_stages:
                    problems.append("%s: %s reaches synchroniser first stage %s"
                                    % (describe(entry, number), name, listing(into_stages)))
        domain_text = ", ".join(sorted(set(domains.values()))) or "none"
        print("crossing %d, %s, %s: source flops %d (%s), flops reached in the other domain %d"
              % (number, entry["scheme"], ", ".join(entry["from"]), len(entry["flops"]), domain_text, len(foreign_total)))
        if entry["flops"] and not foreign_total:
            problems.append("%s: no flop of the entry reaches another clock domain" % describe(entry, number))

    # Capture flops shared by two crossings
    for end, numbers in sorted(readers.items()):
        if len(numbers) > 1:
            problems.append("%s is reached from crossings %s" % (end, ", ".join(str(n) for n in sorted(numbers))))

    for problem in problems:
        print("FAIL: " + problem)
    if problems:
        print("crossing_flops: FAIL, %d problem%s" % (len(problems), "" if len(problems) == 1 else "s"))
        return 1
    print("crossing_flops: PASS, %d crossing entries, %d source flops"
          % (len(entries), sum(len(entry["flops"]) for entry in entries)))
    return 0


def main():
    if len(sys.argv) not in (3, 4):
        fail_to_run(USAGE)
    config_path, netlist_path = sys.argv[1], sys.argv[2]
    if len(sys.argv) == 4:
        synchronizer_path = sys.argv[3]
    else:
        synchronizer_path = os.path.join(os.path.dirname(netlist_path), "synchronizers.txt")
    try:
        return check(config_path, netlist_path, synchronizer_path)
    except CheckError as error:
        fail_to_run(str(error))
    except RecursionError:
        fail_to_run("netlist expression nested too deeply")


if __name__ == "__main__":
    sys.exit(main())
