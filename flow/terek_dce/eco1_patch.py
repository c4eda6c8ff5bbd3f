#!/usr/bin/env python3
"""Netlist patch of release 1.1 against release 1.0's synthesized netlist."""

# No tool computes a functional patch, so we derive one. Both synthesized netlists are flat and
# their registers keep their RTL names, but gate and net names differ, and ABC maps the whole
# block again, so most cones of the patched netlist differ in structure from 1.0's while
# computing the same function. Synthesis also keeps a different register of a group of equal
# registers (opt_merge), so a few names exist on one side only.
#
# We compare by function instead, with a random simulation of both netlists' logic between
# registers. Every register output, input port and macro output gets the same random vector in
# both netlists (8,192 patterns, in segments whose bits are 1 with probabilities from 1/32 to
# 31/32, so that narrow decodes such as a register address are hit). A register that only one
# netlist has is paired with a register of the other whose data and clock vectors are equal, and
# the simulation repeats until no more pairs form; what stays unpaired is added or removed.
#
# An endpoint (a register's data pin, a macro input or an output port) is changed where its
# vectors differ, where its cone reads an added or removed register, or where a cone of at most
# 12 inputs differs for some input value. For each changed endpoint and each added register we
# copy the patched netlist's cone back from it, and stop at every net that a 1.0 net computes,
# which the copy then reuses: a cone of at most 16 inputs must agree for every input value, a
# larger one must read the same registers and ports and have the same vector. Buffers are passed
# through. Equal vectors are not a proof: the sign-off check equiv proves the patched database
# against the patched netlist. What the changed endpoints no longer load in the database is swept
# there (flow/terek_dce/eco1_apply.tcl).
#
# Clocks are compared by structure: the clock port, or a clock gate given by its enable's vector
# and its own clock. A 1.0 register whose clock changes, or an added register behind a clock gate
# that 1.0 does not have, is a new clock gate (design review E2), and the patch stops there.
#
# The patch file holds one record a line. A net reference is new:NAME for a net of the patch,
# const:0 or const:1, or old:CANDIDATE,... for a 1.0 net, where a candidate names the net by its
# driver in the 1.0 netlist (INSTANCE/PIN, port/NAME); the database takes the first it still has.

import argparse
import collections
import glob
import gzip
import os
import random
import re
import sys

SEGMENTS = 32
SEGMENT_BITS = 256
WIDTH = SEGMENTS * SEGMENT_BITS
MASK = (1 << WIDTH) - 1
BIASES = (1, 3, 5, -3, -5)
RARE = 64
BUFFER = re.compile(r'^(BUF|HB)')
VT_SUFFIX = re.compile(r'_ASAP7_75t_(R|L|SL)$')


def lef_directions(paths):
    directions = collections.defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = words[1]
                elif words[0] == 'PIN' and macro:
                    pin = words[1]
                elif words[0] == 'DIRECTION' and macro and pin:
                    directions[macro][re.sub(r'\[\d+\]$', '', pin)] = words[1]
                elif words[0] == 'END' and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


