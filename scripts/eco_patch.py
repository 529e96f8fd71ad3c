#!/usr/bin/env python3
import argparse
import copy
import fnmatch
import gzip
import itertools
import os
import random
import re
import subprocess
import sys


def fail(message):
    print(f"eco_patch: {message}")
    sys.exit(1)


# liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.sequential = False

    def output_pins(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def combinational(self):
        return not self.sequential and bool(self.functions)


LIBERTY_CELL = re.compile(r'^\s*cell\s*\(\s*"?([^")]+)"?\s*\)')
LIBERTY_PIN = re.compile(r'^\s*(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)')
LIBERTY_DIRECTION = re.compile(r'^\s*direction\s*:\s*"?(\w+)')
LIBERTY_FUNCTION = re.compile(r'^\s*function\s*:\s*"([^"]*)"')
LIBERTY_STATE = re.compile(r'^\s*(ff|latch|ff_bank|latch_bank|statetable|clock_gating_integrated_cell)\b')


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            lines = opener(path, "rt").read().splitlines()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        cell = None
        pin = None
        for line in lines:
            match = LIBERTY_CELL.match(line)
            if match:
                name = match.group(1).strip()
                cell = None if name in cells else Cell(name)
                if cell:
                    cells[name] = cell
                pin = None
                continue
            if cell is None:
                continue
            match = LIBERTY_PIN.match(line)
            if match:
                pin = match.group(2).strip().split("[")[0]
                continue
            match = LIBERTY_DIRECTION.match(line)
            if match and pin:
                cell.directions.setdefault(pin, match.group(1))
                continue
            match = LIBERTY_FUNCTION.match(line)
            if match and pin:
                cell.functions[pin] = match.group(1)
                continue
            if LIBERTY_STATE.match(line):
                cell.sequential = True
    return cells


FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise ValueError(f"unreadable function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "(":
            tree = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function '{text}'")
        elif token in ("0", "1"):
            tree = ("const", int(token))
        elif token == "!":
            tree = ("not", primary())
        else:
            tree = ("pin", token)
        while peek() == "'":
            take()
            tree = ("not", tree)
        return tree

    def exclusive():
        tree = primary()
        while peek() == "^":
            take()
            tree = ("xor", tree, primary())
        return tree

    def conjunction():
        tree = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            tree = ("and", tree, exclusive())
        return tree

    def disjunction():
        tree = conjunction()
        while peek() in ("+", "|"):
            take()
            tree = ("or", tree, conjunction())
        return tree

    tree = disjunction()
    if index != len(tokens):
        raise ValueError(f"trailing tokens in function '{text}'")
    return tree


def tree_pins(tree, pins):
    if tree[0] == "pin":
        pins.add(tree[1])
    elif tree[0] != "const":
        for child in tree[1:]:
            tree_pins(child, pins)
    return pins


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


TRUTH_CACHE = {}


def truth_table(cell, pin):
    # inputs in sorted order; bit i of the table is the value where input j
    # is bit j of i
    key = (cell.name, pin)
    if key not in TRUTH_CACHE:
        tree = parse_function(cell.functions[pin])
        inputs = sorted(tree_pins(tree, set()))
        table = 0
        for assignment in range(1 << len(inputs)):
            values = {name: (assignment >> bit) & 1 for bit, name in enumerate(inputs)}
            if evaluate(tree, values):
                table |= 1 << assignment
        TRUTH_CACHE[key] = (inputs, table)
    return TRUTH_CACHE[key]


# structural verilog

VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{}:;,.=#])
""", re.S | re.X)


def tokenize(text, path):
    tokens = []
    position = 0
    for match in VERILOG_TOKEN.finditer(text):
        if match.start() != position:
            fail(f"{path}: unreadable text at offset {position}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "escaped":
            kind, value = "name", value[1:]
        tokens.append((kind, value))
    if position != len(text):
        fail(f"{path}: unreadable text at offset {position}")
    return tokens


def constant_bits(text):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        value = int(text)
        width = 32
        return [("const", (value >> bit) & 1) for bit in reversed(range(width))]
    width = int(match.group(1)) if match.group(1) else 32
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    digits = match.group(3).replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        fail(f"unknown bits in constant {text}")
    value = int(digits, base)
    return [("const", (value >> bit) & 1) for bit in reversed(range(width))]


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        self.tokens = tokenize(text, path)
        self.index = 0
        self.parse()
        del self.tokens

    def error(self, message):
        fail(f"{self.path}: {message} (token {self.index})")

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else (None, None)

    def take(self, value=None):
        token = self.peek()
        if token[0] is None:
            self.error("unexpected end")
        if value is not None and token[1] != value:
            self.error(f"expected '{value}', got '{token[1]}'")
        self.index += 1
        return token[1]

    def parse(self):
        modules = 0
        while self.peek()[0] is not None:
            if self.take() != "module":
                self.error("expected module")
            modules += 1
            if modules > 1:
                self.error("more than one module: the netlist must be flat")
            self.name = self.take()
            if self.peek()[1] == "(":
                depth = 0
                while True:
                    value = self.take()
                    depth += {"(": 1, ")": -1}.get(value, 0)
                    if depth == 0:
                        break
            self.take(";")
            while self.peek()[1] != "endmodule":
                self.item()
            self.take("endmodule")

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return (high, low)

    def item(self):
        keyword = self.peek()[1]
        if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            self.take()
            span = self.range()
            while True:
                name = self.take()
                if span:
                    self.ranges[name] = span
                if keyword in ("input", "output", "inout"):
                    self.ports[name] = keyword
                if self.take() == ";":
                    break
            return
        if keyword == "assign":
            self.take()
            while True:
                left = self.expression()
                self.take("=")
                right = self.expression()
                if len(left) != len(right):
                    self.error("assign of unequal widths")
                self.assigns.extend(zip(left, right))
                if self.take() == ";":
                    break
            return
        master = self.take()
        if self.peek()[1] == "#":
            self.error(f"parameters on instance of {master}")
        name = self.take()
        self.take("(")
        connections = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression()
            self.take(")")
            if len(bits) == 1:
                connections[pin] = bits[0]
            else:
                for position, bit in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - position}]"] = bit
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        if name in self.instances:
            self.error(f"instance {name} twice")
        self.instances[name] = (master, connections)

    def expression(self):
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take() == "}":
                    return bits
        if kind == "number":
            self.take()
            if self.peek()[1] == "{":
                self.error("replication is not read")
            return constant_bits(value)
        if kind != "name":
            self.error(f"unexpected '{value}'")
        name = self.take()
        if self.peek()[1] == "[":
            self.take()
            high = int(self.take())
            low = high
            if self.peek()[1] == ":":
                self.take()
                low = int(self.take())
            self.take("]")
        elif name in self.ranges:
            high, low = self.ranges[name]
        else:
            return [name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def port_bits(self, direction):
        bits = []
        for name, kind in self.ports.items():
            if kind != direction:
                continue
            if name in self.ranges:
                high, low = self.ranges[name]
                step = -1 if high >= low else 1
                bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
            else:
                bits.append(name)
        return bits


# graph and signatures

WIDTH = 2048
MASK = (1 << WIDTH) - 1


def evaluate_table(table, words, mask=MASK):
    if not words:
        return mask if table & 1 else 0
    half = 1 << (len(words) - 1)
    low = table & ((1 << half) - 1)
    high = table >> half
    if low == high:
        return evaluate_table(low, words[:-1], mask)
    last = words[-1]
    return (last & evaluate_table(high, words[:-1], mask)) | (~last & mask & evaluate_table(low, words[:-1], mask))


# nodes shared by both netlists, each a leaf or a function of other nodes.
# A value is a literal: twice the node's number, plus one where it is
# inverted. A function loses buffers, inverters, the order of its inputs and
# repeated or unused inputs, and is inverted where needed to read 0 at
# all-zero inputs. Each node carries its value under WIDTH random patterns.
class Nodes:
    def __init__(self):
        self.table = {}
        self.keys = []
        self.words = []
        self.random = random.Random(7)

    def intern(self, key, make_word=None):
        node = self.table.get(key)
        if node is None:
            node = len(self.keys)
            self.table[key] = node
            self.keys.append(key)
            self.words.append(make_word() if make_word else self.random.getrandbits(WIDTH))
        return node << 1

    def leaf(self, *key):
        return self.intern(key)

    def const(self, value):
        return self.intern(("const",), lambda: 0) | value

    def key(self, literal):
        return self.keys[literal >> 1]

    def word(self, literal):
        word = self.words[literal >> 1]
        return word ^ MASK if literal & 1 else word

    def constant_value(self, literal):
        return literal & 1 if self.key(literal) == ("const",) else None

    def gate(self, table, inputs):
        count = len(inputs)
        for position, literal in enumerate(inputs):
            if literal & 1:
                mask = 1 << position
                table = sum(((table >> (a ^ mask)) & 1) << a for a in range(1 << count))
        inputs = [literal & ~1 for literal in inputs]
        unique = sorted(set(inputs))
        where = [unique.index(node) for node in inputs]
        merged = 0
        for assignment in range(1 << len(unique)):
            original = 0
            for bit, position in enumerate(where):
                original |= ((assignment >> position) & 1) << bit
            if (table >> original) & 1:
                merged |= 1 << assignment
        position = 0
        while position < len(unique):
            mask = 1 << position
            width = 1 << len(unique)
            if all(((merged >> a) & 1) == ((merged >> (a ^ mask)) & 1) for a in range(width)):
                reduced = 0
                bit = 0
                for a in range(width):
                    if not a & mask:
                        if (merged >> a) & 1:
                            reduced |= 1 << bit
                        bit += 1
                merged = reduced
                del unique[position]
            else:
                position += 1
        if not unique:
            return self.const(merged & 1)
        inverted = merged & 1
        if inverted:
            merged ^= (1 << (1 << len(unique))) - 1
        if len(unique) == 1:
            return unique[0] | inverted
        words = [self.words[node >> 1] for node in unique]
        return self.intern(("gate", merged, tuple(unique)), lambda: evaluate_table(merged, words)) | inverted


class Graph:
    def __init__(self, netlist, cells, nodes, named_ties=(), holds=None, substitute=None):
        self.netlist = netlist
        self.cells = cells
        self.nodes = nodes
        self.named_ties = named_ties
        self.holds = holds or {}
        self.substitute = substitute or {}
        self.driver = {}
        self.loads = {}
        self.alias = {}
        unknown = set()
        for name, (master, connections) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                # physical cells (fill, taps) have no pins in the netlist
                if connections:
                    unknown.add(master)
                continue
            for pin, net in connections.items():
                direction = cell.directions.get(pin.split("[")[0])
                if direction is None:
                    fail(f"{netlist.path}: {master} has no pin {pin}")
                if isinstance(net, tuple):
                    continue
                if direction == "output":
                    if net in self.driver:
                        fail(f"{netlist.path}: net {net} has several drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        if unknown:
            fail(f"{netlist.path}: no liberty for {', '.join(sorted(unknown))}")
        for left, right in netlist.assigns:
            if left in self.driver or left in self.alias:
                fail(f"{netlist.path}: net {left} has several drivers")
            self.alias[left] = right
            if not isinstance(right, tuple):
                self.loads.setdefault(right, []).append(("assign", left))
        for port in netlist.port_bits("output"):
            self.loads.setdefault(port, []).append(("port", port))
        self.inputs = set(netlist.port_bits("input"))
        self.signature = {}

    def cell(self, instance):
        return self.cells[self.netlist.instances[instance][0]]

    def connections(self, instance):
        return self.netlist.instances[instance][1]

    def output_net(self, instance):
        cell = self.cell(instance)
        outputs = cell.output_pins()
        if len(outputs) != 1:
            return None
        return self.connections(instance).get(outputs[0])

    def source(self, net):
        if isinstance(net, tuple):
            return net
        if net in self.alias:
            return ("assign", self.alias[net])
        if net in self.driver:
            return ("pin",) + self.driver[net]
        if net in self.inputs:
            return ("const", self.holds[net]) if net in self.holds else ("port", net)
        return None

    def gate_inputs(self, instance, pin):
        inputs, table = truth_table(self.cell(instance), pin)
        connections = self.connections(instance)
        nets = []
        for name in inputs:
            if name not in connections:
                fail(f"{self.netlist.path}: {instance} leaves input {name} open")
            nets.append(connections[name])
        return nets, table

    def named(self, instance):
        return any(fnmatch.fnmatchcase(instance, pattern) for pattern in self.named_ties)

    def leaf(self, source):
        kind = source[0]
        if kind == "const":
            return self.nodes.const(source[1])
        if kind == "port":
            return self.nodes.leaf("port", source[1])
        instance, pin = source[1], source[2]
        cell = self.cell(instance)
        if cell.combinational():
            inputs, table = truth_table(cell, pin)
            if inputs:
                return None
            # the revision's ties are told apart by name, so that a change
            # of the tie that drives a net is seen
            if self.named(instance):
                return self.nodes.leaf("tie", self.substitute.get(instance, instance))
            return self.nodes.const(table & 1)
        return self.nodes.leaf("out", instance, pin)

    def inputs_of(self, net):
        source = self.source(net)
        if source is None:
            return [], lambda: self.nodes.leaf("open", net)
        if source[0] in ("const", "port"):
            return [], lambda: self.leaf(source)
        if source[0] == "assign":
            return [source[1]], lambda: self.sig_known(source[1])
        node = self.leaf(source)
        if node is not None:
            return [], lambda: node
        nets, table = self.gate_inputs(source[1], source[2])
        return nets, lambda: self.nodes.gate(table, [self.sig_known(n) for n in nets])

    def sig(self, net):
        if isinstance(net, tuple):
            return self.sig_known(net)
        if net in self.signature:
            return self.signature[net]
        path = set()
        stack = [[net, None, None]]
        while stack:
            frame = stack[-1]
            current = frame[0]
            if frame[1] is None:
                if current in self.signature:
                    stack.pop()
                    continue
                nets, frame[2] = self.inputs_of(current)
                frame[1] = iter(nets)
                path.add(current)
            for inner in frame[1]:
                if isinstance(inner, tuple) or inner in self.signature:
                    continue
                if inner in path:
                    fail(f"{self.netlist.path}: combinational loop through net {inner}")
                stack.append([inner, None, None])
                break
            else:
                self.signature[current] = frame[2]()
                path.discard(current)
                stack.pop()
        return self.signature[net]

    def sig_known(self, net):
        if isinstance(net, tuple):
            return self.nodes.const(net[1])
        return self.signature[net]

    def all_nets(self):
        return set(self.driver) | set(self.alias) | set(self.loads) | self.inputs

    def endpoints(self):
        points = {}
        for name, (master, connections) in self.netlist.instances.items():
            cell = self.cells.get(master)
            if cell is None or cell.combinational():
                continue
            for pin, net in connections.items():
                if cell.directions.get(pin.split("[")[0]) != "output":
                    points[(name, pin)] = net
        for port in self.netlist.port_bits("output"):
            points[("port", port)] = port
        return points

    def canonical(self, net):
        # the deepest net down a chain of buffers and inverter pairs
        target = self.sig(net)
        chosen = net
        current = net
        for _ in range(64):
            source = self.source(current)
            if source is None or source[0] in ("const", "port"):
                break
            if source[0] == "assign":
                current = source[1]
            else:
                cell = self.cell(source[1])
                if not cell.combinational():
                    break
                nets, _ = self.gate_inputs(source[1], source[2])
                if len(nets) != 1:
                    break
                current = nets[0]
            if isinstance(current, tuple):
                break
            if self.sig(current) == target:
                chosen = current
        return chosen


# proofs

class Solver:

    def __init__(self, nodes, command, timeout, folder):
        self.nodes = nodes
        self.command = command
        self.timeout = timeout
        self.folder = folder
        self.calls = 0

    def encode(self, literals):
        numbers = {}
        clauses = []
        stack = [literal >> 1 for literal in literals]
        order = []
        while stack:
            node = stack.pop()
            if node in numbers:
                continue
            numbers[node] = len(numbers) + 1
            order.append(node)
            key = self.nodes.keys[node]
            if key[0] == "gate":
                stack.extend(literal >> 1 for literal in key[2])
        for node in order:
            key = self.nodes.keys[node]
            variable = numbers[node]
            if key == ("const",):
                clauses.append([-variable])
            elif key[0] == "gate":
                table, inputs = key[1], key[2]
                inputs = [numbers[literal >> 1] for literal in inputs]
                for row in range(1 << len(inputs)):
                    clause = [-v if (row >> j) & 1 else v for j, v in enumerate(inputs)]
                    clause.append(variable if (table >> row) & 1 else -variable)
                    clauses.append(clause)
        return numbers, clauses

    def run(self, numbers, clauses, count):
        self.calls += 1
        path = os.path.join(self.folder, "eco_miter.cnf")
        with open(path, "w") as handle:
            handle.write(f"p cnf {count} {len(clauses)}\n")
            for clause in clauses:
                handle.write(" ".join(map(str, clause)) + " 0\n")
        try:
            result = subprocess.run([self.command, "-m", path], capture_output=True, text=True,
                                    timeout=self.timeout)
        except FileNotFoundError:
            fail(f"no SAT solver {self.command}")
        except subprocess.TimeoutExpired:
            fail(f"the SAT solver took over {self.timeout} s on a miter of {count} variables")
        lines = result.stdout.split("\n")
        if lines[0].strip() == "unsat":
            return None
        if lines[0].strip() != "sat":
            fail(f"unread answer of {self.command}: {result.stdout[:200]} {result.stderr[:200]}")
        return {int(token) for line in lines[1:] for token in line.split() if int(token) > 0}

    def different(self, pairs):
        # pairs that the random patterns tell apart, then each other pair by
        # its own miter. One miter for all pairs ran for over ten minutes on
        # the top, where the pairs one by one took half a minute.
        found = set()
        for index, (left, right) in enumerate(pairs):
            if left == right:
                continue
            if self.nodes.word(left) != self.nodes.word(right):
                found.add(index)
                continue
            numbers, clauses = self.encode([left, right])
            a = numbers[left >> 1] * (-1 if left & 1 else 1)
            b = numbers[right >> 1] * (-1 if right & 1 else 1)
            clauses.append([a, b])
            clauses.append([-a, -b])
            if self.run(numbers, clauses, len(numbers)) is not None:
                found.add(index)
        return found

    def equal(self, left, right):
        return not self.different([(left, right)])


class Rectify:
    # base nets that take the new netlist's function of a nearby net. A pair
    # is judged by simulating the base's fan-out with the new function under
    # the random patterns: it must mend changed end points and leave every
    # other end point as it was. The pair that mends the most goes first, so
    # a change that fans out to many registers is wired once at its source.
    def __init__(self, new, base, nodes, solver, new_points, base_points):
        self.new = new
        self.base = base
        self.nodes = nodes
        self.solver = solver
        self.new_points = new_points
        self.base_points = base_points
        self.current = {}
        self.fixes = []
        self.log = []
        self.ends = {}
        self.alias_of = {}
        for left, right in base.netlist.assigns:
            if not isinstance(right, tuple):
                self.alias_of.setdefault(right, []).append(left)
        for point, net in base_points.items():
            if point in new_points:
                self.ends.setdefault(net, []).append(point)

    def literal(self, net):
        if isinstance(net, tuple):
            return self.nodes.const(net[1])
        if net in self.current:
            return self.current[net]
        return self.base.sig(net)

    def same(self, left, right):
        if left == right:
            return True
        if self.nodes.word(left) != self.nodes.word(right):
            return False
        return self.solver.equal(left, right)

    def aliases(self, net):
        found = [net]
        for left in self.alias_of.get(net, []):
            found.extend(self.aliases(left))
        return found

    def users(self, net):
        for name in self.aliases(net):
            for instance, pin in self.base.loads.get(name, []):
                if instance not in ("port", "assign") and self.base.cell(instance).combinational():
                    yield instance

    def fanout(self, net):
        # combinational cells after the net, in the order of evaluation
        order = []
        state = set()
        for root in set(self.users(net)):
            if root in state:
                continue
            state.add(root)
            stack = [(root, iter([user for out in self.outputs(root) for user in self.users(out)]))]
            while stack:
                instance, successors = stack[-1]
                for user in successors:
                    if user not in state:
                        state.add(user)
                        stack.append((user, iter([u for out in self.outputs(user) for u in self.users(out)])))
                        break
                else:
                    order.append(instance)
                    stack.pop()
        order.reverse()
        return order

    def outputs(self, instance):
        cell = self.base.cell(instance)
        connections = self.base.connections(instance)
        return [connections[pin] for pin in cell.output_pins() if pin in connections]

    def simulate(self, net, literal):
        words = {name: literal for name in self.aliases(net)}
        for instance in self.fanout(net):
            cell = self.base.cell(instance)
            connections = self.base.connections(instance)
            for pin in cell.output_pins():
                if pin not in connections:
                    continue
                inputs, table = self.base.gate_inputs(instance, pin)
                values = [words[n] if not isinstance(n, tuple) and n in words else self.literal(n) for n in inputs]
                value = self.nodes.gate(table, values)
                for name in self.aliases(connections[pin]):
                    words[name] = value
        return words

    def judge(self, net, literal, remaining):
        words = self.simulate(net, literal)
        mended = set()
        for changed in words:
            for point in self.ends.get(changed, []):
                wanted = self.new.sig(self.new_points[point])
                if words[changed] == self.literal(changed):
                    continue
                if self.same(words[changed], wanted):
                    if point in remaining:
                        mended.add(point)
                elif point not in remaining:
                    return None, words
        return mended, words

    def size(self, net):
        # cells of the new netlist behind a net, back to nets that the base has
        return cone_size(self.new, net, self.region)

    def run(self, changed, candidates):
        # every pair is judged once; later rounds judge again only those
        # that mended something
        remaining = set(changed)
        while remaining:
            best = None
            promising = []
            for base_net, new_net, inverted in candidates:
                if base_net in self.current:
                    continue
                mended, words = self.judge(base_net, self.new.sig(new_net) ^ inverted, remaining)
                self.log.append(f"{base_net} as {'~' if inverted else ''}{new_net}: "
                                + ("breaks an end point" if mended is None else f"mends {len(mended)}"))
                if mended:
                    promising.append((base_net, new_net, inverted))
                    size = self.size(new_net)
                    if best is None or (len(mended), -size) > (len(best[2]), -best[4]):
                        best = (base_net, (new_net, inverted), mended, words, size)
            if best is None:
                break
            base_net, new_net, mended, words, _ = best
            self.current.update(words)
            self.fixes.append((base_net, new_net))
            remaining -= mended
            candidates = promising
        return remaining


def nearest_pairs(new, patch, nodes, changed_nets, base_ends, limit=4):
    # new nets that the base lacks, each with the base nets nearest to it
    # or to its inverse under the random patterns. Only base nets in the
    # changed end points' cones count, taken back to the roots of their
    # buffers.
    base = patch.base
    region = set()
    stack = list(changed_nets)
    while stack:
        net = stack.pop()
        if isinstance(net, tuple) or net in region:
            continue
        nets, _ = patch.base_nets(new.sig(net))
        if nets is not None:
            continue
        region.add(net)
        source = new.source(net)
        if source and source[0] == "pin" and new.cell(source[1]).combinational():
            inputs, _ = new.gate_inputs(source[1], source[2])
            stack.extend(inputs)
        elif source and source[0] == "assign":
            stack.append(source[1])
    cone = set()
    stack = list(base_ends)
    while stack:
        net = stack.pop()
        if isinstance(net, tuple) or net in cone:
            continue
        cone.add(net)
        source = base.source(net)
        if source and source[0] == "pin" and base.cell(source[1]).combinational():
            inputs, _ = base.gate_inputs(source[1], source[2])
            stack.extend(inputs)
        elif source and source[0] == "assign":
            stack.append(source[1])
    words = {}
    for net in cone:
        if base.source(net) is not None and base.source(net)[0] in ("pin", "assign"):
            words.setdefault(nodes.word(base.sig(net)), set()).add(net)
    # nets that random patterns can't tell apart are told apart by the
    # leaves that they share
    supports = Supports(nodes)
    pairs = []
    for net in sorted(region):
        word = nodes.word(new.sig(net))
        mask = supports.of(new.sig(net))

        def shared(names):
            other = supports.of(base.sig(names[0]))
            union = (mask | other).bit_count()
            return (mask & other).bit_count() / union if union else 0.0

        scored = [min(((word ^ other).bit_count(), 0), ((word ^ other ^ MASK).bit_count(), 1))
                  + (-shared(sorted(names)), sorted(names)) for other, names in words.items()]
        scored = [item for item in scored if item[0] < WIDTH // 4]

        # the nearest under the patterns, and the nearest by shared leaves,
        # which finds the old form of a signal that the change widened
        roots = []
        for ranked in (sorted(scored), sorted(scored, key=lambda item: (item[2], item[0]))):
            count = 0
            for distance, inverted, _, names in ranked:
                if count >= limit:
                    break
                for name in names:
                    root = (base.canonical(name), inverted)
                    if root not in roots:
                        roots.append(root)
                        count += 1
        pairs.extend((root, net, inverted) for root, inverted in roots)
    return pairs, region


# the change

class Patch:
    def __init__(self, new, base, spares, solver):
        self.new = new
        self.base = base
        self.spares = spares
        self.solver = solver
        self.gates = []
        self.built = {}
        self.signals = {}
        self.wanted = {}
        self.cone_cells = {}
        self.cell_names = {}
        self.registers = {}
        self.cone_count = 0
        self.node_names = {}
        self.node_wires = []
        self.index = {}
        self.by_word = {}
        self.clock_nets = set()
        self.places = None
        self.reach = None
        for net in base.all_nets():
            literal = base.sig(net)
            self.index.setdefault(literal, []).append(net)
            word = base.nodes.word(literal & ~1)
            self.by_word.setdefault(word, set()).add(literal & ~1)
        for name, (master, connections) in base.netlist.instances.items():
            cell = base.cells.get(master)
            if cell is not None and not cell.combinational() and "CLK" in connections:
                self.clock_nets.add(connections["CLK"])

    def exclude(self, nets):
        # nets whose function the edits change can't stand for the new netlist's
        self.excluded = set(nets)
        for literal, names in list(self.index.items()):
            kept = [name for name in names if name not in self.excluded]
            if kept:
                self.index[literal] = kept
            else:
                del self.index[literal]

    def base_nets(self, literal):
        # by structure, or else by proof; and whether they carry the inverse
        for polarity in (0, 1):
            if literal ^ polarity in self.index:
                return sorted(self.index[literal ^ polarity]), polarity
        for candidate in sorted(self.by_word.get(self.base.nodes.word(literal & ~1), ())):
            if self.solver.equal(candidate, literal & ~1):
                same = candidate ^ (literal & 1)
                if same in self.index:
                    return sorted(self.index[same]), 0
                if same ^ 1 in self.index:
                    return sorted(self.index[same ^ 1]), 1
        return None, None

    def source_of(self, net, inverted=0):
        # a net of the new netlist, or its inverse, as the base has it, or a
        # placeholder for the cone that builds it
        literal = self.new.sig(net) ^ inverted
        if literal in self.built:
            return self.built[literal]
        value = self.new.nodes.constant_value(literal)
        if value is not None:
            result = ("tie", value)
        else:
            nets, flipped = self.base_nets(literal)
            if nets is not None and not flipped:
                result = ("net", nets)
            else:
                signal = self.collect(net)
                if inverted:
                    self.signals[literal] = ("not", signal)
                    self.wanted.setdefault(literal, net)
                result = ("cone", literal)
        self.built[literal] = result
        return result

    def add_gate(self, function, instance, inputs, output=None):
        if function not in self.spares:
            fail(f"no spare of function {function} for {instance}")
        gate = {"id": f"g{len(self.gates)}", "function": function, "instance": instance,
                "inputs": inputs, "output": output or self.spares[function][1]}
        self.gates.append(gate)
        return ("gate", gate["id"])

    def collect(self, net):
        # the new netlist's cells between the base's nets and this net; a new
        # register ends the cone and takes a spare flop of its own
        literal = self.new.sig(net)
        if literal in self.signals:
            return self.signals[literal]
        value = self.new.nodes.constant_value(literal)
        if value is not None:
            signal = ("const", value)
        else:
            nets, inverted = self.base_nets(literal)
            if nets is not None:
                signal = ("leaf", ("net", tuple(nets)), inverted)
            else:
                signal = self.collect_driver(net)
        self.signals[literal] = signal
        self.wanted.setdefault(literal, net)
        return signal

    def collect_driver(self, net):
        net = self.new.canonical(net)
        source = self.new.source(net)
        if source is None or source[0] != "pin":
            fail(f"net {net} of the new netlist has no counterpart in the base and no cell to build it from")
        instance, pin = source[1], source[2]
        cell = self.new.cell(instance)
        connections = self.new.connections(instance)
        if cell.combinational():
            inputs, _ = truth_table(cell, pin)
            self.cone_cells[(instance, pin)] = {name: self.collect(connections[name]) for name in inputs}
            return ("cell", instance, pin)
        if cell.sequential and family(self.spares["dff"][0]) == family(cell.name):
            key = ("reg", instance)
            if key not in self.registers:
                gate = self.add_gate("dff", instance, {}, pin)
                self.registers[key] = gate
                record = self.gates[-1]
                for input_pin, input_net in connections.items():
                    if cell.directions.get(input_pin) == "output":
                        continue
                    if input_pin == "CLK":
                        nets, inverted = self.base_nets(self.new.sig(input_net))
                        leaves = sorted(n for n in nets or [] if n in self.clock_nets)
                        if inverted or not leaves:
                            fail(f"no clock net of the base carries the clock of new register {instance}")
                        record["inputs"][input_pin] = ("net", leaves)
                    else:
                        record["inputs"][input_pin] = self.source_of(input_net)
            return ("leaf", self.registers[key], 0)
        fail(f"no spare can take {instance} ({cell.name})")

    def source_around(self, old, operator, net, inverted, literal):
        # the old function combined with one net of the new netlist, or with
        # two of them
        if inverted is None:
            (left, _), _, (right, _) = net
            self.collect(left)
            self.collect(right)
            self.signals[literal] = ("operator", operator, old, ("pair", net))
        else:
            self.collect(net)
            self.signals[literal] = ("operator", operator, old, ("net", net, inverted))
        self.wanted.setdefault(literal, net)
        self.built[literal] = ("cone", literal)
        return ("cone", literal)

    def source_with_condition(self, old, register_net, held, condition, literal):
        self.collect(register_net)
        self.signals[literal] = ("condition", old, register_net, held, condition)
        self.wanted.setdefault(literal, register_net)
        self.built[literal] = ("cone", literal)
        return ("cone", literal)

    def node_expression(self, literal, names):
        # a function of the shared graph, down to nets that the base has
        if literal in self.node_names:
            return self.node_names[literal]
        nodes = self.new.nodes
        key = nodes.keys[literal >> 1]
        value = nodes.constant_value(literal)
        if value is not None:
            return f"1'b{value}"
        nets, flipped = (None, None) if key[0] == "gate" and literal not in self.index and literal ^ 1 not in self.index \
            else self.base_nets(literal)
        if nets is not None:
            text = names.setdefault(("net", tuple(nets)), f"leaf{len(names)}")
            return f"~{text}" if flipped else text
        if key[0] != "gate":
            fail(f"no net of the base carries {key}")
        table, inputs = key[1], key[2]
        terms = [self.node_expression(item, names) for item in inputs]
        products = []
        for row in range(1 << len(inputs)):
            if (table >> row) & 1:
                products.append(" & ".join(term if (row >> position) & 1 else f"~{term}"
                                           for position, term in enumerate(terms)) or "1'b1")
        text = " | ".join(f"({product})" for product in products) or "1'b0"
        name = f"node{len(self.node_wires)}"
        self.node_wires.append((name, text))
        self.node_names[literal & ~1] = name
        self.node_names[literal | 1] = f"~{name}"
        return self.node_names[literal]

    def source_with_pair(self, old, register_net, held, pair, literal):
        self.collect(register_net)
        self.signals[literal] = ("pair term", old, register_net, held, pair)
        self.wanted.setdefault(literal, register_net)
        self.built[literal] = ("cone", literal)
        return ("cone", literal)

    def source_with_term(self, old, base_net, inverted, register_net, polarity, literal):
        self.collect(register_net)
        self.signals[literal] = ("term", old, base_net, inverted, register_net, polarity)
        self.wanted.setdefault(literal, register_net)
        self.built[literal] = ("cone", literal)
        return ("cone", literal)

    def expression(self, signal, names):
        kind = signal[0]
        if kind == "pair term":
            _, old, register_net, held, ((left, left_inverted), (right, right_inverted)) = signal
            text = names.setdefault(old, f"leaf{len(names)}")
            register = self.expression(self.signals[self.new.sig(register_net)], names)
            one = names.setdefault(("net", (left,)), f"leaf{len(names)}")
            two = names.setdefault(("net", (right,)), f"leaf{len(names)}")
            return (f"({text} | ({'~' if held else ''}({register}) & {'~' if left_inverted else ''}{one}"
                    f" & {'~' if right_inverted else ''}{two}))")
        if kind == "condition":
            _, old, register_net, held, condition = signal
            left = names.setdefault(old, f"leaf{len(names)}")
            register = self.expression(self.signals[self.new.sig(register_net)], names)
            return f"({left} | ({'~' if held else ''}({register}) & {self.node_expression(condition, names)}))"
        if kind == "term":
            _, old, base_net, inverted, register_net, polarity = signal
            left = names.setdefault(old, f"leaf{len(names)}")
            net = names.setdefault(base_net, f"leaf{len(names)}")
            register = self.expression(self.signals[self.new.sig(register_net)], names)
            return f"({left} | ({'~' if inverted else ''}{net} & {'~' if polarity else ''}({register})))"
        if kind == "operator":
            _, operator, old, other = signal
            left = names.setdefault(old, f"leaf{len(names)}")
            if other[0] == "pair":
                (first, first_inverted), inner, (second, second_inverted) = other[1]
                one = self.expression(self.signals[self.new.sig(first)], names)
                two = self.expression(self.signals[self.new.sig(second)], names)
                one = f"~({one})" if first_inverted else one
                two = f"~({two})" if second_inverted else two
                right = f"({one} {'&' if inner == 'and' else '|'} {two})"
            else:
                _, net, inverted = other
                right = self.expression(self.signals[self.new.sig(net)], names)
                right = f"~({right})" if inverted else right
            return {"and": f"({left} & {right})", "or": f"({left} | {right})", "xor": f"({left} ^ {right})"}[operator]
        if kind == "not":
            return f"~({self.expression(signal[1], names)})"
        if kind == "const":
            return f"1'b{signal[1]}"
        if kind == "leaf":
            text = names.setdefault(signal[1], f"leaf{len(names)}")
            return f"~{text}" if signal[2] else text
        return self.cell_names.setdefault(signal[1:], f"cell{len(self.cell_names)}")

    def input_buffer(self, port, nets):
        # the output of the base's own buffer on the port, whose delay the
        # port's hold at a new register needs, or else the port itself
        for instance, pin in self.base.loads.get(port, []):
            if instance in ("port", "assign"):
                continue
            output = self.base.output_net(instance)
            if output in nets:
                return output
        return port

    def port_taps(self, taps):
        # the nearest free inverter or buffer for each port, the port with the
        # fewest in reach choosing first. A spare that stands within a fifth of
        # the reach of the port's input buffer takes that buffer's output, for
        # its delay; one farther away hangs on the port itself, so that its
        # wire does not load the input buffer.
        if self.places is None:
            return {text: ("inv", None, taps[text][0]) for text in taps}
        functions = {master: function for function, (master, _) in self.spares.items()
                     if function in ("inv", "buf")}
        free = []
        for name, (master, x, y) in self.places.items():
            if re.match(r"spare_\d{3}_", name) and master in functions:
                net = self.base.output_net(name) if name in self.base.netlist.instances else None
                if net is None or not self.base.loads.get(net):
                    free.append((name, functions[master], x, y))

        def place(name):
            if name not in self.places:
                fail(f"no place for {name}")
            return self.places[name][1:]

        def options(tap):
            port, net = tap
            found = []
            px, py = place(port)
            for name, function, x, y in free:
                distance = abs(x - px) + abs(y - py)
                if distance <= self.reach:
                    found.append((distance, name, function, port))
            source = self.base.source(net)
            if source[0] == "pin":
                bx, by = place(source[1])
                for name, function, x, y in free:
                    distance = abs(x - bx) + abs(y - by)
                    if distance <= self.reach / 5:
                        found.append((distance - self.reach, name, function, net))
            return sorted(found)

        chosen = {}
        taken = set()
        for text in sorted(taps, key=lambda text: (len(options(taps[text])), text)):
            left = [item for item in options(taps[text]) if item[1] not in taken]
            if not left:
                fail(f"no free spare inverter or buffer within {self.reach:g} um of port {taps[text][0]}")
            distance, name, function, net = left[0]
            taken.add(name)
            chosen[text] = (function, (name, max(distance, distance + self.reach) if distance < 0 else distance), net)
        return chosen

    def synthesize(self, command, folder, barred=()):
        # the cones as one module of the new cells' functions, built again
        # from the spare cells alone
        if not self.wanted:
            return
        self.node_names = {}
        self.node_wires = []
        names = {}
        wires = []
        for (instance, pin), inputs in sorted(self.cone_cells.items()):
            cell = self.new.cell(instance)
            tree = parse_function(cell.functions[pin])
            text = verilog_of(tree, {name: self.expression(signal, names) for name, signal in inputs.items()})
            wires.append((self.expression(("cell", instance, pin), names), text))
        outputs = []
        for literal, net in sorted(self.wanted.items()):
            if self.built.get(literal) == ("cone", literal):
                outputs.append((f"want{literal}", self.expression(self.signals[literal], names), literal))
        wires.extend(self.node_wires)
        leaves = {text: leaf for leaf, text in names.items()}

        # an input port reaches the cones through a spare inverter or buffer
        # of its own beside the port, since a port may drive buffers alone and
        # the base's buffers behind it have no slack for another load
        taps = {}
        for text, leaf in sorted(leaves.items()):
            ports = [net for net in leaf[1] if net in self.base.inputs] if leaf[0] == "net" else []
            if ports:
                taps[text] = (ports[0], self.input_buffer(ports[0], leaf[1]))
        for text, (function, spare, net) in sorted(self.port_taps(taps).items()):
            port = taps[text][0]
            gate = self.add_gate(function, f"port:{port}", {"A": ("net", (net,))})
            self.gates[-1]["spare"] = spare
            del leaves[text]
            leaves[f"{text}_tap"] = gate
            wires.insert(0, (text, f"~{text}_tap" if function == "inv" else f"{text}_tap"))
        source = os.path.join(folder, "eco_cone.v")
        result = os.path.join(folder, "eco_cone_spares.v")
        with open(source, "w") as handle:
            ports = sorted(leaves) + [name for name, _, _ in outputs]
            print(f"module eco_cone({', '.join(ports)});", file=handle)
            for name in sorted(leaves):
                print(f"  input {name};", file=handle)
            for name, _, _ in outputs:
                print(f"  output {name};", file=handle)
            for name, text in wires:
                print(f"  wire {name} = {text};", file=handle)
            for name, text, _ in outputs:
                print(f"  assign {name} = {text};", file=handle)
            print("endmodule", file=handle)
        cells = sorted({master for function, (master, _) in self.spares.items()
                        if function != "dff" and function not in barred})
        log = os.path.join(folder, "eco_cone.log")
        with open(log, "w") as handle:
            status = subprocess.run(command.split() + [source, result] + cells, stdout=handle, stderr=subprocess.STDOUT)
        if status.returncode != 0:
            fail(f"the cone's synthesis failed; see {log}")

        # each cell of the result onto a spare of its function
        netlist = Netlist(result)
        functions = {master: function for function, (master, _) in self.spares.items()}
        drivers = {}
        for instance, (master, connections) in netlist.instances.items():
            if master not in functions:
                fail(f"the cone's synthesis used {master}, which no spare has")
            output = self.spares[functions[master]][1]
            drivers[connections[output]] = instance
        aliases = dict(netlist.assigns)
        ids = {}

        def resolve(net, depth=0):
            if isinstance(net, tuple):
                return ("tie", net[1])
            if net in aliases and depth < 64:
                return resolve(aliases[net], depth + 1)
            if net in leaves:
                return leaves[net]
            if net in drivers:
                return ("gate", ids[drivers[net]])
            fail(f"net {net} of the cone's netlist has no driver")

        for instance, (master, _) in sorted(netlist.instances.items()):
            gate = self.add_gate(functions[master], f"cone:{instance}", {})
            ids[instance] = gate[1]
        for instance, (master, connections) in sorted(netlist.instances.items()):
            record = self.gates[int(ids[instance][1:])]
            for pin, net in connections.items():
                if pin != record["output"]:
                    record["inputs"][pin] = resolve(net)
        for name, _, literal in outputs:
            self.built[literal] = resolve(name)
        self.cone_count = len(netlist.instances)

    def final(self, source):
        return self.built[source[1]] if source[0] == "cone" else source

    def finish(self, command, folder, barred=()):
        self.synthesize(command, folder, barred)
        for gate in self.gates:
            gate["inputs"] = {pin: self.final(source) for pin, source in gate["inputs"].items()}
        self.order()

    def order(self):
        # users ahead of their drivers, so that each gate is placed near
        # spares already chosen for what it feeds
        users = {gate["id"]: [] for gate in self.gates}
        for gate in self.gates:
            for source in gate["inputs"].values():
                if source[0] == "gate":
                    users[source[1]].append(gate["id"])
        placed = []
        state = {}

        def visit(identifier):
            if state.get(identifier):
                return
            state[identifier] = 1
            for user in users[identifier]:
                visit(user)
            placed.append(identifier)

        for gate in self.gates:
            visit(gate["id"])
        position = {identifier: index for index, identifier in enumerate(placed)}
        self.gates.sort(key=lambda gate: position[gate["id"]])


OPERATORS = {"and": 0b1000, "or": 0b1110, "xor": 0b0110}


def decompose(new, base_literal, target, nodes, solver, candidates, region):
    # the target as the old function and one net of the new netlist, or its
    # inverse, under AND, OR or XOR; the net whose cone needs the fewest new
    # nets wins
    best = None
    old_word = nodes.word(base_literal)
    target_word = nodes.word(target)
    for net in candidates:
        for inverted in (0, 1):
            literal = new.sig(net) ^ inverted
            word = nodes.word(literal)
            for operator, table in OPERATORS.items():
                value = {"and": old_word & word, "or": old_word | word, "xor": old_word ^ word}[operator]
                if value != target_word:
                    continue
                cost = cone_size(new, net, region)
                if best is not None and cost >= best[0]:
                    continue
                if solver.equal(nodes.gate(table, [base_literal, literal]), target):
                    best = (cost, operator, net, inverted)
    if best is not None:
        return best

    # the old function with a product of two nets added, or a sum of two
    # nets kept
    terms = []
    for net in candidates:
        for inverted in (0, 1):
            terms.append((net, inverted, nodes.word(new.sig(net) ^ inverted)))
    for operator, inner, need, allowed in (("or", 0b1000, target_word & ~old_word & MASK, target_word),
                                          ("and", 0b1110, ~target_word & old_word & MASK, ~target_word & MASK)):
        if operator == "or":
            fitting = [term for term in terms if term[2] & need == need and term[2] & ~target_word & ~old_word & MASK != MASK]
        else:
            fitting = [term for term in terms if ~term[2] & need == need]
        fitting.sort(key=lambda term: cone_size(new, term[0], region))
        fitting = fitting[:300]
        for first in range(len(fitting)):
            for second in range(first + 1, len(fitting)):
                left, right = fitting[first], fitting[second]
                if operator == "or":
                    value = old_word | (left[2] & right[2])
                else:
                    value = old_word & (left[2] | right[2])
                if value != target_word:
                    continue
                cost = cone_size(new, left[0], region) + cone_size(new, right[0], region) + 1
                if best is not None and cost >= best[0]:
                    continue
                pair = nodes.gate(inner, [new.sig(left[0]) ^ left[1], new.sig(right[0]) ^ right[1]])
                if solver.equal(nodes.gate(OPERATORS[operator], [base_literal, pair]), target):
                    best = (cost, operator, (left[:2], right[:2]), None)
    return best


class Supports:
    # the leaves that a literal reads, as a bit mask
    def __init__(self, nodes):
        self.nodes = nodes
        self.index = {}
        self.masks = {}

    def of(self, literal):
        root = literal >> 1
        if root in self.masks:
            return self.masks[root]
        stack = [root]
        while stack:
            node = stack[-1]
            if node in self.masks:
                stack.pop()
                continue
            key = self.nodes.keys[node]
            if key[0] != "gate":
                if key == ("const",):
                    self.masks[node] = 0
                else:
                    self.masks[node] = 1 << self.index.setdefault(node, len(self.index))
                stack.pop()
                continue
            inner = [literal >> 1 for literal in key[2] if literal >> 1 not in self.masks]
            if inner:
                stack.extend(inner)
                continue
            mask = 0
            for literal in key[2]:
                mask |= self.masks[literal >> 1]
            self.masks[node] = mask
            stack.pop()
        return self.masks[root]


def with_register(new, base, base_literal, target, nodes, solver, supports, new_registers, current, excluded=()):
    # the old function with a product of a base net and a new register's
    # output added: a term of a read path, which random patterns rarely reach
    mask = supports.of(target)
    registers = []
    for instance, pin in new_registers:
        literal = nodes.leaf("out", instance, pin)
        if supports.of(literal) & mask:
            registers.append(literal)
    if not registers:
        return None
    old_word = nodes.word(base_literal)
    target_word = nodes.word(target)
    candidates = []
    for net in base.all_nets():
        if isinstance(net, tuple) or base.source(net) is None or net in excluded:
            continue
        literal = current(net)
        if supports.of(literal) & ~mask:
            continue
        candidates.append((net, literal))
    for register in registers:
        for polarity in (0, 1):
            held = register ^ polarity
            for net, literal in candidates:
                for inverted in (0, 1):
                    term = literal ^ inverted
                    product = nodes.word(term) & nodes.word(held)
                    if old_word | product != target_word:
                        continue
                    value = nodes.gate(OPERATORS["or"], [base_literal, nodes.gate(OPERATORS["and"], [term, held])])
                    if solver.equal(value, target):
                        return net, inverted, register, polarity
    return None


def cofactor(nodes, literal, leaf, value, memo=None):
    # the literal with one leaf held at a value
    memo = {} if memo is None else memo
    root = literal >> 1
    stack = [root]
    while stack:
        node = stack[-1]
        if node in memo:
            stack.pop()
            continue
        key = nodes.keys[node]
        if node == leaf >> 1:
            memo[node] = nodes.const(value) ^ (leaf & 1)
            stack.pop()
            continue
        if key[0] != "gate":
            memo[node] = node << 1
            stack.pop()
            continue
        inner = [item >> 1 for item in key[2] if item >> 1 not in memo]
        if inner:
            stack.extend(inner)
            continue
        memo[node] = nodes.gate(key[1], [memo[item >> 1] ^ (item & 1) for item in key[2]])
        stack.pop()
    return memo[root] ^ (literal & 1)


def models(solver, nodes, literal, count):
    # assignments of the leaves under which the literal is 1, each differing
    # from the ones before
    numbers, clauses = solver.encode([literal])
    variable = numbers[literal >> 1] * (-1 if literal & 1 else 1)
    clauses.append([variable])
    leaves = [node for node in numbers if nodes.keys[node][0] != "gate" and nodes.keys[node] != ("const",)]
    found = []
    for _ in range(count):
        model = solver.run(numbers, clauses, len(numbers))
        if model is None:
            break
        values = {node: int(numbers[node] in model) for node in leaves}
        found.append(values)
        clauses.append([-numbers[node] if value else numbers[node] for node, value in values.items()])
    return found


def evaluate_models(nodes, assignments):
    # every node's value under each assignment, one bit an assignment
    mask = (1 << len(assignments)) - 1
    values = []
    for node, key in enumerate(nodes.keys):
        if key[0] == "gate":
            words = [values[item >> 1] ^ (mask if item & 1 else 0) for item in key[2]]
            values.append(evaluate_table(key[1], words, mask))
        elif key == ("const",):
            values.append(0)
        else:
            # leaves that a model leaves free take their random patterns
            word = 0
            for index, assignment in enumerate(assignments):
                word |= assignment.get(node, (nodes.words[node] >> index) & 1) << index
            values.append(word)
    return values, mask


def condition_pair(nodes, solver, base, current, low, high, active, target, old_literal, limit=60):
    # a product of two base nets for the condition under which a new
    # register's term reaches the target. Each must be 1 wherever the term
    # is needed, which SAT models of that set tell where random patterns
    # don't reach it.
    need = nodes.gate(OPERATORS["and"], [high, low ^ 1])
    assignments = models(solver, nodes, need, 24)
    if not assignments:
        return None
    values, mask = evaluate_models(nodes, assignments)
    target_word = nodes.word(target)
    active_word = nodes.word(active)
    fitting = []
    seen = set()
    for net in base.all_nets():
        if isinstance(net, tuple) or base.source(net) is None:
            continue
        literal = current(net)
        for polarity in (0, 1):
            value = values[literal >> 1] ^ (mask if (literal ^ polarity) & 1 else 0)
            if value == mask and (literal ^ polarity) not in seen:
                seen.add(literal ^ polarity)
                fitting.append((net, polarity, literal ^ polarity))
    fitting.sort(key=lambda item: (nodes.word(item[2]) & ~target_word & MASK).bit_count())
    fitting = fitting[:limit]
    for first in range(len(fitting)):
        for second in range(first, len(fitting)):
            left, right = fitting[first], fitting[second]
            if nodes.word(left[2]) & nodes.word(right[2]) & active_word & ~target_word & MASK:
                continue
            product = nodes.gate(OPERATORS["and"], [left[2], right[2]])
            value = nodes.gate(OPERATORS["or"], [old_literal, nodes.gate(OPERATORS["and"], [product, active])])
            if solver.equal(value, target):
                return left[:2], right[:2]
    return None


def cone_size(new, net, region):
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if isinstance(current, tuple) or current in seen or current not in region:
            continue
        seen.add(current)
        source = new.source(current)
        if source and source[0] == "pin" and new.cell(source[1]).combinational():
            inputs, _ = new.gate_inputs(source[1], source[2])
            stack.extend(inputs)
        elif source and source[0] == "assign":
            stack.append(source[1])
    return len(seen)


def fan_in(new, net, limit=4000):
    seen = []
    found = set()
    stack = [net]
    while stack and len(seen) < limit:
        current = stack.pop()
        if isinstance(current, tuple) or current in found:
            continue
        found.add(current)
        seen.append(current)
        source = new.source(current)
        if source and source[0] == "pin" and new.cell(source[1]).combinational():
            inputs, _ = new.gate_inputs(source[1], source[2])
            stack.extend(inputs)
        elif source and source[0] == "assign":
            stack.append(source[1])
    return seen


def read_places(path):
    places = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 4:
                fail(f"{path}: unread line {line.strip()}")
            places[fields[0]] = (fields[1], float(fields[2]), float(fields[3]))
    return places


def assign_spares(gates, moves, redriven, places, base, spares, reach):
    # each gate, users first, onto the nearest free spare of its function
    # from the middle of what it feeds and the base nets that it reads
    functions = {master: function for function, (master, _) in spares.items()}
    free = {}
    for name, (master, x, y) in places.items():
        if not re.match(r"spare_\d{3}_", name) or master not in functions:
            continue
        net = base.output_net(name) if name in base.netlist.instances else None
        if net is None or not base.loads.get(net):
            free.setdefault(functions[master], []).append((name, x, y))

    def where(instance):
        if instance not in places:
            return None
        return places[instance][1:]

    def driver_place(net):
        source = base.source(net)
        if source and source[0] == "port":
            return where(source[1])
        return where(source[1]) if source and source[0] == "pin" else None

    def middle(points):
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # users first, each gate goes to the free spare of its function nearest
    # the spares and pins that it feeds, so that a cone grows from its output
    # in few hops; a gate that feeds no pin of the base and no gate stands
    # among the base nets that it reads. A spare is in reach when it lies
    # within the reach of one of the cells that the gate connects to, as the
    # plan places a group within that distance of every logic cell.
    uses = {}
    for (instance, pin), source in moves:
        if source[0] == "gate" and where(instance):
            uses.setdefault(source[1], []).append(where(instance))
    for net, source, instance, pin in redriven:
        if source[0] == "gate" and where(instance):
            uses.setdefault(source[1], []).append(where(instance))
    def points_of(gate):
        users = list(uses.get(gate["id"], []))
        inputs = []
        for pin, source in sorted(gate["inputs"].items()):
            if source[0] not in ("net", "old") or pin == "CLK":
                continue
            nets = source[1] if source[0] == "net" else [source[1]]
            if [point for point in (driver_place(net) for net in nets) if point]:
                inputs.append(pin)
        return users or inputs

    taken = set()
    chosen = {}
    by_id = {gate["id"]: gate for gate in gates}
    for gate in gates:
        if gate.get("spare"):
            taken.add(gate["spare"][0])
            chosen[gate["id"]] = gate["spare"]
    waiting = [gate for gate in gates if not gate.get("spare")]
    # the groups of the ports' inverters and buffers keep their other spares
    # for hold pads on the ports' paths
    tap_groups = {gate["spare"][0].rsplit("_", 2)[0] for gate in gates if gate.get("spare")}
    while waiting:
        # the first gate in the plan's order that has a place to go by; a
        # loop through a new register leaves some gates waiting for a user
        gate = next((item for item in waiting if points_of(item)), None)
        if gate is None:
            gate = waiting[0]
            fail(f"gate {gate['id']} ({gate['instance']}) has no use and no input in the base")
        waiting.remove(gate)
        users = list(uses.get(gate["id"], []))
        if gate["function"] == "dff":
            # a new register stands by the base nets that its D cone reads,
            # so that the cone's long wire is the register's output
            leaves = []
            stack = [gate["inputs"].get("D")]
            seen = set()
            while stack:
                source = stack.pop()
                if source is None or repr(source) in seen:
                    continue
                seen.add(repr(source))
                if source[0] == "gate" and by_id[source[1]].get("spare"):
                    leaves.append(where(by_id[source[1]]["spare"][0]))
                elif source[0] == "gate":
                    stack.extend(by_id[source[1]]["inputs"].values())
                elif source[0] in ("net", "old"):
                    nets = source[1] if source[0] == "net" else [source[1]]
                    found = [point for point in (driver_place(net) for net in nets) if point]
                    leaves.extend(found[:1])
            users = leaves or users
        inputs = []
        taps = []
        for pin, source in sorted(gate["inputs"].items()):
            if source[0] == "gate" and source[1] in chosen:
                # a port's inverter or buffer, placed first, draws the gate
                # that reads it as its users do
                taps.append(where(chosen[source[1]][0]))
                continue
            if source[0] not in ("net", "old") or pin == "CLK":
                continue
            nets = source[1] if source[0] == "net" else [source[1]]
            candidates = [point for point in (driver_place(net) for net in nets) if point]
            if candidates:
                if users:
                    centre = middle(users)
                    candidates.sort(key=lambda point: abs(point[0] - centre[0]) + abs(point[1] - centre[1]))
                inputs.append(candidates[0])
        users += taps
        points = users or inputs
        if not points:
            fail(f"gate {gate['id']} ({gate['instance']}) has no use and no input in the base")
        target = middle(points)

        def search(function):
            best = None
            nearest = None
            for name, x, y in free.get(function, []):
                if name in taken or name.rsplit("_", 2)[0] in tap_groups:
                    continue
                reach_distance = min(abs(x - point[0]) + abs(y - point[1]) for point in users + inputs)
                nearest = reach_distance if nearest is None else min(nearest, reach_distance)
                if reach_distance > reach:
                    continue
                distance = abs(x - target[0]) + abs(y - target[1])
                if best is None or distance < best[1]:
                    best = (name, distance, x, y)
            return best, nearest

        best, nearest = search(gate["function"])
        if best is None and gate["function"] == "inv":
            # a NAND2 or NOR2 with its inputs joined stands in for an inverter
            for function in ("nand2", "nor2"):
                best, _ = search(function)
                if best is not None:
                    source = gate["inputs"]["A"]
                    gate["function"] = function
                    gate["inputs"] = {"A": source, "B": source}
                    gate["output"] = spares[function][1]
                    break
        if best is None:
            return chosen, (gate["function"], gate, nearest)
        taken.add(best[0])
        chosen[gate["id"]] = (best[0], best[1])
        for source in gate["inputs"].values():
            if source[0] == "gate":
                uses.setdefault(source[1], []).append(best[2:])
    return chosen, None


def verilog_of(tree, pins):
    kind = tree[0]
    if kind == "pin":
        return pins[tree[1]]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~({verilog_of(tree[1], pins)})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog_of(tree[1], pins)} {operator} {verilog_of(tree[2], pins)})"


def family(master):
    return re.sub(r"x\d+[a-z0-9]*_.*$", "", master)


def tie_swaps(new, base):
    # named ties whose use moved within their group: in the base one drives
    # the net and the other is open, in the new netlist the other way round
    def used(graph, instance):
        net = graph.output_net(instance)
        return net is not None and bool(graph.loads.get(net))

    groups = {}
    for instance in base.netlist.instances:
        if base.named(instance) and instance in new.netlist.instances:
            groups.setdefault(instance.rsplit(".", 1)[0], []).append(instance)
    swaps = {}
    for group, members in sorted(groups.items()):
        old = [m for m in members if used(base, m) and not used(new, m)]
        fresh = [m for m in members if used(new, m) and not used(base, m)]
        if len(old) == 1 and len(fresh) == 1:
            swaps[old[0]] = fresh[0]
    return swaps


def patched_netlist(base, drives, gates, moves, spares):
    # each gate on a stand-in cell of its spare's master, each tie on its own
    instances = {name: (master, dict(connections)) for name, (master, connections) in base.netlist.instances.items()}
    outputs = {gate["id"]: f"eco_check_{gate['id']}" for gate in gates}
    ties = {}

    def tie(value):
        if value not in ties:
            ties[value] = f"eco_check_tie{value}"
            instances[ties[value]] = tie_cell(base.cells, value, ties[value])
        return ties[value]

    def net_of(source):
        if source[0] == "net":
            return source[1][0]
        if source[0] == "gate":
            return outputs[source[1]]
        if source[0] == "old":
            return f"eco_check_old_{source[1]}"
        return tie(source[1])

    kept = {source[1] for gate in gates for source in gate["inputs"].values() if source[0] == "old"}
    for net, source, old_instance, old_pin in drives:
        if net in kept:
            instances[old_instance][1][old_pin] = f"eco_check_old_{net}"
        else:
            del instances[old_instance][1][old_pin]
        if source[0] == "gate":
            outputs[source[1]] = net
        elif source[0] == "cell":
            instance, pin = source[1]
            connections = instances[instance][1]
            connections[pin] = net
    # a new register's stand-in takes its name, which its output's leaf holds
    for gate in gates:
        master, _ = spares[gate["function"]]
        connections = {pin: net_of(source) for pin, source in gate["inputs"].items()}
        connections[gate["output"]] = outputs[gate["id"]]
        name = gate["instance"] if gate["function"] == "dff" else f"eco_check_{gate['id']}"
        instances[name] = (master, connections)
    for (instance, pin), source in moves:
        instances[instance][1][pin] = net_of(source)
    netlist = Netlist.__new__(Netlist)
    netlist.path = base.netlist.path + " as patched"
    netlist.ports = base.netlist.ports
    netlist.ranges = base.netlist.ranges
    netlist.assigns = base.netlist.assigns
    netlist.instances = instances
    return netlist


def tie_cell(cells, value, net):
    for name, cell in sorted(cells.items()):
        outputs = cell.output_pins()
        if cell.combinational() and len(outputs) == 1 and len(cell.directions) == 1 \
                and truth_table(cell, outputs[0]) == ([], value):
            return (name, {outputs[0]: net})
    fail(f"no tie cell of value {value} in the liberty")


def format_source(source):
    if source[0] == "net":
        return "net:" + ",".join(source[1])
    if source[0] == "tie":
        return f"tie:{source[1]}"
    if source[0] == "cell":
        return f"cell:{source[1][0]}/{source[1][1]}"
    if source[0] == "old":
        return f"old:{source[1]}"
    return f"gate:{source[1]}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="the routed database's netlist")
    parser.add_argument("--new", required=True, help="the netlist synthesized from the changed RTL")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--spare", action="append", default=[], help="FUNCTION=MASTER:OUTPUT")
    parser.add_argument("--named-ties", action="append", default=[],
                        help="ties told apart by instance name (* allowed)")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE, as in functional mode")
    parser.add_argument("--ignore", action="append", default=[],
                        help="end points that the layout adds or rewires (INSTANCE/PIN or port, * allowed)")
    parser.add_argument("--solver", default="yices-sat")
    parser.add_argument("--places", help="instance, cell and centre (um) of every cell of the base's layout")
    parser.add_argument("--reach", type=float, default=40.0, help="um from a gate's connections to its spare")
    parser.add_argument("--cone-synthesis", required=True,
                        help="command that maps a cone module onto the cells named after its input and output files")
    parser.add_argument("--timeout", type=float, default=600.0, help="s, each call of the solver")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    spares = {}
    for entry in arguments.spare:
        match = re.fullmatch(r"(\w+)=(\w+):(\w+)", entry)
        if not match:
            fail(f"unreadable spare {entry}")
        if match.group(2) not in cells:
            fail(f"no liberty for spare {match.group(2)}")
        spares[match.group(1)] = (match.group(2), match.group(3))
    holds = {}
    for entry in arguments.hold:
        match = re.fullmatch(r"(\S+)=([01])", entry)
        if not match:
            fail(f"unreadable hold {entry}")
        holds[match.group(1)] = int(match.group(2))

    nodes = Nodes()
    new = Graph(Netlist(arguments.new), cells, nodes, arguments.named_ties, holds)
    base = Graph(Netlist(arguments.base), cells, nodes, arguments.named_ties, holds)
    solver = Solver(nodes, arguments.solver, arguments.timeout, os.path.dirname(os.path.abspath(arguments.plan)))
    report = open(arguments.report, "w")

    def ignored(point):
        text = point[1] if point[0] == "port" else f"{point[0]}/{point[1]}"
        return any(fnmatch.fnmatchcase(text, pattern) for pattern in arguments.ignore)

    def differing(graph, graph_points, points):
        pairs = [(new.sig(new_points[point]), graph.sig(graph_points[point])) for point in points]
        return sorted(points[index] for index in solver.different(pairs))

    def section(title, lines):
        print(f"{title} {len(lines)}", file=report)
        for line in lines:
            print(f"  {line}", file=report)
        report.flush()

    # end points of the new netlist, registers matched by name
    new_points = {point: net for point, net in new.endpoints().items() if not ignored(point)}
    base_points = base.endpoints()
    added = sorted({point[0] for point in new_points if point[0] != "port" and point[0] not in base.netlist.instances})
    compared = sorted(point for point in new_points if point[0] == "port" or point[0] not in added)
    for point in compared:
        if point not in base_points:
            fail(f"end point {point[0]}/{point[1]} of the new netlist is missing in the base")
    removed = sorted({point[0] for point in base_points
                      if point[0] != "port" and point[0] not in new.netlist.instances and not ignored(point)})
    changed = differing(base, base_points, compared)
    print(f"end points compared {len(compared)}", file=report)
    section("end points changed", [f"{point[0]}/{point[1]}" for point in changed])
    section("new registers", added)
    section("registers of the base that the new netlist lacks, left in place", removed)

    # a tie moved within its pair: the net keeps its loads and takes the
    # other tie as its driver
    drives = []
    remaining = changed
    swaps = tie_swaps(new, base)
    if swaps and changed:
        swapped = Graph(base.netlist, cells, nodes, arguments.named_ties, holds, swaps)
        reached = {point for point in compared if swapped.sig(base_points[point]) != base.sig(base_points[point])}
        left = differing(swapped, base_points, sorted(reached | set(changed)))
        if set(left) <= set(changed) and len(left) < len(changed):
            for old, fresh in sorted(swaps.items()):
                drives.append((base.output_net(old), ("cell", (fresh, base.cell(fresh).output_pins()[0])),
                               old, base.cell(old).output_pins()[0]))
            remaining = left
    section("ties swapped", [f"{net}: {old}/{pin} to {format_source(source)[5:]}"
                             for net, source, old, pin in drives])

    # the rest from gates onto spares, down to nets that the base has
    patch = Patch(new, Graph(patched_netlist(base, drives, [], [], spares), cells, nodes,
                             arguments.named_ties, holds), spares, solver)
    changed_nets = [new_points[point] for point in remaining]
    pairs, region = nearest_pairs(new, patch, nodes, changed_nets, [base_points[point] for point in remaining])
    rectify = Rectify(new, patch.base, nodes, solver, new_points, base_points)
    rectify.region = region
    left = rectify.run(remaining, pairs)
    print(f"new nets in the changed region {len(region)}", file=report)
    section("pairs judged", rectify.log)
    patch.exclude(rectify.current)
    moves = []
    redriven = []
    first = {}
    # a new function that is the old one gated by a single net keeps the old
    # logic and adds only that net's cone
    decomposed = []
    supports = Supports(nodes)
    new_registers = [(instance, pin) for instance in added for pin, direction in new.cell(instance).directions.items()
                     if direction == "output" and pin in new.connections(instance)]

    def around(base_net, old, new_net, inverted, old_literal):
        target = new.sig(new_net) ^ inverted
        candidates = [net for net in fan_in(new, new_net) if net != new_net]
        found = decompose(new, old_literal, target, nodes, solver, candidates, region)
        if found is None:
            # the old function gated by a new register alone
            for instance, pin in new_registers:
                register = nodes.leaf("out", instance, pin)
                if not supports.of(register) & supports.of(target):
                    continue
                for flipped in (0, 1):
                    for operator, table in OPERATORS.items():
                        if solver.equal(nodes.gate(table, [old_literal, register ^ flipped]), target):
                            output = new.connections(instance)[pin]
                            decomposed.append(f"{base_net}: old {operator} {'~' if flipped else ''}{instance}/{pin}")
                            return patch.source_around(old, operator, output, flipped, target)
        if found is None and old[0] == "net":
            # a new register's term added to the old function: the old
            # function is the target with the register held at 0
            for instance, pin in new_registers:
                register = nodes.leaf("out", instance, pin)
                if not supports.of(register) & supports.of(target):
                    continue
                for held in (0, 1):
                    low = cofactor(nodes, target, register, held)
                    if not solver.equal(low, old_literal):
                        continue
                    high = cofactor(nodes, target, register, 1 - held)
                    term = nodes.gate(OPERATORS["and"], [high, low ^ 1])
                    active = register ^ held
                    if not solver.equal(nodes.gate(OPERATORS["or"], [old_literal, nodes.gate(OPERATORS["and"], [term, active])]),
                                        target):
                        continue
                    output = new.connections(instance)[pin]
                    pair = condition_pair(nodes, solver, patch.base, rectify.literal, low, high, active, target, old_literal)
                    if pair is not None:
                        (left, left_inverted), (right, right_inverted) = pair
                        decomposed.append(f"{base_net}: old or ({'~' if held else ''}{instance}/{pin} and "
                                          f"{'~' if left_inverted else ''}{left} and {'~' if right_inverted else ''}{right})")
                        return patch.source_with_pair(old, output, held, pair, target)
                    decomposed.append(f"{base_net}: old or ({'~' if held else ''}{instance}/{pin} and its condition)")
                    return patch.source_with_condition(old, output, held, term, target)

        if found is None:
            term = with_register(new, patch.base, old_literal, target, nodes, solver, supports, new_registers,
                                 rectify.literal, rectify.current if old[0] == "old" else ())
            if term is None:
                return None
            net, inverted, register, polarity = term
            registers = {nodes.leaf("out", instance, pin): (instance, pin) for instance, pin in new_registers}
            instance, pin = registers[register]
            output = new.connections(instance)[pin]
            decomposed.append(f"{base_net}: old or ({'~' if inverted else ''}{net} and "
                              f"{'~' if polarity else ''}{instance}/{pin})")
            return patch.source_with_term(old, ("net", (net,)), inverted, output, polarity, target)
        cost, operator, net, flipped = found
        if flipped is None:
            (left, left_inverted), (right, right_inverted) = net
            inner = "and" if operator == "or" else "or"
            decomposed.append(f"{base_net}: old {operator} ({'~' if left_inverted else ''}{left} {inner} "
                              f"{'~' if right_inverted else ''}{right}), {cost} new nets")
            return patch.source_around(old, operator, ((left, left_inverted), inner, (right, right_inverted)), None, target)
        decomposed.append(f"{base_net}: old {operator} {'~' if flipped else ''}{net}, {cost} new nets")
        return patch.source_around(old, operator, net, flipped, target)

    for base_net, (new_net, inverted) in rectify.fixes:
        driver = patch.base.source(base_net)
        affected = driver is not None and driver[0] == "pin" and any(
            not isinstance(net, tuple) and net in rectify.current and net != base_net
            for net in patch.base.gate_inputs(driver[1], driver[2])[0])
        source = None
        if driver is not None and driver[0] == "pin" and not affected:
            source = around(base_net, ("old", base_net), new_net, inverted, patch.base.sig(base_net))
        if source is None:
            source = patch.source_of(new_net, inverted)
        if source in first:
            source = ("net", (first[source],))
        elif source[0] == "cone":
            first[source] = base_net
        if source[0] == "net" or driver is None or driver[0] != "pin":
            for instance, pin in patch.base.loads.get(base_net, []):
                if instance in ("port", "assign"):
                    fail(f"base net {base_net} feeds a {instance} and cannot take a new function")
                moves.append(((instance, pin), source))
        else:
            redriven.append((base_net, source, driver[1], driver[2]))
    for point in sorted(left):
        base_net = base_points[point]
        source = around(base_net, ("net", (base_net,)), new_points[point], 0, rectify.literal(base_net))
        moves.append((point, source or patch.source_of(new_points[point])))
    section("changes made around the old function", decomposed)
    # the cones onto spares within reach. A function that runs out near the
    # change is barred from the cones' synthesis, which is then run again.
    places = read_places(arguments.places) if arguments.places else None
    patch.places = places
    patch.reach = arguments.reach
    snapshot = copy.deepcopy((patch.gates, patch.built))
    pending_moves, pending_redriven = moves, redriven
    barred = []
    while True:
        patch.gates, patch.built = copy.deepcopy(snapshot)
        patch.finish(arguments.cone_synthesis, os.path.dirname(os.path.abspath(arguments.plan)), barred)
        moves = [(point, patch.final(source)) for point, source in pending_moves]
        redriven = [(net, patch.final(source), instance, pin) for net, source, instance, pin in pending_redriven]
        if places is None:
            chosen = {}
            break
        chosen, short = assign_spares(patch.gates, moves, redriven, places, patch.base, spares, arguments.reach)
        section(f"spares chosen with {', '.join(barred) or 'no function'} barred",
                [f"{identifier} {name} {distance:.1f} um" for identifier, (name, distance) in chosen.items()]
                + ([] if short is None else [f"none for {short[1]['id']} {short[0]}"
                                             + ("" if short[2] is None else f", the nearest {short[2]:.1f} um away")]))
        if short is None:
            break
        function, gate, distance = short
        if function in ("dff", "nand2", "nor2", "inv") or function in barred:
            fail(f"no free spare {function} within {arguments.reach:g} um of gate {gate['id']} ({gate['instance']})"
                 + ("" if distance is None else f"; the nearest is {distance:.1f} um away"))
        barred.append(function)
    section("functions barred from the cones for want of spares within reach", barred)
    for net, source, instance, pin in redriven:
        if source[0] != "gate":
            fail(f"base net {net} would take {format_source(source)}, which no spare drives")
    drives += redriven
    section("base nets that take a new function", [f"{net} from {instance}/{pin} to {format_source(source)}"
                                                   for net, source, instance, pin in redriven])
    section("gates onto spares", [f"{gate['id']} {gate['function']} for {gate['instance']}" for gate in patch.gates])
    section("pins moved", [f"{instance}/{pin} to {format_source(source)[:200]}" for (instance, pin), source in moves])

    # the edited base must give every end point that the edits reach the new
    # netlist's function
    check = Graph(patched_netlist(base, drives, patch.gates, moves, spares), cells, nodes,
                  arguments.named_ties, holds)
    check_points = check.endpoints()
    reached = {point for point in compared if check.sig(check_points[point]) != base.sig(base_points[point])}
    reached |= {point for point in new_points if point[0] in added and point in check_points}
    misses = differing(check, check_points, sorted(reached | set(changed)))
    print(f"end points reached by the edits {len(reached | set(changed))}", file=report)
    section("end points that differ after the edits", [f"{point[0]}/{point[1]}" for point in misses])
    print(f"solver calls {solver.calls}", file=report)
    report.close()
    if misses:
        fail(f"{len(misses)} end points differ after the edits; see {arguments.report}")

    with open(arguments.plan, "w") as plan:
        for gate in patch.gates:
            fields = ["gate", gate["id"], gate["function"], gate["output"], gate["instance"]]
            fields += [f"{pin}={format_source(source)}" for pin, source in sorted(gate["inputs"].items())]
            print("\t".join(fields), file=plan)
        for identifier, (name, distance) in chosen.items():
            print("\t".join(["spare", identifier, name, f"{distance:.2f}"]), file=plan)
        for net, source, _, _ in drives:
            print("\t".join(["drive", net, format_source(source)]), file=plan)
        for (instance, pin), source in moves:
            print("\t".join(["move", instance, pin, format_source(source)]), file=plan)
    print(f"eco_patch: {len(changed)} end points changed, {len(drives) - len(redriven)} ties swapped, "
          f"{len(redriven)} base nets driven anew, "
          f"{len(patch.gates)} gates onto spares, {len(moves)} pins moved, {solver.calls} solver calls")


if __name__ == "__main__":
    main()
