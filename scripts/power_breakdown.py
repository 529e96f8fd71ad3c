#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from collections import Counter, defaultdict

FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
TOLERANCE = 0.001

# units by instance name, first match wins
COLLARS = (r"\.u_(\w+_)?collar\.", "BIST collars")
SCAN = (r"^(scan_lockup_|scan_out_buffer_|scan_enable_)", "scan")
UNITS = {
    "partition": [
        COLLARS,
        (r"^g_chain\[\d+\]\.g_buffer\[\d+\]\.g_bank\[\d+\]\.u_grid\.", "grid macro wrappers"),
        (r"^g_lane\[\d+\]\.", "lanes"),
        (r"^u_control\.", "lane control"),
        (r"^u_coef\.", "coefficient store"),
        (r"^u_writer\.", "grid writer"),
        (r"^u_state\.", "grid state"),
        (r"^g_chain\[\d+\]\.u_reader\.", "grid readers"),
        (r"^u_bist\.", "BIST engine"),
        (r"^(bc_word\[\d+\]|bc_valid|bist_mode_stage|bist_start_stage)\$", "input and stage registers"),
        SCAN,
    ],
    "top": [
        COLLARS,
        (r"^u_keystream\.u_(even|odd)\.", "AES engines"),
        (r"^u_key_expand\.", "key expansion"),
        (r"^u_keystream\.", "keystream"),
        (r"^u_builder\.", "builder"),
        (r"^u_sequencer\.", "sequencer"),
        (r"^u_apb\.", "APB"),
        (r"^u_core_regs\.", "core registers"),
        (r"^u_tap\.", "TAP"),
        (r"^u_bist_ctrl\.", "BIST controller"),
        (r"^u_bist_engine\.", "BIST engine"),
        (r"^u_fanout\.", "fan-out registers"),
        (r"^u_(core|apb|tap)_reset(_\w+)?\.", "reset synchronizers"),
        SCAN,
    ],
}
TRUNK = re.compile(r"^clk_(trunk|tap|delay|head)_")
TREE_NAME = re.compile(r"^(clkbuf_|clk_|clkload)")
SPARE = re.compile(r"^spare_")
ENABLE = re.compile(r"\$_S?DFFC?E_")
HELD = 0.01
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP", "CORE ENDCAP")


class Failure(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Failure(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise Failure(f"{where}: '{text}' is not finite")
    return value


def read_figures(path):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        raise Failure(f"cannot read {path}: {error}")
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise Failure(f"{path} has no figure {', '.join(missing)}")
    return report.get("top", "?"), {name: float(figures[name]) for name in FIGURES}


def read_instances(path):
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    rows = {}
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    if lines and lines[-1] == "":
        lines.pop()
    else:
        raise Failure(f"{path} does not end with a newline, so it may be cut short")
    if not lines or lines[0].split("\t") != header:
        raise Failure(f"{path}:1: header is not {' '.join(header)}")
    for number_of_line, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        where = f"{path}:{number_of_line}"
        if len(fields) != 6:
            raise Failure(f"{where}: {len(fields)} fields, not 6")
        name, cell = fields[0], fields[1]
        if not name or not cell:
            raise Failure(f"{where}: empty instance or cell")
        if name in rows:
            raise Failure(f"{where}: {name} listed twice")
        values = [number(text, where) for text in fields[2:]]
        if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
            raise Failure(f"{where}: total {values[3]} is not the sum of its parts")
        rows[name] = (cell, values)
    return rows


ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ACTIVITY_TAIL = [
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] "
    "sta::set_power_input_port_activity] {",
    "    foreach object $objects {",
    "        set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "    }",
    "}",
]


def tcl_unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


def read_activity(path):
    activity = {}
    tail = []
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    if lines and lines[-1] == "":
        lines.pop()
    for number_of_line, line in enumerate(lines, 1):
        where = f"{path}:{number_of_line}"
        match = ACTIVITY_LINE.match(line)
        if match and not tail:
            activity[tcl_unescape(match.group(1))] = (number(match.group(2), where), number(match.group(3), where))
        elif len(tail) < len(ACTIVITY_TAIL) and line == ACTIVITY_TAIL[len(tail)]:
            tail.append(line)
        else:
            raise Failure(f"{where}: line not understood: {line[:80]}")
    if len(tail) != len(ACTIVITY_TAIL):
        raise Failure(f"{path} does not end with the block that applies the activities, so it may be cut short")
    if "clk" not in activity or activity["clk"][0] <= 0:
        raise Failure(f"{path} gives no activity for clk")
    return activity


