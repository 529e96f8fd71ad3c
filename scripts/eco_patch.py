#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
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


def evaluate_table(table, words):
    if not words:
        return MASK if table & 1 else 0
    half = 1 << (len(words) - 1)
    low = table & ((1 << half) - 1)
    high = table >> half
    if low == high:
        return evaluate_table(low, words[:-1])
    last = words[-1]
    return (last & evaluate_table(high, words[:-1])) | (~last & MASK & evaluate_table(low, words[:-1]))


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


# the change

class Patch:
    def __init__(self, new, base, spares, solver):
        self.new = new
        self.base = base
        self.spares = spares
        self.solver = solver
        self.gates = []
        self.built = {}
        self.index = {}
        self.by_word = {}
        self.clock_nets = set()
        for net in base.all_nets():
            literal = base.sig(net)
            self.index.setdefault(literal, []).append(net)
            word = base.nodes.word(literal & ~1)
            self.by_word.setdefault(word, set()).add(literal & ~1)
        for name, (master, connections) in base.netlist.instances.items():
            cell = base.cells.get(master)
            if cell is not None and not cell.combinational() and "CLK" in connections:
                self.clock_nets.add(connections["CLK"])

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
                return sorted(self.index[same ^ 1]), 1
        return None, None

    def source_of(self, net):
        literal = self.new.sig(net)
        if literal in self.built:
            return self.built[literal]
        value = self.new.nodes.constant_value(literal)
        if value is not None:
            result = ("tie", value)
        else:
            nets, inverted = self.base_nets(literal)
            if nets is None:
                result = self.build(net)
            elif not inverted:
                result = ("net", nets)
            else:
                result = self.add_gate("inv", None, {"A": ("net", nets)})
        self.built[literal] = result
        return result

    def add_gate(self, function, instance, inputs):
        if function not in self.spares:
            fail(f"no spare of function {function} for {instance or 'an inverter'}")
        gate = {"id": f"g{len(self.gates)}", "function": function, "instance": instance or "-",
                "inputs": inputs, "output": self.spares[function][1]}
        self.gates.append(gate)
        return ("gate", gate["id"])

    def build(self, net):
        net = self.new.canonical(net)
        source = self.new.source(net)
        if source is None or source[0] != "pin":
            fail(f"net {net} of the new netlist has no counterpart in the base and no cell to build it from")
        instance, pin = source[1], source[2]
        cell = self.new.cell(instance)
        connections = self.new.connections(instance)
        literal = self.new.sig(net)
        if cell.combinational():
            function, mapping, inverted = self.map_gate(cell, pin)
            if function is None:
                fail(f"no spare can take {instance} ({cell.name}, {pin} = {cell.functions[pin]})")
            gate = self.add_gate(function, instance, {})
            if inverted:
                self.built[literal ^ 1] = gate
                result = self.add_gate("inv", instance, {"A": gate})
            else:
                result = gate
            self.built[literal] = result
            record = self.gates[int(gate[1][1:])]
            for spare_pin, new_pin in mapping.items():
                record["inputs"][spare_pin] = self.source_of(connections[new_pin])
            return result
        if cell.sequential and "dff" in self.spares and family(self.spares["dff"][0]) == family(cell.name):
            gate = self.add_gate("dff", instance, {})
            record = self.gates[int(gate[1][1:])]
            record["output"] = pin
            self.built[literal] = gate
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
            return gate
        fail(f"no spare can take {instance} ({cell.name})")

    def map_gate(self, cell, pin):
        # a spare function equal to the cell's, or to its inverse
        inputs, table = truth_table(cell, pin)
        full = (1 << (1 << len(inputs))) - 1
        for inverted in (0, 1):
            target = table ^ full if inverted else table
            for function, (master, output) in self.spares.items():
                spare = self.new.cells[master]
                if not spare.combinational():
                    continue
                spare_inputs, spare_table = truth_table(spare, output)
                if len(spare_inputs) != len(inputs):
                    continue
                for order in permutations(len(inputs)):
                    permuted = 0
                    for assignment in range(1 << len(inputs)):
                        moved = 0
                        for bit, position in enumerate(order):
                            moved |= ((assignment >> bit) & 1) << position
                        if (target >> assignment) & 1:
                            permuted |= 1 << moved
                    if permuted == spare_table:
                        mapping = {spare_inputs[position]: inputs[bit] for bit, position in enumerate(order)}
                        return function, mapping, inverted
        return None, None, None


def family(master):
    return re.sub(r"x\d+[a-z0-9]*_.*$", "", master)


def permutations(count):
    if count == 0:
        yield []
        return
    for rest in permutations(count - 1):
        for position in range(count):
            yield rest[:position] + [count - 1] + rest[position:]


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
        return tie(source[1])

    for net, source, old_instance, old_pin in drives:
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
    moves = []
    for point in remaining:
        if point[0] == "port":
            fail(f"output port {point[1]} would need a new driver")
        moves.append((point, patch.source_of(new_points[point])))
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
        for net, source, _, _ in drives:
            print("\t".join(["drive", net, format_source(source)]), file=plan)
        for (instance, pin), source in moves:
            print("\t".join(["move", instance, pin, format_source(source)]), file=plan)
    print(f"eco_patch: {len(changed)} end points changed, {len(drives)} ties swapped, "
          f"{len(patch.gates)} gates onto spares, {len(moves)} pins moved, {solver.calls} solver calls")


if __name__ == "__main__":
    main()
