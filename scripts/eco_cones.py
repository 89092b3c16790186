#!/usr/bin/env python3
"""Cone copy for a functional ECO on a routed netlist."""

import argparse
import gzip
import os
import random
import re
import shutil
import subprocess
import sys
import tempfile
from collections import defaultdict

# Random patterns: chunks of bits, each with its own chance of a one, so that wide AND and OR terms also
# toggle. A chunk is the AND (a chance under one half) or the OR of some random words: one word gives 1/2,
# two give 1/4 or 3/4, three 1/8 or 7/8, five 1/32 or 31/32.
CHUNK_BITS = 512
CHUNK_WORDS = [(1, 'and'), (1, 'and'), (2, 'and'), (2, 'or'), (3, 'and'), (3, 'or'), (5, 'and'), (5, 'or')]
RANDOM_BITS = CHUNK_BITS * len(CHUNK_WORDS)

# A net that is one, or zero, in fewer random patterns than this is not matched by its patterns
RARE_BITS = 24

# Each counterexample of a proof is added as a pattern, with variants in which some inputs are flipped
VARIANTS = 7
VARIANT_FLIP = 0.05
COUNTEREXAMPLES_PER_ROUND = 48
SINK_ROUNDS = 4
PATCH_ROUNDS = 8

CLOCK_PINS = {'CLK', 'clk'}
SCAN_PINS = {'SI', 'SE'}
BUFFER_MASTER = re.compile(r'^(BUF|HB)')
INVERTER_MASTER = 'INVx1_ASAP7_75t_R'
PATCH_MASTERS = {'or': 'OR2x2_ASAP7_75t_R', 'and': 'AND2x2_ASAP7_75t_R', 'xor': 'XOR2x2_ASAP7_75t_R'}
SCAN_FLOP_MASTER = 'SDFHx1_ASAP7_75t_L'


class EcoError(Exception):
    pass


# Liberty: pins, directions and functions of every cell

def read_liberty(paths):
    cells = {}
    group = re.compile(r'^\s*(cell|pin|bus)\s*\(\s*"?([^)"]+?)"?\s*\)\s*\{')
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            cell = None
            pin = None
            depth = 0
            cell_depth = pin_depth = -1
            for line in handle:
                found = group.match(line)
                if found:
                    kind, name = found.groups()
                    if kind == 'cell':
                        cell = cells.setdefault(name, {'inputs': set(), 'outputs': {}, 'sequential': False})
                        cell_depth = depth
                    elif cell is not None and pin is None:
                        pin = name
                        pin_depth = depth
                elif cell is not None:
                    stripped = line.strip()
                    if re.match(r'(ff|latch|statetable)\s*\(|clock_gating_integrated_cell', stripped):
                        cell['sequential'] = True
                    if pin is not None and depth == pin_depth + 1:
                        direction = re.match(r'direction\s*:\s*(\w+)', stripped)
                        if direction:
                            if direction.group(1) == 'output':
                                cell['outputs'].setdefault(pin, None)
                            elif direction.group(1) == 'input':
                                cell['inputs'].add(pin)
                        function = re.match(r'function\s*:\s*"([^"]*)"', stripped)
                        if function and pin in cell['outputs']:
                            cell['outputs'][pin] = function.group(1)
                depth += line.count('{') - line.count('}')
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    for cell in cells.values():
        for function in cell['outputs'].values():
            if function is not None and re.search(r'\bI?QN?N?\b', function):
                cell['sequential'] = True
    return cells