def read_lef(paths):
    masters = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise Failure(f"cannot read {path}: {error}")
        master = pin = None
        for line in text.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                master = masters[words[1]] = {"class": "", "pins": {}}
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master["class"] = " ".join(words[1:])
            elif words[0] == "PIN" and len(words) > 1:
                pin = master["pins"][words[1].split("[")[0]] = {"direction": "", "use": "SIGNAL"}
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] != "PORT":
                    pin = None
                elif pin is None and words[1] not in ("OBS", "PORT"):
                    master = None
    return masters


TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|([()\[\]{}:;,.=])",
                   re.S)


def tokens(text, path):
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise Failure(f"{path}:{line}: netlist text not understood: {text[position:position + 40]!r}")
        position = match.end()
        if match.group(1):
            found.append(("name", match.group(1)[1:]))
        elif match.group(2):
            found.append(("name", match.group(2)))
        elif match.group(3):
            found.append(("number", match.group(3)))
        elif match.group(4):
            found.append(("mark", match.group(4)))
    return found


class Netlist:
    def __init__(self, path):
        try:
            text = open(path).read()
        except OSError as error:
            raise Failure(f"cannot read {path}: {error}")
        self.path = path
        self.items = tokens(text, path)
        self.at = 0
        self.widths = {}
        self.ports = {}
        self.instances = {}
        self.aliases = []
        self.parse()

    def peek(self):
        return self.items[self.at] if self.at < len(self.items) else ("end", "")

    def take(self, kind=None, value=None):
        item = self.peek()
        if item[0] == "end" or (kind and item[0] != kind) or (value and item[1] != value):
            raise Failure(f"{self.path}: expected {value or kind} and found {item[1] or 'the end'} "
                          f"(token {self.at})")
        self.at += 1
        return item[1]

    def range(self):
        if self.peek() != ("mark", "["):
            return None
        self.take()
        high = int(self.take("number"))
        self.take("mark", ":")
        low = int(self.take("number"))
        self.take("mark", "]")
        return high, low

    def bits(self, name, span):
        if span is None:
            return [name]
        high, low = span
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self):
        item = self.peek()
        if item == ("mark", "{"):
            self.take()
            nets = []
            while True:
                nets += self.expression()
                if self.peek() == ("mark", ","):
                    self.take()
                    continue
                self.take("mark", "}")
                return nets
        if item[0] == "number":
            self.take()
            return [None]
        name = self.take("name")
        if self.peek() == ("mark", "["):
            self.take()
            high = int(self.take("number"))
            if self.peek() == ("mark", ":"):
                self.take()
                low = int(self.take("number"))
                self.take("mark", "]")
                return self.bits(name, (high, low))
            self.take("mark", "]")
            return [f"{name}[{high}]"]
        if name in self.widths:
            return self.bits(name, self.widths[name])
        return [name]

    def parse(self):
        self.take("name", "module")
        self.top = self.take("name")
        self.take("mark", "(")
        while self.peek() != ("mark", ")"):
            self.take()
        self.take("mark", ")")
        self.take("mark", ";")
        while True:
            word = self.take("name")
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                span = self.range()
                while True:
                    name = self.take("name")
                    self.widths[name] = span
                    if word != "wire":
                        for bit in self.bits(name, span):
                            self.ports[bit] = word
                    if self.peek() == ("mark", ","):
                        self.take()
                        continue
                    self.take("mark", ";")
                    break
            elif word == "assign":
                left = self.expression()
                self.take("mark", "=")
                right = self.expression()
                self.take("mark", ";")
                if len(left) != len(right):
                    raise Failure(f"{self.path}: assign of {len(right)} bits to {len(left)}")
                self.aliases += list(zip(left, right))
            else:
                name = self.take("name")
                pins = []
                self.take("mark", "(")
                while self.peek() != ("mark", ")"):
                    self.take("mark", ".")
                    pin = self.take("name")
                    self.take("mark", "(")
                    nets = [] if self.peek() == ("mark", ")") else self.expression()
                    self.take("mark", ")")
                    pins.append((pin, nets))
                    if self.peek() == ("mark", ","):
                        self.take()
                self.take("mark", ")")
                self.take("mark", ";")
                if name in self.instances:
                    raise Failure(f"{self.path}: instance {name} declared twice")
                self.instances[name] = (word, pins)
        if self.peek()[0] != "end":
            raise Failure(f"{self.path}: text after endmodule")