def liberty_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        cell = pin = None
        with opener(path, 'rt') as liberty:
            for line in liberty:
                match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
                if match:
                    cell = VT_SUFFIX.sub('', match.group(1))
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?([\w]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    code, names = python_expression(match.group(1))
                    function = eval(f'lambda MASK, {", ".join(names)}: {code}' if names else f'lambda MASK: {code}')
                    functions.setdefault(cell, {})[pin] = (function, names)
    return functions


def python_expression(text):
    """A Liberty function as a Python expression on bit vectors, fully parenthesized."""
    tokens = re.findall(r'[A-Za-z_]\w*|[01]|[()!*&+|^\']', text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == '!':
            return f'(MASK ^ {primary()})'
        if token == '(':
            value = alternatives()
            take()
        elif token in ('0', '1'):
            value = '0' if token == '0' else 'MASK'
        else:
            value = token
        while peek() == "'":
            take()
            value = f'(MASK ^ {value})'
        return value

    def product():
        value = primary()
        while peek() in ('*', '&') or (peek() is not None and peek() not in ('+', '|', '^', ')')):
            if peek() in ('*', '&'):
                take()
            value = f'({value} & {primary()})'
        return value

    def exclusive():
        value = product()
        while peek() == '^':
            take()
            value = f'({value} ^ {product()})'
        return value

    def alternatives():
        value = exclusive()
        while peek() in ('+', '|'):
            take()
            value = f'({value} | {exclusive()})'
        return value

    code = alternatives()
    names = sorted(set(token for token in tokens if re.fullmatch(r'[A-Za-z_]\w*', token)))
    return code, names


def db_name(name):
    """An instance name as the database holds it, with its brackets escaped."""
    return name.replace('[', '\\[').replace(']', '\\]')


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith('\\') else name


def split_concat(body):
    parts, depth, current = [], 0, ''
    for char in body:
        if char == ',' and depth == 0:
            parts.append(current)
            current = ''
            continue
        depth += char == '{'
        depth -= char == '}'
        current += char
    parts.append(current)
    return [part for part in parts if part.strip()]


def statements(text):
    # Escaped names end at a blank and may hold ';', so the split steps over them.
    current, index, length = [], 0, len(text)
    while index < length:
        char = text[index]
        if char == '\\':
            end = index
            while end < length and not text[end].isspace():
                end += 1
            current.append(text[index:end])
            index = end
            continue
        if char == ';':
            yield ' '.join(''.join(current).split())
            current = []
        else:
            current.append(char)
        index += 1


class Netlist:
    def __init__(self, path, directions):
        self.ports = {}
        self.widths = {}
        self.cells = {}
        self.inputs = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        with open(path) as source:
            text = re.sub(r'/\*.*?\*/', '', source.read(), flags=re.S)
        for statement in statements(text):
            self.read(statement, path, directions)
        for name, kind in self.ports.items():
            for bit in self.expand(name):
                if kind == 'input':
                    self.drivers[bit] = ('port', bit)
                else:
                    self.loads[bit].append(('port', bit))

    def expand(self, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith('{'):
            return [bit for part in split_concat(expression[1:-1]) for bit in self.expand(part)]
        match = re.fullmatch(r"(\d+)'b([01]+)", expression)
        if match:
            return ['const:' + value for value in match.group(2)]
        match = re.fullmatch(r'(\\\S+|[A-Za-z_][\w$]*)\s*\[(\d+)\]', expression)
        if match:
            return [f'{plain(match.group(1))}[{match.group(2)}]']
        match = re.fullmatch(r'(\\\S+|[A-Za-z_][\w$]*)\s*\[(\d+):(\d+)\]', expression)
        if match:
            name, high, low = plain(match.group(1)), int(match.group(2)), int(match.group(3))
        else:
            name = plain(expression)
            if name not in self.widths:
                return [name]
            high, low = self.widths[name]
        step = -1 if high >= low else 1
        return [f'{name}[{bit}]' for bit in range(high, low + step, step)]

    def read(self, statement, path, directions):
        words = statement.split(None, 1)
        if not words or words[0] in ('module', 'endmodule'):
            return
        keyword = words[0]
        if keyword in ('input', 'output', 'wire', 'inout'):
            match = re.fullmatch(r'(input|output|wire|inout)\s*(\[(\d+):(\d+)\])?\s*(\\\S+|\S+)', statement)
            if not match:
                raise SystemExit(f'eco1_patch: cannot read "{statement[:80]}" in {path}')
            name = plain(match.group(5))
            if match.group(2):
                self.widths[name] = (int(match.group(3)), int(match.group(4)))
            if keyword in ('input', 'output'):
                self.ports[name] = keyword
            return
        if keyword == 'assign':
            match = re.fullmatch(r'assign\s+(.+?)\s*=\s*(.+)', statement, flags=re.S)
            for left, right in zip(self.expand(match.group(1)), self.expand(match.group(2))):
                name = f'assign:{left}'
                self.cells[name] = ('BUF_ASSIGN', {'A': right, 'Y': left})
                self.inputs[name] = {'A': right}
                self.drivers[left] = (name, 'Y')
                self.loads[right].append((name, 'A'))
            return
        match = re.fullmatch(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)', statement, flags=re.S)
        if not match:
            raise SystemExit(f'eco1_patch: cannot read "{statement[:80]}" in {path}')
        master, name, body = match.group(1), plain(match.group(2)), match.group(3)
        if master not in directions:
            raise SystemExit(f'eco1_patch: no LEF for {master} ({name})')
        pins, inputs = {}, {}
        for pin, expression in re.findall(r'\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)', body, flags=re.S):
            bits = self.expand(expression)
            direction = directions[master].get(pin)
            if direction is None:
                raise SystemExit(f'eco1_patch: {master} has no pin {pin}')
            for index, bit in enumerate(bits):
                key = pin if len(bits) == 1 else f'{pin}[{len(bits) - 1 - index}]'
                pins[key] = bit
                if direction == 'OUTPUT':
                    self.drivers[bit] = (name, key)
                else:
                    inputs[key] = bit
                    self.loads[bit].append((name, key))
        self.cells[name] = (master, pins)
        self.inputs[name] = inputs

    def kind(self, name):
        master = self.cells[name][0]
        if master.startswith('DFF'):
            return 'flop'
        if master.startswith('ICG'):
            return 'gate'
        if master.startswith('fake'):
            return 'macro'
        if master == 'BUF_ASSIGN' or BUFFER.match(master):
            return 'buffer'
        return 'logic'

    def flops(self):
        return {name for name in self.cells if self.kind(name) == 'flop'}

    def order(self):
        """Logic and buffers, each after the drivers of its inputs."""
        done, order = set(), []
        for root in sorted(self.cells):
            if root in done or self.kind(root) not in ('logic', 'buffer'):
                continue
            stack = [(root, False)]
            while stack:
                name, expanded = stack.pop()
                if name in done:
                    continue
                if expanded:
                    done.add(name)
                    order.append(name)
                    continue
                stack.append((name, True))
                for bit in self.inputs[name].values():
                    driver = self.drivers.get(bit)
                    if driver and driver[0] != 'port' and driver[0] not in done and \
                            self.kind(driver[0]) in ('logic', 'buffer'):
                        stack.append((driver[0], False))
        return order


class Stimulus:
    """Random vectors by key, the same in both netlists."""

    def __init__(self, seed):
        self.seed = seed
        self.vectors = {}

    def vector(self, key):
        if key not in self.vectors:
            generator = random.Random(f'{self.seed}:{key}')
            value = 0
            for segment in range(SEGMENTS):
                # Even segments share one bias over all inputs, odd ones draw it for each input.
                if segment % 2 == 0:
                    bias = BIASES[(segment // 2) % len(BIASES)]
                else:
                    bias = BIASES[generator.randrange(len(BIASES))]
                bits = generator.getrandbits(SEGMENT_BITS)
                for _ in range(abs(bias) - 1):
                    if bias > 0:
                        bits &= generator.getrandbits(SEGMENT_BITS)
                    else:
                        bits |= generator.getrandbits(SEGMENT_BITS)
                value |= bits << (segment * SEGMENT_BITS)
            self.vectors[key] = value
        return self.vectors[key]


def simulate(netlist, order, functions, stimulus, register_keys):
    values = {'const:0': 0, 'const:1': MASK}
    for bit, (inst, pin) in netlist.drivers.items():
        if inst == 'port':
            values[bit] = stimulus.vector(('port', bit))
            continue
        kind = netlist.kind(inst)
        if kind == 'flop':
            values[bit] = stimulus.vector(('register', register_keys[inst], pin))
        elif kind == 'macro':
            values[bit] = stimulus.vector(('macro', inst, pin))
        elif kind == 'gate':
            values[bit] = stimulus.vector(('clock', inst))
    for inst in order:
        master, pins = netlist.cells[inst]
        inputs = netlist.inputs[inst]
        if netlist.kind(inst) == 'buffer':
            out = 'Y'
            values[pins[out]] = values.get(inputs['A'], 0)
            continue
        cell = functions.get(VT_SUFFIX.sub('', master))
        if cell is None:
            raise SystemExit(f'eco1_patch: no Liberty function for {master}')
        for pin, bit in pins.items():
            if pin in inputs:
                continue
            function, names = cell[pin]
            values[bit] = function(MASK, *[values.get(inputs[name], 0) for name in names])
    return values


def dependents(netlist, order, registers):
    """Nets whose logic reads any of the given registers."""
    marked = set()
    for flop in registers:
        marked.update(netlist.cells[flop][1]['QN'] for _ in [0] if 'QN' in netlist.cells[flop][1])
    for inst in order:
        if any(bit in marked for bit in netlist.inputs[inst].values()):
            for pin, bit in netlist.cells[inst][1].items():
                if pin not in netlist.inputs[inst]:
                    marked.add(bit)
    return marked


class Cones:
    """Exact comparison of small cones, by every assignment of their inputs."""

    def __init__(self, netlist, functions, keys, limit=16):
        self.netlist = netlist
        self.functions = functions
        self.keys = keys
        self.limit = limit
        self.supports = {}

    def leaf(self, net):
        if net.startswith('const:'):
            return ('const', net)
        driver = self.netlist.drivers.get(net)
        if driver is None:
            return ('const', 'const:0')
        inst, pin = driver
        if inst == 'port':
            return ('port', net)
        kind = self.netlist.kind(inst)
        if kind == 'flop':
            return ('register', self.keys[inst], pin)
        if kind in ('macro', 'gate'):
            return (kind, inst, pin)
        return None

    def inputs(self, net):
        inst = self.netlist.drivers[net][0]
        return self.netlist.inputs[inst]

    def support(self, net):
        """The cone's inputs, or None beyond the limit."""
        if net in self.supports:
            return self.supports[net]
        leaf = self.leaf(net)
        if leaf is not None:
            result = frozenset() if leaf[0] == 'const' else frozenset([leaf])
        else:
            result = frozenset()
            for bit in self.inputs(net).values():
                part = self.support(bit)
                if part is None:
                    result = None
                    break
                result = result | part
                if len(result) > self.limit:
                    result = None
                    break
        self.supports[net] = result
        return result

    def evaluate(self, net, assignment, mask, memo):
        if net in memo:
            return memo[net]
        leaf = self.leaf(net)
        if leaf is not None:
            if leaf[0] == 'const':
                value = mask if leaf[1] == 'const:1' else 0
            else:
                value = assignment[leaf]
        else:
            inst = self.netlist.drivers[net][0]
            master, pins = self.netlist.cells[inst]
            inputs = self.netlist.inputs[inst]
            if self.netlist.kind(inst) == 'buffer':
                value = self.evaluate(inputs['A'], assignment, mask, memo)
            else:
                pin = self.netlist.drivers[net][1]
                function, names = self.functions[VT_SUFFIX.sub('', master)][pin]
                value = function(mask, *[self.evaluate(inputs[name], assignment, mask, memo) for name in names])
        memo[net] = value
        return value


def same_function(old_cones, old_net, new_cones, new_net, limit=16, other_inputs=False, nested=False):
    """True or False where both cones are small enough to try every input, else None. Cones on
    other inputs give other_inputs, unless nested is set and one cone's inputs hold the other's:
    both are then tried on every value of the larger set."""
    old_support = old_cones.support(old_net)
    new_support = new_cones.support(new_net)
    if old_support is None or new_support is None:
        return None
    if old_support != new_support:
        if not nested or not (old_support <= new_support or new_support <= old_support):
            return other_inputs if len(old_support) <= limit else None
    leaves = sorted(old_support | new_support)
    if len(leaves) > limit:
        return None
    count = 1 << len(leaves)
    mask = (1 << count) - 1
    assignment = {}
    for index, leaf in enumerate(leaves):
        pattern = 0
        for value in range(count):
            if value >> index & 1:
                pattern |= 1 << value
        assignment[leaf] = pattern
    return old_cones.evaluate(old_net, assignment, mask, {}) == new_cones.evaluate(new_net, assignment, mask, {})


def clock_signature(netlist, values, net):
    signature = []
    while True:
        inst, pin = netlist.drivers.get(net, ('undriven', net))
        if inst == 'port' or inst == 'undriven':
            signature.append(net)
            return tuple(signature)
        kind = netlist.kind(inst)
        if kind == 'gate':
            signature.append(hash(values.get(netlist.inputs[inst]['ENA'], 0)))
            net = netlist.inputs[inst]['CLK']
        elif kind == 'buffer':
            net = netlist.inputs[inst]['A']
        else:
            signature.append(inst)
            return tuple(signature)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--old', required=True, help="release 1.0's synthesized netlist")
    parser.add_argument('--new', required=True, help='the patched synthesized netlist')
    parser.add_argument('--platform', required=True, help='the ASAP7 platform folder')
    parser.add_argument('--out', required=True, help='patch file to write')
    parser.add_argument('--seed', default='eco1', help='seed of the random vectors')
    arguments = parser.parse_args()

    platform = arguments.platform
    directions = lef_directions(sorted(glob.glob(os.path.join(platform, 'lef', '*.lef'))))
    functions = liberty_functions(sorted(glob.glob(os.path.join(platform, 'lib', 'NLDM', 'asap7sc7p5t_*_RVT_SS_nldm_*.lib*'))))
    old = Netlist(arguments.old, directions)
    new = Netlist(arguments.new, directions)
    old_order, new_order = old.order(), new.order()
    stimulus = Stimulus(arguments.seed)

    old_flops, new_flops = old.flops(), new.flops()
    old_keys = {flop: flop for flop in old_flops}
    new_keys = {flop: flop for flop in new_flops}

    # Register pairs
    # A group of registers whose next states depend on each other (the arbiter's overlap bits,
    # kept as [1][2] on one side and [2][1] on the other) pairs only under a joint assumption:
    # registers left over on both sides whose names carry the same indices in another order are
    # assumed pairs, and those whose data vectors then agree are kept.
    def index_key(name):
        indices = re.findall(r'\[(\d+)\]', name)
        return (re.sub(r'\[\d+\]', '[]', name), tuple(sorted(indices)))

    paired = {}
    guessed = False
    while True:
        old_values = simulate(old, old_order, functions, stimulus, old_keys)
        new_values = simulate(new, new_order, functions, stimulus, new_keys)

        def register_function(netlist, values, flop):
            pins = netlist.cells[flop][1]
            return (values.get(pins['D'], 0), clock_signature(netlist, values, pins['CLK']))

        by_function = collections.defaultdict(list)
        for flop in sorted(old_flops):
            by_function[register_function(old, old_values, flop)].append(flop)
        found = 0
        for flop in sorted(new_flops - old_flops):
            if flop in paired:
                continue
            twins = by_function.get(register_function(new, new_values, flop))
            if twins:
                paired[flop] = twins[0]
                new_keys[flop] = twins[0]
                found += 1
        if guessed:
            for flop, twin in guessed.items():
                if register_function(new, new_values, flop) == register_function(old, old_values, twin):
                    paired[flop] = twin
                    found += 1
                else:
                    new_keys[flop] = flop
            guessed = {}
            continue
        if found:
            continue
        if guessed == {}:
            break
        taken = set(paired.values())
        spare_old = collections.defaultdict(list)
        for flop in sorted(old_flops - new_flops - taken):
            spare_old[index_key(flop)].append(flop)
        guessed = {}
        for flop in sorted(new_flops - old_flops - set(paired)):
            twins = spare_old.get(index_key(flop), [])
            if len(twins) == 1:
                guessed[flop] = twins[0]
                new_keys[flop] = twins[0]
        if not guessed:
            break

    kept_new = {flop for flop in new_flops if new_keys[flop] in old_flops}
    added = sorted(new_flops - kept_new)
    covered = {new_keys[flop] for flop in kept_new}
    removed = sorted(old_flops - covered)
    counterpart = {}
    for flop in sorted(kept_new):
        counterpart.setdefault(new_keys[flop], flop)

    # Clock gates (design review E2)
    faults = []
    for flop in sorted(covered):
        twin = counterpart[flop]
        if clock_signature(old, old_values, old.cells[flop][1]['CLK']) != \
                clock_signature(new, new_values, new.cells[twin][1]['CLK']):
            faults.append(f'{flop} is clocked anew')
    old_clocks = collections.defaultdict(list)
    for flop in sorted(old_flops):
        old_clocks[clock_signature(old, old_values, old.cells[flop][1]['CLK'])].append(flop)
    for flop in added:
        if clock_signature(new, new_values, new.cells[flop][1]['CLK']) not in old_clocks:
            faults.append(f'added register {flop} sits behind a clock gate that release 1.0 does not have')
    if faults:
        print('eco1_patch: FAIL, new clock gates (design review E2):\n  ' + '\n  '.join(faults), file=sys.stderr)
        sys.exit(1)

    # Changed endpoints
    # Random vectors can miss a narrow condition, such as a register read at one address, so a
    # cone that reads an added register, or read a removed one, counts as changed as well.
    new_reads = dependents(new, new_order, added)
    old_reads = dependents(old, old_order, removed)

    old_cones = Cones(old, functions, old_keys)
    new_cones = Cones(new, functions, new_keys)
    wide_old = Cones(old, functions, old_keys, 1000)
    wide_new = Cones(new, functions, new_keys, 1000)

    def differs(old_net, new_net):
        if (old_values.get(old_net, 0) != new_values.get(new_net, 0) or
                new_net in new_reads or old_net in old_reads):
            return True
        # Registers that synthesis merged in one netlist and not in the other can give equal
        # cones on other inputs, which the random vectors have already judged. A cone that reads
        # more inputs than 1.0's, or fewer, is tried on every value of them all: the random vectors
        # missed the take of the reset mends in u_ctrl.state[0], whose cone reads u_ctrl.core_ready
        # beside 1.0's eleven inputs (the state leaves idle only while the core's ready level is
        # high, a narrow condition among them), which the sign-off check equiv found in
        # eco1_trial_07.
        return same_function(old_cones, old_net, new_cones, new_net, 12, None, nested=True) is False

    endpoints = []
    for flop in sorted(covered):
        twin = counterpart[flop]
        if differs(old.cells[flop][1]['D'], new.cells[twin][1]['D']):
            endpoints.append(('flop', flop, 'D', new.cells[twin][1]['D']))
    for name, kind in sorted(new.ports.items()):
        if kind == 'output':
            for bit in new.expand(name):
                if differs(bit, bit):
                    endpoints.append(('port', bit, '-', bit))
    for inst, (master, pins) in sorted(new.cells.items()):
        if new.kind(inst) != 'macro':
            continue
        for pin, net in sorted(new.inputs[inst].items()):
            if differs(old.cells[inst][1][pin], net):
                endpoints.append(('macro', inst, pin, net))

    # Cones back from the changed endpoints and the added registers' data pins
    old_nets = collections.defaultdict(list)
    for net, value in old_values.items():
        driver = old.drivers.get(net)
        if driver and not driver[0].startswith('assign:'):
            old_nets[value].append(net)

    def old_reference(nets):
        candidates = []
        for net in sorted(nets):
            inst, pin = old.drivers[net]
            candidates.append(f'port/{net}' if inst == 'port' else f'{db_name(inst)}/{pin}')
        return 'old:' + ','.join(candidates)

    net_names = {}
    copied = {}
    records = []

    def new_net(net):
        if net not in net_names:
            net_names[net] = f'eco1_net_{len(net_names)}'
        return 'new:' + net_names[net]

    def reference(net):
        if net.startswith('const:'):
            return net
        inst, pin = new.drivers[net]
        if inst == 'port':
            return f'old:port/{net}'
        kind = new.kind(inst)
        if kind == 'flop':
            return new_net(net) if inst in added else f'old:{db_name(new_keys[inst])}/{pin}'
        if kind == 'macro':
            return f'old:{db_name(inst)}/{pin}'
        if kind == 'gate':
            raise SystemExit(f'eco1_patch: {net} comes from the clock gate {inst}, which the patch cannot copy')
        master = new.cells[inst][0]
        if master.startswith('TIE'):
            return 'const:1' if master.startswith('TIEHI') else 'const:0'
        # A 1.0 net with the same vector is reused where its cone, small enough to try every
        # input, agrees. A larger cone must read the same registers and ports, and its vector must
        # not be made of few ones or few zeros. Vectors alone matched nets that read the new
        # STATUS bit with nets that do not, since a read of one address is rare among them.
        value = new_values.get(net, 0)
        if value in old_nets:
            verdicts = {old_net: same_function(old_cones, old_net, new_cones, net) for old_net in old_nets[value]}
            proved = [old_net for old_net, verdict in verdicts.items() if verdict]
            if proved:
                return old_reference(proved)
            if RARE <= value.bit_count() <= WIDTH - RARE:
                inputs = wide_new.support(net)
                open_nets = [old_net for old_net, verdict in verdicts.items()
                             if verdict is None and wide_old.support(old_net) == inputs]
                if open_nets:
                    return old_reference(open_nets)
        if kind == 'buffer':
            return reference(new.inputs[inst]['A'])
        if inst not in copied:
            copied[inst] = f'eco1_cell_{len(copied)}'
            master, pins = new.cells[inst]
            connections = [(name, new_net(bit)) for name, bit in sorted(pins.items()) if name not in new.inputs[inst]]
            connections += [(name, reference(bit)) for name, bit in sorted(new.inputs[inst].items())]
            records.append(('cell', copied[inst], master))
            records.extend(('conn', copied[inst], name, made) for name, made in connections)
        return new_net(net)

    sys.setrecursionlimit(100000)
    for flop in added:
        pins = new.cells[flop][1]
        driver = new.drivers.get(pins['CLK'])
        if driver and driver[0] == 'port':
            clock = 'port ' + pins['CLK']
        else:
            peers = old_clocks[clock_signature(new, new_values, pins['CLK'])]
            clock = 'gated ' + ' '.join(db_name(peer) for peer in peers)
        records.append(('flop', db_name(flop), clock))
        records.append(('conn', db_name(flop), 'QN', new_net(pins['QN'])))
    for flop in added:
        records.append(('conn', db_name(flop), 'D', reference(new.cells[flop][1]['D'])))
    for kind, name, pin, net in endpoints:
        records.append(('endpoint', kind, name if kind == 'port' else db_name(name), pin, reference(net)))
    for flop in removed:
        records.append(('remove', db_name(flop)))

    summary = (f'{len(added)} registers added, {len(removed)} removed, {len(paired)} paired by function, '
               f'{len(endpoints)} endpoints changed, {len(copied)} gates copied')
    with open(arguments.out, 'w') as patch:
        patch.write(f'# eco1 patch: {summary}\n')
        for new_name, old_name in sorted(paired.items()):
            patch.write(f'# {new_name} stands for {old_name}\n')
        for record in records:
            patch.write(' '.join(record) + '\n')

    print(f'eco1_patch: {len(old.cells)} cells in {arguments.old}, {len(new.cells)} in {arguments.new}')
    for new_name, old_name in sorted(paired.items()):
        print(f'eco1_patch: register {new_name} stands for {old_name}')
    for flop in added:
        print(f'eco1_patch: register added    {flop}')
    for flop in removed:
        print(f'eco1_patch: register removed  {flop}')
    for kind, name, pin, net in endpoints:
        print(f'eco1_patch: endpoint changed  {kind} {name} {pin}')
    print(f'eco1_patch: {summary}')


if __name__ == '__main__':
    main()