def parse_function(text):
    """Liberty function as a tree of ('var', name), ('const', bit), ('not', x) and ('and'|'or'|'xor', x, y)."""
    tokens = re.findall(r'[A-Za-z_]\w*|[01]|[!*&+|^()]', text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def atom():
        token = take()
        if token == '!':
            return ('not', atom())
        if token == '(':
            node = disjunction()
            if take() != ')':
                raise EcoError('function "%s": unbalanced parentheses' % text)
            return node
        if token in ('0', '1'):
            return ('const', int(token))
        return ('var', token)

    def conjunction():
        node = atom()
        while peek() in ('*', '&'):
            take()
            node = ('and', node, atom())
        return node

    def exclusive():
        node = conjunction()
        while peek() == '^':
            take()
            node = ('xor', node, conjunction())
        return node

    def disjunction():
        node = exclusive()
        while peek() in ('+', '|'):
            take()
            node = ('or', node, exclusive())
        return node

    tree = disjunction()
    if position[0] != len(tokens):
        raise EcoError('function "%s": cannot parse' % text)
    return tree


def compile_function(tree, inputs):
    """A Python function of the mask and the inputs' patterns."""
    def python(node):
        kind = node[0]
        if kind == 'var':
            if node[1] not in inputs:
                raise EcoError('function names %s, which is no input' % node[1])
            return node[1]
        if kind == 'const':
            return 'mask' if node[1] else '0'
        if kind == 'not':
            return '(mask ^ %s)' % python(node[1])
        operator = {'and': '&', 'or': '|', 'xor': '^'}[kind]
        return '(%s %s %s)' % (python(node[1]), operator, python(node[2]))

    names = sorted(inputs)
    return eval('lambda mask, %s: %s' % (', '.join(names), python(tree))), names


class Library:
    def __init__(self, paths):
        self.cells = read_liberty(paths)
        self.trees = {}
        self.functions = {}

    def tree(self, master, pin):
        key = (master, pin)
        if key not in self.trees:
            self.trees[key] = parse_function(self.cells[master]['outputs'][pin])
        return self.trees[key]

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            self.functions[key] = compile_function(self.tree(master, pin), self.cells[master]['inputs'])
        return self.functions[key]

    def is_source(self, master):
        cell = self.cells[master]
        return cell['sequential'] or any(function is None for function in cell['outputs'].values())


# Verilog: a flat gate-level netlist, one module

TOKEN = re.compile(r'\\\S+|[A-Za-z_][\w$]*|\d+\'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:]')


def odb_name(token):
    """Name of a net or instance as the layout database keeps it."""
    if token.startswith('\\'):
        return token[1:].replace('[', '\\[').replace(']', '\\]')
    return token


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
        text = re.sub(r'//[^\n]*', ' ', text)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.parse()
        del self.tokens

    def take(self, expected=None):
        token = self.tokens[self.position]
        self.position += 1
        if expected is not None and token != expected:
            raise EcoError('netlist: %s where %s was expected (token %d)' % (token, expected, self.position))
        return token

    def peek(self):
        return self.tokens[self.position]

    def net_reference(self):
        token = self.take()
        if token == '{':
            bits = []
            while True:
                bits.extend(self.net_reference())
                if self.take() == '}':
                    return bits
        if re.match(r"\d+'", token):
            return ['1' if token.endswith('1') else '0']
        name = odb_name(token)
        if self.peek() == '[':
            self.take('[')
            index = self.take()
            self.take(']')
            name = '%s[%s]' % (name, index)
        return [name]

    def parse(self):
        self.take('module')
        self.take()
        while self.take() != ';':
            pass
        while True:
            token = self.take()
            if token == 'endmodule':
                return
            if token in ('input', 'output', 'wire'):
                width = None
                if self.peek() == '[':
                    self.take('[')
                    high = int(self.take())
                    self.take(':')
                    low = int(self.take())
                    self.take(']')
                    width = (high, low)
                names = []
                while True:
                    names.append(odb_name(self.take()))
                    if self.take() == ';':
                        break
                if token == 'wire':
                    continue
                bits = []
                for name in names:
                    if width is None:
                        bits.append(name)
                    else:
                        step = -1 if width[0] >= width[1] else 1
                        bits.extend('%s[%d]' % (name, index) for index in range(width[0], width[1] + step, step))
                (self.inputs if token == 'input' else self.outputs).extend(bits)
                continue
            master = token
            name = odb_name(self.take())
            self.take('(')
            pins = {}
            while self.peek() != ')':
                self.take('.')
                pin = self.take()
                self.take('(')
                bits = self.net_reference() if self.peek() != ')' else []
                self.take(')')
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        pins['%s[%d]' % (pin, len(bits) - 1 - index)] = bit
                if self.peek() == ',':
                    self.take(',')
            self.take(')')
            self.take(';')
            self.instances[name] = (master, pins)


def pin_base(pin):
    return pin.split('[')[0]


# Patterns: the random ones and those of counterexamples, by free variable. A register's variable is its
# state, so that its QN is the inverse.

class Patterns:
    def __init__(self, seed):
        self.seed = seed
        self.examples = []
        self.width = RANDOM_BITS
        self.mask = (1 << self.width) - 1
        self.words = {}

    def add(self, example):
        chooser = random.Random('%d/example/%d' % (self.seed, len(self.examples)))
        self.examples.append(example)
        for _ in range(VARIANTS):
            self.examples.append({key: bit ^ (chooser.random() < VARIANT_FLIP) for key, bit in example.items()})
        self.width = RANDOM_BITS + len(self.examples)
        self.mask = (1 << self.width) - 1
        self.words = {}

    def word(self, key):
        if key in self.words:
            return self.words[key]
        chooser = random.Random('%d/%s' % (self.seed, '/'.join(key)))
        word = 0
        for index, (count, join) in enumerate(CHUNK_WORDS):
            bits = chooser.getrandbits(CHUNK_BITS)
            for _ in range(count - 1):
                more = chooser.getrandbits(CHUNK_BITS)
                bits = bits & more if join == 'and' else bits | more
            word |= bits << (index * CHUNK_BITS)
        for index, example in enumerate(self.examples):
            bit = example[key] if key in example else chooser.getrandbits(1)
            word |= bit << (RANDOM_BITS + index)
        self.words[key] = word
        return word

    def rare(self, word):
        ones = bin(word & ((1 << RANDOM_BITS) - 1)).count('1')
        return ones < RARE_BITS or RANDOM_BITS - ones < RARE_BITS


def source_key(netlist, net, driver):
    """The free variable behind a source net: a register's state, a macro or clock gate output, a port."""
    if driver is None:
        return ('port', net) if net in netlist.inputs else ('undriven', net)
    name, pin = driver
    return ('state', name) if pin == 'QN' else ('cell', name, pin)


class Simulation:
    """Patterns of every net of a netlist."""

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in netlist.instances.items():
            cell = library.cells.get(master)
            if cell is None and not pins:
                continue
            if cell is None:
                raise EcoError('no Liberty cell %s (instance %s)' % (master, name))
            for pin, net in pins.items():
                if pin_base(pin) in cell['outputs']:
                    if net in self.driver:
                        raise EcoError('net %s has two drivers' % net)
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.order()

    def is_source_net(self, net):
        if net not in self.driver:
            return True
        return self.library.is_source(self.netlist.instances[self.driver[net][0]][0])

    def order(self):
        """Sources, and the gates in order of their inputs."""
        self.sources = [(port, None) for port in self.netlist.inputs]
        known = set(self.netlist.inputs) | {'0', '1'}
        waiting = {}
        for name, (master, pins) in self.netlist.instances.items():
            cell = self.library.cells.get(master)
            if cell is None or not cell['outputs']:
                continue
            if self.library.is_source(master):
                for pin, net in pins.items():
                    if pin_base(pin) in cell['outputs']:
                        self.sources.append((net, (name, pin)))
                        known.add(net)
                continue
            waiting[name] = [net for pin, net in pins.items() if pin in cell['inputs']]
        pending = defaultdict(list)
        count = {}
        ready = []
        for name, inputs in waiting.items():
            missing = [net for net in sorted(set(inputs)) if net not in known]
            count[name] = len(missing)
            for net in missing:
                pending[net].append(name)
            if not missing:
                ready.append(name)
        self.undriven = [net for net in pending if net not in self.driver]
        for net in self.undriven:
            self.sources.append((net, None))
            for name in pending[net]:
                count[name] -= 1
                if count[name] == 0:
                    ready.append(name)
        self.gates = []
        while ready:
            name = ready.pop()
            self.gates.append(name)
            master, pins = self.netlist.instances[name]
            for pin, net in pins.items():
                if pin in self.library.cells[master]['outputs']:
                    for waiter in pending.get(net, []):
                        count[waiter] -= 1
                        if count[waiter] == 0:
                            ready.append(waiter)
        left = [name for name, missing in count.items() if missing > 0]
        if left:
            raise EcoError('%d gates were never evaluated (a loop?), among them %s' % (len(left), left[0]))

    def run(self, patterns):
        mask = patterns.mask
        value = {'0': 0, '1': mask}
        for net, driver in self.sources:
            key = source_key(self.netlist, net, driver)
            word = patterns.word(key)
            value[net] = (mask ^ word) if key[0] == 'state' else word
        for name in self.gates:
            master, pins = self.netlist.instances[name]
            for pin, net in pins.items():
                if pin in self.library.cells[master]['outputs']:
                    function, names = self.library.function(master, pin)
                    value[net] = function(mask, *[value[pins[input_pin]] if input_pin in pins else 0
                                                  for input_pin in names])
        self.value = value

    def sinks(self, inserted_ports):
        """Input pins of registers, macros and clock gates, and the output ports, with their nets."""
        found = {}
        for name, (master, pins) in self.netlist.instances.items():
            if master not in self.library.cells or not self.library.is_source(master):
                continue
            cell = self.library.cells[master]
            for pin, net in pins.items():
                if pin_base(pin) in cell['inputs'] and pin not in CLOCK_PINS | SCAN_PINS:
                    found[(name, pin)] = net
        for port in self.netlist.outputs:
            if pin_base(port) not in inserted_ports:
                found[('port', port)] = port
        return found


# Proofs: a miter of net pairs, each pair's XOR an output, swept by ABC. An output that ends as constant 0
# is proved equal. For the others ABC is asked for a counterexample, an assignment of the free variables
# under which the pair differs.

class Miter:
    def __init__(self, library):
        self.library = library
        self.lines = []
        self.inputs = {}
        self.names = {}
        self.outputs = []
        self.counter = 0

    def node(self):
        self.counter += 1
        return 't%d' % self.counter

    def emit_tree(self, tree, inputs):
        kind = tree[0]
        if kind == 'var':
            return inputs[tree[1]]
        output = self.node()
        if kind == 'const':
            self.lines.append('.names %s\n%s' % (output, '1' if tree[1] else ''))
        elif kind == 'not':
            self.lines.append('.names %s %s\n0 1' % (self.emit_tree(tree[1], inputs), output))
        else:
            first = self.emit_tree(tree[1], inputs)
            second = self.emit_tree(tree[2], inputs)
            cover = {'and': '11 1', 'or': '1- 1\n-1 1', 'xor': '10 1\n01 1'}[kind]
            self.lines.append('.names %s %s %s\n%s' % (first, second, output, cover))
        return output

    def source(self, key):
        if key not in self.inputs:
            self.inputs[key] = 's%d' % len(self.inputs)
        return self.inputs[key]

    def net(self, side, simulation, net, patch=None):
        """BLIF name of a net of one side. A patch adds cells and flops of its own to the old netlist."""
        stack = [net]
        while stack:
            current = stack[-1]
            if (side, current) in self.names:
                stack.pop()
                continue
            if current in ('0', '1'):
                name = self.node()
                self.lines.append('.names %s\n%s' % (name, '1' if current == '1' else ''))
                self.names[(side, current)] = name
                stack.pop()
                continue
            if patch is not None and current in patch.driver:
                master, connections, pin = patch.driver[current]
            elif current in simulation.driver and not simulation.is_source_net(current):
                name, pin = simulation.driver[current]
                master, connections = simulation.netlist.instances[name]
            else:
                key = source_key(simulation.netlist, current, simulation.driver.get(current))
                if patch is not None and current in patch.sources:
                    key = patch.sources[current]
                variable = self.source(key)
                if key[0] == 'state':
                    inverted = self.node()
                    self.lines.append('.names %s %s\n0 1' % (variable, inverted))
                    variable = inverted
                self.names[(side, current)] = variable
                stack.pop()
                continue
            cell = self.library.cells[master]
            inputs = {input_pin: connections[input_pin] for input_pin in sorted(cell['inputs']) if input_pin in connections}
            missing = [input_net for input_net in inputs.values() if (side, input_net) not in self.names]
            if missing:
                stack.extend(missing)
                continue
            mapped = {input_pin: self.names[(side, input_net)] for input_pin, input_net in inputs.items()}
            for input_pin in sorted(cell['inputs']):
                if input_pin not in mapped:
                    mapped[input_pin] = self.net(side, simulation, '0')
            self.names[(side, current)] = self.emit_tree(self.library.tree(master, pin), mapped)
            stack.pop()
        return self.names[(side, net)]

    def pair(self, first, second, inverted=False):
        output = 'd%d' % len(self.outputs)
        self.lines.append('.names %s %s %s\n%s' % (first, second, output, '11 1\n00 1' if inverted else '10 1\n01 1'))
        self.outputs.append(output)

    def prove(self, work, examples_wanted):
        """Indices of the outputs proved equal, and counterexamples for up to examples_wanted others."""
        blif = os.path.join(work, 'miter.blif')
        swept = os.path.join(work, 'swept.aig')
        with open(blif, 'w') as out:
            out.write('.model miter\n.inputs %s\n.outputs %s\n' %
                      (' '.join(self.inputs.values()), ' '.join(self.outputs)))
            out.write('\n'.join(self.lines))
            out.write('\n.end\n')
        script = 'read_blif %s; strash; &get -n; &fraig -x; &write %s' % (blif, swept)
        run = subprocess.run(['yosys-abc', '-c', script], capture_output=True, text=True)
        if run.returncode != 0 or not os.path.exists(swept):
            raise EcoError('ABC failed: %s' % (run.stdout + run.stderr)[-500:])
        with open(swept, 'rb') as handle:
            header = handle.readline().split()
            if header[0] != b'aig' or int(header[3]) != 0:
                raise EcoError('ABC wrote no combinational binary AIGER')
            literals = [int(handle.readline()) for _ in range(int(header[4]))]
        if len(literals) != len(self.outputs):
            raise EcoError('ABC gave %d outputs for %d' % (len(literals), len(self.outputs)))
        proved = {index for index, literal in enumerate(literals) if literal == 0}
        open_outputs = [index for index in range(len(literals)) if index not in proved]

        # One SAT call for each open output, on its cone with every input kept
        examples = []
        asked = open_outputs[:examples_wanted]
        if asked:
            commands = []
            for index in asked:
                commands.append('&r %s; &cone -O %d -a; &put; sat; write_cex -n %s' %
                                (swept, index, os.path.join(work, 'example_%d.txt' % index)))
            run = subprocess.run(['yosys-abc', '-c', '; '.join(commands)], capture_output=True, text=True)
            if run.returncode != 0:
                raise EcoError('ABC failed on the counterexamples: %s' % (run.stdout + run.stderr)[-500:])
            verdicts = re.findall(r'^(SATISFIABLE|UNSATISFIABLE|UNDECIDED)', run.stdout, re.M)
            if len(verdicts) != len(asked):
                raise EcoError('ABC gave %d verdicts for %d outputs' % (len(verdicts), len(asked)))
            variables = {name: key for key, name in self.inputs.items()}
            for index, verdict in zip(asked, verdicts):
                if verdict == 'UNSATISFIABLE':
                    proved.add(index)
                    continue
                path = os.path.join(work, 'example_%d.txt' % index)
                if verdict != 'SATISFIABLE' or not os.path.exists(path):
                    continue
                example = {}
                with open(path) as handle:
                    for line in handle:
                        found = re.match(r'^(s\d+)=([01])$', line.strip())
                        if found:
                            example[variables[found.group(1)]] = int(found.group(2))
                if example:
                    examples.append(example)
        return proved, examples


def common_prefix(first, second):
    length = 0
    for a, b in zip(first, second):
        if a != b:
            break
        length += 1
    return length


class Patch:
    """The new netlist's logic for the changed sinks, built on the old netlist's nets wherever they match."""

    def __init__(self, old, new, patterns, prefix, banned):
        self.old = old
        self.new = new
        self.patterns = patterns
        self.mask = patterns.mask
        self.prefix = prefix
        self.banned = banned
        self.cells = []
        self.flops = {}
        self.built = {}
        self.matches = {}
        self.counter = 0
        excluded = self.excluded_nets()
        self.old_index = self.index(old, excluded, False)
        self.old_all = self.index(old, excluded, True)
        self.new_all = self.index(new, set(new.netlist.outputs), True)

    def index(self, simulation, excluded, keep_rare):
        found = defaultdict(list)
        for net, word in simulation.value.items():
            if net in ('0', '1') or net in excluded or net not in simulation.driver:
                continue
            if keep_rare or not self.patterns.rare(word):
                found[word].append(net)
        # Candidates by name, so that a run does not depend on the order in which nets were simulated
        for nets in found.values():
            nets.sort()
        return found

    def excluded_nets(self):
        # Clock nets, ports' own nets, and the outputs of spares and their ties
        excluded = set(self.old.netlist.inputs) | set(self.old.netlist.outputs)
        for name, (master, pins) in self.old.netlist.instances.items():
            for pin, net in pins.items():
                if pin in CLOCK_PINS:
                    excluded.add(net)
        for net, (name, pin) in self.old.driver.items():
            if name.startswith('spare_'):
                excluded.add(net)
        return excluded

    def fresh(self, kind):
        self.counter += 1
        return '%s_%s_%d' % (self.prefix, kind, self.counter)

    def old_match(self, word, near):
        """An old net with these patterns, the closest by name to the given instance."""
        best = None
        for candidate in self.old_index.get(word, []):
            if candidate in self.banned:
                continue
            old_driver = self.old.driver[candidate][0]
            inserted = 1 if re.match(r'net\d+$', candidate) or \
                BUFFER_MASTER.match(self.old.netlist.instances[old_driver][0]) else 0
            key = (-common_prefix(near, old_driver), inserted, candidate)
            if best is None or key < best[0]:
                best = (key, candidate)
        return best[1] if best else None

    def add_cell(self, master, connections):
        name = self.fresh('cell')
        self.cells.append((name, master, connections))
        return name

    def inverter(self, net):
        output = self.fresh('net')
        self.add_cell(INVERTER_MASTER, {'A': net, 'Y': output})
        return output

    def lookup(self, net):
        """A net of the patched layout for a new-netlist net without building it, or the cells it costs."""
        if net in self.built:
            return self.built[net], 0
        word = self.new.value[net]
        if self.patterns.rare(word):
            return None, None
        near = self.new.driver.get(net, ('', ''))[0]
        match = self.old_match(word, near)
        if match:
            return match, 0
        if self.old_match(self.mask ^ word, near):
            return None, 1
        return None, None

    def cost_of(self, nets, limit=2000):
        """Cells that building these nets would add, shared logic counted once, without building."""
        seen = set()
        stack = list(nets)
        total = 0
        while stack and total < limit:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            found, extra = self.lookup(current)
            if found is not None:
                continue
            if extra is not None:
                total += extra
                continue
            if current not in self.new.driver:
                return limit
            instance, pin = self.new.driver[current]
            master, pins = self.new.netlist.instances[instance]
            total += 1
            if self.new.library.is_source(master):
                continue
            cell = self.new.library.cells[master]
            stack.extend(pins[name] for name in pins if name in cell['inputs'])
        return min(total, limit)

    def build(self, net):
        """Net of the patched layout that carries the new netlist's net."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.built:
                stack.pop()
                continue
            word = self.new.value[current]
            near = self.new.driver.get(current, ('', ''))[0]
            if not self.patterns.rare(word):
                match = self.old_match(word, near)
                if match:
                    self.built[current] = match
                    self.matches[current] = (match, False)
                    stack.pop()
                    continue
                inverse = self.old_match(self.mask ^ word, near)
                if inverse:
                    self.built[current] = self.inverter(inverse)
                    self.matches[current] = (inverse, True)
                    stack.pop()
                    continue
            if current not in self.new.driver:
                raise EcoError('new net %s has no driver and no match' % current)
            instance, pin = self.new.driver[current]
            master, pins = self.new.netlist.instances[instance]
            if self.new.library.is_source(master):
                if not self.new.library.cells[master]['sequential'] or instance in self.old.netlist.instances:
                    raise EcoError('source %s/%s of a changed cone has no match in the old netlist' % (instance, pin))
                self.flop(instance)
                stack.pop()
                continue
            cell = self.new.library.cells[master]
            missing = [pins[name] for name in pins if name in cell['inputs'] and pins[name] not in self.built]
            if missing:
                stack.extend(missing)
                continue
            connections = {}
            for name, pin_net in pins.items():
                if name in cell['inputs']:
                    connections[name] = self.built[pin_net]
                else:
                    connections[name] = self.fresh('net')
                    self.built[pin_net] = connections[name]
            self.add_cell(master, connections)
            stack.pop()
        return self.built[net]

    def flop(self, instance):
        if instance in self.flops:
            return
        master, pins = self.new.netlist.instances[instance]
        output = self.fresh('net')
        self.built[pins['QN']] = output
        clock = pins['CLK']
        if clock in self.new.netlist.inputs:
            source = 'port:%s' % clock
        elif clock in self.new.driver:
            source = 'cell:%s' % self.new.driver[clock][0]
        else:
            raise EcoError('clock of new flop %s has no source' % instance)
        self.flops[instance] = {'QN': output, 'source': pins['D'], 'D': None, 'clock': source}

    def side_plan(self, word):
        """Cheapest way to a net with these patterns: an old net, a new-netlist net, each maybe inverted."""
        best = None
        for wanted, inverted in ((word, False), (self.mask ^ word, True)):
            for net in self.old_all.get(wanted, []):
                if net not in self.banned:
                    plan = (int(inverted), 'old', net, inverted)
                    if best is None or plan[0] < best[0]:
                        best = plan
                    break
            for net in self.new_all.get(wanted, [])[:8]:
                plan = (int(inverted) + self.cost_of([net]), 'new', net, inverted)
                if best is None or plan[0] < best[0]:
                    best = plan
        return best

    def plan_group(self, members, copy_only):
        """Members share the difference between old and new: new = old ^ delta. Either copy every cone,
        or get one net with the difference and add one gate a member (OR where the member only rises,
        AND with its inverse where it only falls, XOR otherwise). The difference is an existing net, or
        the XOR of one member's copied cone with its old net."""
        delta = self.old.value[members[0][1]] ^ self.new.value[members[0][2]]
        copy = self.cost_of([new_net for key, old_net, new_net in members])
        options = [(copy, 'copy', None)]
        # A sink whose patterns agree but whose proof failed differs only in patterns not drawn
        if copy_only or delta == 0:
            return options[0]
        falls = any(self.old.value[old_net] & ~self.new.value[new_net] and
                    self.new.value[new_net] & ~self.old.value[old_net] == 0
                    for key, old_net, new_net in members)
        side = self.side_plan(delta)
        if side is not None:
            options.append((side[0] + len(members) + int(falls), 'side', side))
        costs = [(self.cost_of([new_net]), index) for index, (key, old_net, new_net) in enumerate(members)]
        rep_cost, rep = min(costs)
        if len(members) > 1:
            options.append((rep_cost + 1 + (len(members) - 1) + int(falls), 'member', rep))
        return min(options, key=lambda option: option[0])

    def apply_group(self, members, plan):
        """Targets of the members' sinks."""
        cost, kind, detail = plan
        if kind == 'copy':
            return [self.build(new_net) for key, old_net, new_net in members]
        targets = [None] * len(members)
        if kind == 'side':
            cost, origin, net, inverted = detail
            delta = net if origin == 'old' else self.build(net)
            if inverted:
                delta = self.inverter(delta)
        else:
            key, old_net, new_net = members[detail]
            targets[detail] = self.build(new_net)
            delta = self.fresh('net')
            self.add_cell(PATCH_MASTERS['xor'], {'A': targets[detail], 'B': old_net, 'Y': delta})
        inverse = None
        for index, (key, old_net, new_net) in enumerate(members):
            if targets[index] is not None:
                continue
            old_word = self.old.value[old_net]
            new_word = self.new.value[new_net]
            if old_word & ~new_word == 0:
                gate, side = 'or', delta
            elif new_word & ~old_word == 0:
                if inverse is None:
                    inverse = self.inverter(delta)
                gate, side = 'and', inverse
            else:
                gate, side = 'xor', delta
            targets[index] = self.fresh('net')
            self.add_cell(PATCH_MASTERS[gate], {'A': old_net, 'B': side, 'Y': targets[index]})
        return targets

    def view(self):
        """The patch as the miter reads it: the driver of each new net, and the new flops' variables."""
        view = argparse.Namespace(driver={}, sources={})
        for name, master, connections in self.cells:
            for pin, net in connections.items():
                if pin in self.new.library.cells[master]['outputs']:
                    view.driver[net] = (master, connections, pin)
        for instance, flop in self.flops.items():
            view.sources[flop['QN']] = ('state', instance)
        return view


def buffered_sink(old, instance, pin):
    """Walk back from a sink through single-load buffers, so that hold buffers in front of it stay."""
    if instance == 'port':
        net = pin
    else:
        net = old.netlist.instances[instance][1][pin]
    while net in old.driver and len(old.loads[net]) + (1 if net in old.netlist.outputs else 0) == 1:
        driver = old.driver[net][0]
        driver_master, driver_pins = old.netlist.instances[driver]
        if not BUFFER_MASTER.match(driver_master):
            break
        instance, pin = driver, 'A'
        net = driver_pins['A']
    return instance, pin, net


def simulate(old, new, patterns):
    old.run(patterns)
    new.run(patterns)


def compare_sinks(library, old, new, old_sinks, new_sinks, patterns, work):
    """Sinks that differ or are not proved equal. Counterexamples sharpen the patterns for the next round."""
    shared = sorted(key for key in new_sinks if key in old_sinks)
    for round_number in range(1, SINK_ROUNDS + 1):
        simulate(old, new, patterns)
        differ = [key for key in shared if new.value[new_sinks[key]] != old.value[old_sinks[key]]]
        agree = [key for key in shared if new.value[new_sinks[key]] == old.value[old_sinks[key]]]
        miter = Miter(library)
        for key in agree:
            miter.pair(miter.net('old', old, old_sinks[key]), miter.net('new', new, new_sinks[key]))
        proved, examples = miter.prove(work, COUNTEREXAMPLES_PER_ROUND)
        unproved = [key for index, key in enumerate(agree) if index not in proved]
        print('eco cones: sinks, round %d: %d differ in simulation, %d of %d agreeing proved equal, '
              '%d counterexamples' % (round_number, len(differ), len(proved), len(agree), len(examples)))
        if not examples:
            return differ, unproved
        for example in examples:
            patterns.add(example)
    simulate(old, new, patterns)
    differ = [key for key in shared if new.value[new_sinks[key]] != old.value[old_sinks[key]]]
    return differ, [key for key in unproved if key not in differ]


def build_patch(library, old, new, patterns, changed, added, new_sinks, prefix, work):
    """Patch cells, new flops and rewired sinks, each proved against the new netlist."""
    banned = set()
    copy_only = set()
    for round_number in range(1, PATCH_ROUNDS + 1):
        patch = Patch(old, new, patterns, prefix, banned)
        groups = defaultdict(list)
        sink_of = {}
        for key in changed:
            instance, pin, old_net = buffered_sink(old, *key)
            sink_of[key] = (instance, pin, old_net)
            delta = old.value[old_net] ^ new.value[new_sinks[key]]
            groups[('copy', key) if key in copy_only else delta].append((key, old_net, new_sinks[key]))
        rewires = []
        for members in sorted(groups.values(), key=lambda members: members[0][0]):
            plan = patch.plan_group(members, members[0][0] in copy_only)
            targets = patch.apply_group(members, plan)
            for (key, old_net, new_net), target in zip(members, targets):
                instance, pin, old_net = sink_of[key]
                rewires.append((instance, pin, old_net, target, key, plan, len(members)))
        for instance, pin in added:
            patch.flop(instance)
        while True:
            pending = [flop for flop in patch.flops.values() if flop['D'] is None]
            if not pending:
                break
            for flop in pending:
                flop['D'] = patch.build(flop['source'])

        # Prove each rewired sink and each new flop's input, and each net match
        checks = [(target, new_sinks[key]) for instance, pin, old_net, target, key, plan, size in rewires]
        checks += [(flop['D'], flop['source']) for flop in patch.flops.values()]
        miter = Miter(library)
        view = patch.view()
        for patched_net, new_net in checks:
            miter.pair(miter.net('patched', old, patched_net, view), miter.net('new', new, new_net))
        for new_net, (old_net, inverted) in patch.matches.items():
            miter.pair(miter.net('patched', old, old_net, view), miter.net('new', new, new_net), inverted)
        proved, examples = miter.prove(work, COUNTEREXAMPLES_PER_ROUND)
        failed_checks = [index for index in range(len(checks)) if index not in proved]
        failed_matches = [new_net for index, new_net in enumerate(patch.matches) if index + len(checks) not in proved]
        groups_used = sum(1 for members in groups.values() if len(members) > 1)
        print('eco cones: patch, round %d: %d cells, %d shared differences, %d of %d sinks and %d of %d net '
              'matches proved, %d counterexamples' %
              (round_number, len(patch.cells), groups_used, len(checks) - len(failed_checks), len(checks),
               len(patch.matches) - len(failed_matches), len(patch.matches), len(examples)))
        if not failed_checks and not failed_matches:
            return patch, rewires, round_number
        for new_net in failed_matches:
            banned.add(patch.matches[new_net][0])
        for index in failed_checks:
            if index < len(rewires) and rewires[index][5][1] != 'copy':
                copy_only.add(rewires[index][4])
        for example in examples:
            patterns.add(example)
        simulate(old, new, patterns)
    raise EcoError('the patch was not proved after %d rounds' % PATCH_ROUNDS)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--old', required=True, help='routed netlist of the previous revision')
    parser.add_argument('--new', required=True, help='synthesized netlist of the patched RTL')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--prefix', required=True, help='start of every new cell and net name')
    parser.add_argument('--inserted-ports', nargs='*', default=[], help='output ports that the layout adds (scan)')
    parser.add_argument('--edits', required=True, help='edit list for the layout (TSV)')
    parser.add_argument('--report', required=True)
    parser.add_argument('--seed', type=int, default=1)
    args = parser.parse_args()

    work = tempfile.mkdtemp(prefix='eco_cones_', dir=os.path.dirname(os.path.abspath(args.edits)))
    try:
        library = Library(args.liberty)
        print('eco cones: %d Liberty cells' % len(library.cells))
        old = Simulation(Netlist(args.old), library)
        print('eco cones: old netlist, %d cells' % len(old.netlist.instances))
        new = Simulation(Netlist(args.new), library)
        print('eco cones: new netlist, %d cells' % len(new.netlist.instances))
        if old.undriven or new.undriven:
            print('eco cones: undriven nets, %d old, %d new' % (len(old.undriven), len(new.undriven)))
        patterns = Patterns(args.seed)

        # Every sink of the new netlist against the same sink of the old one
        old_sinks = old.sinks(args.inserted_ports)
        new_sinks = new.sinks(args.inserted_ports)
        added = sorted(key for key in new_sinks if key not in old_sinks)
        for key in added:
            if key[0] in old.netlist.instances or key[0] == 'port':
                raise EcoError('sink %s/%s is new on an old cell or port' % key)
        dropped = [key for key in old_sinks if key not in new_sinks and
                   (key[0] in new.netlist.instances or key[0] == 'port')]
        if dropped:
            raise EcoError('sinks of the old netlist that the new one lacks: %s' % sorted(dropped)[:5])
        differ, unproved = compare_sinks(library, old, new, old_sinks, new_sinks, patterns, work)
        changed = sorted(differ + unproved)
        print('eco cones: %d changed sinks (%d differ in simulation, %d not proved equal), %d new flops' %
              (len(changed), len(differ), len(unproved), len(added)))

        patch, rewires, rounds = build_patch(library, old, new, patterns, changed, added, new_sinks,
                                             args.prefix, work)
    except EcoError as error:
        sys.exit('eco cones: FAIL: %s' % error)
    shutil.rmtree(work)

    # Edit list: new cells, new flops, then the rewired sinks
    with open(args.edits, 'w') as out:
        out.write('kind\tname\tmaster\tconnections\n')
        for name, master, connections in patch.cells:
            pins = ' '.join('%s=%s' % item for item in sorted(connections.items()))
            out.write('cell\t%s\t%s\t%s\n' % (name, master, pins))
        for instance, flop in sorted(patch.flops.items()):
            out.write('flop\t%s\t%s\tD=%s QN=%s clock=%s\n' %
                      (instance, SCAN_FLOP_MASTER, flop['D'], flop['QN'], flop['clock']))
        for instance, pin, old_net, target, key, plan, size in rewires:
            out.write('sink\t%s\t%s\t%s=%s\n' % (instance, pin, old_net, target))

    masters = defaultdict(int)
    for name, master, connections in patch.cells:
        masters[master] += 1
    with open(args.report, 'w') as out:
        out.write('Changed sinks (%d: %d differ in simulation, %d not proved equal)\n' %
                  (len(changed), len(differ), len(unproved)))
        for instance, pin, old_net, target, key, plan, size in rewires:
            if plan[1] == 'copy':
                how = 'cone copied'
            elif plan[1] == 'side':
                how = 'one gate on the difference, %s net %s%s, shared by %d sinks' % (
                    plan[2][1], plan[2][2], ' inverted' if plan[2][3] else '', size)
            else:
                how = 'one gate on the difference, taken from a copied member cone, shared by %d sinks' % size
            out.write('  %s/%s: %s\n' % (key[0], key[1], how))
        out.write('New flops (%d)\n' % len(patch.flops))
        for instance, flop in sorted(patch.flops.items()):
            out.write('  %s, clock from %s\n' % (instance, flop['clock']))
        out.write('New cells (%d)\n' % len(patch.cells))
        for master, count in sorted(masters.items()):
            out.write('  %s\t%d\n' % (master, count))
        out.write('Proof: ABC proved every rewired sink, each new flop input and each of the %d net matches equal '
                  'to the new netlist (patch round %d, %d counterexample patterns)\n' %
                  (len(patch.matches), rounds, len(patterns.examples)))
    print('eco cones: %d changed sinks, %d new flops, %d new cells; edits in %s' %
          (len(changed), len(patch.flops), len(patch.cells), args.edits))


if __name__ == '__main__':
    main()