class Design:
    def __init__(self, netlist, masters, level):
        self.netlist = netlist
        self.masters = masters
        self.level = level
        parent = {}

        def root(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in netlist.aliases:
            if left is not None and right is not None:
                parent[root(left)] = root(right)
        self.drivers = defaultdict(list)
        self.sinks = defaultdict(list)
        self.outputs = defaultdict(list)
        self.inputs = defaultdict(list)
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.drivers[root(port)].append(("port", port))
            elif direction == "output":
                self.sinks[root(port)].append(("port", port))
        for name, (cell, pins) in netlist.instances.items():
            master = masters.get(cell)
            if master is None:
                raise Failure(f"{cell} of {name} is in none of the LEF files")
            for pin, nets in pins:
                info = master["pins"].get(pin)
                if info is None:
                    raise Failure(f"{cell} has no pin {pin} in its LEF (instance {name})")
                for net in nets:
                    if net is None:
                        continue
                    net = root(net)
                    if info["direction"] == "OUTPUT":
                        self.drivers[net].append((name, pin))
                        self.outputs[name].append(net)
                    else:
                        self.sinks[net].append((name, pin))
                        self.inputs[name].append((pin, net))
        self.cells = {name: cell for name, (cell, pins) in netlist.instances.items()}

    def is_macro(self, cell):
        return self.masters[cell]["class"].startswith("BLOCK")

    def clock_pins(self, name):
        cell = self.cells[name]
        master = self.masters[cell]
        if self.is_macro(cell):
            return [pin for pin, net in self.inputs[name] if pin == "clk"]
        return [pin for pin, net in self.inputs[name] if master["pins"][pin]["use"] == "CLOCK"]

    # cells on the way from a clock port to a clock pin: buffers, inverters
    # and gates, found backwards from every clock pin
    def clock_network(self):
        members = {}
        waiting = []
        for name in self.cells:
            for pin in self.clock_pins(name):
                waiting += [net for sink_pin, net in self.inputs[name] if sink_pin == pin]
        seen = set()
        while waiting:
            net = waiting.pop()
            if net in seen:
                continue
            seen.add(net)
            for driver, pin in self.drivers[net]:
                if driver == "port":
                    continue
                cell = self.cells[driver]
                if re.match(r"(BUF|INV|CKINV|HB)", cell):
                    members[driver] = "buffer"
                    waiting += [n for p, n in self.inputs[driver]]
                elif cell.startswith("ICG") and pin == "GCLK":
                    members[driver] = "gate"
                    waiting += [n for p, n in self.inputs[driver] if p == "CLK"]
        self.clock_nets = seen
        return members

    def clock_root(self, name, members):
        net = next(n for p, n in self.inputs[name] if members[name] == "buffer" or p == "CLK")
        for _ in range(1000):
            drivers = self.drivers[net]
            if not drivers:
                return "?"
            driver, pin = drivers[0]
            if driver == "port":
                return pin
            if driver not in members:
                return "?"
            net = next(n for p, n in self.inputs[driver] if members[driver] == "buffer" or p == "CLK")
        return "?"


def unit_of(name, rules):
    for pattern, group in rules:
        if re.search(pattern, name):
            return group
    return None


def classify(design, rows, masters, level, partition_cell):
    rules = UNITS[level]
    groups = {}
    how = {}
    anomalies = []
    members = design.clock_network()

    for name, (cell, values) in rows.items():
        master = masters.get(cell)
        if master is None:
            raise Failure(f"{cell} of {name} is in none of the LEF files")
        signals = [pin for pin, info in master["pins"].items() if info["use"] not in ("POWER", "GROUND")]
        if master["class"].startswith(PHYSICAL_CLASSES) or not signals:
            groups[name], how[name] = "fill, tap and end cells", "cell"
        elif name not in design.cells:
            raise Failure(f"{name} ({cell}) is in the power table and not in the netlist")
        elif master["class"].startswith("BLOCK"):
            groups[name], how[name] = "macros", "cell"
    for name in design.cells:
        if name not in rows:
            raise Failure(f"{name} is in the netlist and not in the power table")

    for name in design.cells:
        if name in groups:
            continue
        unit = unit_of(name, rules)
        if name in members:
            if unit:
                groups[name], how[name] = unit, "name"
            else:
                root = design.clock_root(name, members)
                if level == "top" and TRUNK.match(name):
                    groups[name] = "clock trunk"
                else:
                    groups[name] = f"clock tree ({root})" if level == "top" else "clock tree"
                how[name] = "net"
                if not TREE_NAME.match(name):
                    anomalies.append(f"{name} ({design.cells[name]}) sits on a clock net without a tree name")
            continue
        if TREE_NAME.match(name):
            anomalies.append(f"{name} ({design.cells[name]}) has a tree name and drives no clock pin")
        if unit:
            groups[name], how[name] = unit, "name"
        elif SPARE.match(name) and not used_spare(design, name):
            groups[name], how[name] = "spares", "name"

    # every other cell goes with the pins that it drives
    sys.setrecursionlimit(max(10000, 4 * len(design.cells)))
    visiting = set()

    def macro_sink(name, pin):
        cell = design.cells[name]
        if cell == partition_cell:
            return "fan-out: bc_data wires" if pin == "bc_data" else "wires to the partitions"
        return "BIST collars"

    def forward(name):
        if name in groups:
            return groups[name]
        if name in visiting:
            return None
        visiting.add(name)
        votes = Counter()
        ports = 0
        for net in design.outputs[name]:
            for sink, pin in design.sinks[net]:
                if sink == "port":
                    ports += 1
                elif sink in groups and groups[sink] == "macros":
                    votes[macro_sink(sink, pin)] += 1
                else:
                    group = forward(sink)
                    if group:
                        votes[group] += 1
        visiting.discard(name)
        if votes:
            group = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
            kind = "fan-out"
        elif ports:
            group, kind = "port buffers", "fan-out"
        else:
            drivers = Counter()
            for pin, net in design.inputs[name]:
                for driver, driver_pin in design.drivers[net]:
                    if driver != "port" and groups.get(driver) not in (None, "macros"):
                        drivers[groups[driver]] += 1
            if not drivers:
                return None
            group = sorted(drivers.items(), key=lambda item: (-item[1], item[0]))[0][0]
            kind = "driver"
        groups[name], how[name] = group, kind
        return group

    for name in sorted(design.cells):
        if name not in groups and forward(name) is None:
            groups[name], how[name] = "unattributed", "none"
    for name in rows:
        assert name in groups
    return groups, how, members, anomalies


def used_spare(design, name):
    for net in design.outputs[name]:
        for sink, pin in design.sinks[net]:
            if sink == "port" or not SPARE.match(sink):
                return True
    return False


def table(headers, rows, title=None):
    text = []
    if title:
        text += [title, "~" * len(title), ""]
    widths = [max(len(str(row[i])) for row in [headers] + rows) for i in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
    text += [rule, line(headers), rule] + [line(row) for row in rows] + [rule, ""]
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="a sign-off run's folder: report.json, power/, activity/, layout/")
    parser.add_argument("--level", choices=["partition", "top"], required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--instances", help="another power table of the same layout, such as the idle window's")
    parser.add_argument("--total-mw", type=float, help="the cells' power that --instances must sum to")
    parser.add_argument("--partition-cell", default="tyr_part")
    parser.add_argument("--title", default="")
    parser.add_argument("-o", "--output")
    arguments = parser.parse_args()
    if bool(arguments.instances) != (arguments.total_mw is not None):
        raise Failure("--instances and --total-mw go together")

    run = arguments.run.rstrip("/")
    top, figures = read_figures(f"{run}/report.json")
    rows = read_instances(arguments.instances or f"{run}/power/instances.tsv")
    activity = None if arguments.instances else read_activity(f"{run}/activity/activity.tcl")
    masters = read_lef(arguments.lef)
    netlist = Netlist(arguments.netlist or f"{run}/layout/final.v")
    design = Design(netlist, masters, arguments.level)
    groups, how, members, anomalies = classify(design, rows, masters, arguments.level, arguments.partition_cell)

    totals = defaultdict(lambda: [0, 0, 0, 0.0, 0.0, 0.0, 0.0])
    connected_mw = defaultdict(float)
    for name, (cell, values) in rows.items():
        entry = totals[groups[name]]
        entry[0] += 1
        entry[1] += how[name] in ("name", "cell", "net")
        entry[2] += how[name] in ("fan-out", "driver")
        for index in range(4):
            entry[3 + index] += values[index] * 1e3
        if how[name] in ("fan-out", "driver"):
            connected_mw[groups[name]] += values[3] * 1e3

    cells_mw = sum(entry[6] for group, entry in totals.items() if group != "macros")
    everything_mw = sum(entry[6] for entry in totals.values())
    expected_cells = arguments.total_mw if arguments.instances else figures["power_mw"] - figures["macro_power_mw"]
    problems = []
    if abs(cells_mw - expected_cells) > TOLERANCE * expected_cells:
        problems.append(f"the groups' cells sum to {cells_mw:.4f} mW, against {expected_cells:.4f} mW "
                        f"({100 * (cells_mw / expected_cells - 1):+.3f}%)")
    if not arguments.instances:
        table_mw = sum(figures[name] for name in ("internal_power_mw", "switching_power_mw", "leakage_power_mw"))
        if abs(everything_mw - table_mw) > TOLERANCE * table_mw:
            problems.append(f"the power table sums to {everything_mw:.4f} mW, against {table_mw:.4f} mW "
                            f"of internal, switching and leakage power in report.json")
    if sum(entry[0] for entry in totals.values()) != len(rows):
        problems.append("an instance is counted in no group or in two")

    out = []
    title = arguments.title or f"{top}: power by unit"
    out += [title, "-" * len(title), ""]
    if not arguments.instances:
        out.append(table(["figure", "mW"], [[name, f"{figures[name]:.3f}"] for name in FIGURES], "Level figures"))
    order = sorted(totals.items(), key=lambda item: (item[0] in ("macros", "fill, tap and end cells"), -item[1][6]))
    unit_rows = []
    for group, entry in order:
        share = f"{100 * entry[6] / cells_mw:.1f}" if group != "macros" else ""
        unit_rows.append([group, entry[0], entry[1], entry[2]] + [f"{value:.3f}" for value in entry[3:]] +
                         [share, f"{connected_mw[group]:.3f}"])
    unit_rows.append(["all but macros", sum(e[0] for g, e in totals.items() if g != "macros"), "", "", "", "", "",
                      f"{cells_mw:.3f}", "100.0", f"{sum(connected_mw.values()):.3f}"])
    if not arguments.instances:
        unit_rows.append(["macros (report.json)", "", "", "", "", "", "", f"{figures['macro_power_mw']:.3f}", "", ""])
    out.append(table(["group", "cells", "by name", "by connection", "internal mW", "switching mW", "leakage mW",
                      "total mW", "% of cells", "by connection mW"], unit_rows, "Cells by unit"))

    estimates = []
    if activity:
        frequency = activity["clk"][0] / 2
        flops = defaultdict(lambda: [0, 0.0, 0.0, 0, 0.0, 0, 0.0])
        held_sinks = 0
        for name, cell in design.cells.items():
            if design.is_macro(cell) or not design.clock_pins(name) or cell.startswith("ICG"):
                continue
            entry = flops[groups[name]]
            entry[0] += 1
            entry[1] += rows[name][1][3] * 1e3
            toggles = 0.0
            for net in design.outputs[name]:
                pin = next(pin for pin, nets in design.netlist.instances[name][1] if net in nets)
                key = f"{name}.{pin}"
                if key not in activity:
                    raise Failure(f"no activity for the register output {key}")
                toggles = max(toggles, activity[key][0] / frequency)
            entry[2] += toggles
            if toggles < HELD:
                entry[3] += 1
                entry[4] += rows[name][1][0] * 1e3
                if ENABLE.search(name):
                    entry[5] += 1
                    entry[6] += rows[name][1][0] * 1e3
                    held_sinks += 1
        flop_rows = []
        for group, entry in sorted(flops.items(), key=lambda item: -item[1][1]):
            flop_rows.append([group, entry[0], f"{entry[1]:.3f}", f"{100 * entry[1] / totals[group][6]:.0f}",
                              f"{entry[2] / entry[0]:.4f}", entry[3], f"{entry[4]:.3f}", entry[5], f"{entry[6]:.3f}"])
        column = lambda index: sum(entry[index] for entry in flops.values())
        flop_rows.append(["all", column(0), f"{column(1):.3f}", "", f"{column(2) / max(1, column(0)):.4f}",
                          column(3), f"{column(4):.3f}", column(5), f"{column(6):.3f}"])
        out.append(table(["group", "registers", "power mW", "% of group", "mean output toggles a cycle",
                          f"under {HELD} a cycle", "their internal mW", "of these with an enable",
                          "their internal mW"], flop_rows, "Registers"))

        # clock buffers that drive clock pins of registers, gates or macros
        tree = [name for name in members if groups[name].startswith("clock tree")]
        sinks = 0
        leaf_sinks = 0
        leaf_mw = 0.0
        for name in design.cells:
            if name in members:
                continue
            sinks += len(design.clock_pins(name))
        for name in tree:
            fed = sum(1 for net in design.outputs[name] for sink, pin in design.sinks[net]
                      if sink != "port" and sink not in members and pin in design.clock_pins(sink))
            if fed:
                leaf_sinks += fed
                leaf_mw += rows[name][1][3] * 1e3
        tree_mw = sum(rows[name][1][3] * 1e3 for name in tree)
        held_mw = column(6)
        estimates.append(["clock gates on held registers with an enable", f"{held_mw:.3f}",
                          f"{held_sinks} registers under {HELD} toggles a cycle, their internal power"])
        estimates.append(["the leaf buffers that feed them", f"{leaf_mw * held_sinks / max(1, leaf_sinks):.3f}",
                          f"{leaf_mw:.3f} mW of leaf buffers over {leaf_sinks} clock pins"])
        estimates.append(["gating above the leaves", f"{(tree_mw - leaf_mw) * held_sinks / max(1, sinks):.3f}",
                          f"{tree_mw - leaf_mw:.3f} mW of upper tree over {sinks} clock pins"])

        merged = {}
        for name, kind in sorted(members.items()):
            if kind != "gate":
                continue
            for pin in ("ENA", "GCLK"):
                if f"{name}.{pin}" not in activity:
                    raise Failure(f"no activity for {name}.{pin}")
            entry = merged.setdefault(re.sub(r"\[\d+\]", "[*]", name), [0, 0.0, 0.0])
            entry[0] += 1
            entry[1] += activity[f"{name}.ENA"][1]
            entry[2] += activity[f"{name}.GCLK"][0] / 2 / frequency
        if merged:
            out.append(table(["clock gate", "count", "mean enable duty", "mean gated clock pulses a cycle"],
                             [[key, e[0], f"{e[1] / e[0]:.4f}", f"{e[2] / e[0]:.4f}"] for key, e in merged.items()],
                             "Clock gates of the RTL"))

    # registers stay LVT by the synthesis rules, so only logic counts towards a
    # change of threshold
    threshold = defaultdict(lambda: [0, 0.0, 0.0, 0, 0.0])
    for name, (cell, values) in rows.items():
        if groups[name] in ("macros", "fill, tap and end cells"):
            continue
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
        entry = threshold[{"SL": "SLVT", "L": "LVT", "R": "RVT"}[match.group(1)] if match else "other"]
        entry[0] += 1
        entry[1] += values[2] * 1e3
        entry[2] += values[3] * 1e3
        if name in design.cells and not design.clock_pins(name) and name not in members:
            entry[3] += 1
            entry[4] += values[2] * 1e3
    out.append(table(["threshold", "cells", "leakage mW", "total mW", "logic cells", "their leakage mW"],
                     [[vt, e[0], f"{e[1]:.4f}", f"{e[2]:.3f}", e[3], f"{e[4]:.4f}"]
                      for vt, e in sorted(threshold.items())], "Cells by threshold voltage"))
    if threshold["RVT"][3]:
        per_cell = threshold["RVT"][4] / threshold["RVT"][3]
        fast = [threshold[vt] for vt in ("LVT", "SLVT")]
        gain = sum(e[4] for e in fast) - sum(e[3] for e in fast) * per_cell
        estimates.append(["every LVT and SLVT logic cell as RVT", f"{gain:.3f}",
                          f"{sum(e[3] for e in fast)} cells at the RVT logic cells' mean leakage, "
                          f"{1e6 * per_cell:.2f} nW"])
    if estimates:
        out.append(table(["lever", "at most mW", "from"], estimates, "Upper bounds of the levers"))

    kinds = Counter(how[name] for name in rows)
    out.append("Attribution: " + ", ".join(f"{count} by {kind}" for kind, count in sorted(kinds.items())) + ".")
    if anomalies:
        out.append(f"Clock cells named against their place: {len(anomalies)}, first "
                   + "; ".join(anomalies[:5]) + ".")
    out.append("")
    text = "\n".join(out)
    if arguments.output:
        open(arguments.output, "w").write(text)
    else:
        sys.stdout.write(text)
    for problem in problems:
        print(f"power_breakdown: FAIL: {problem}")
    if problems:
        return 1
    print(f"power_breakdown {top}: PASS, {len(rows)} instances in {len(totals)} groups, "
          f"cells {cells_mw:.3f} mW against {expected_cells:.3f} mW")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"power_breakdown: FAIL: {failure}")
        sys.exit(1)
