#!/usr/bin/env python3
import argparse
import json
import re
import sys

QUIET = re.compile(r"^idle window: quiet from cycle (\d+) to (\d+), (\d+) cycles, ([\d.]+) ns to ([\d.]+) ns, "
                   r"(\d+) pclk and (\d+) tck rising edges$")
UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


class Failure(Exception):
    pass


def read_lines(path):
    try:
        return open(path).read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")


def read_window(log):
    lines = read_lines(log)
    faults = [line for line in lines if line.startswith("idle window: FAULT")]
    if faults:
        raise Failure(f"{log}: {faults[0]}")
    if "BENCH PASS" not in lines:
        raise Failure(f"{log} has no BENCH PASS, so the run failed or stopped early")
    found = [QUIET.match(line) for line in lines if QUIET.match(line)]
    if len(found) != 1:
        raise Failure(f"{log} has {len(found)} lines that name a quiet window, not one")
    return found[0]


# the dump ends at $dumpoff, whose unknown values would count as transitions
def cut(log, dump, out):
    window = read_window(log)
    step = None
    begin = last = None
    written = 0
    try:
        source = open(dump)
        target = open(out, "w")
    except OSError as error:
        raise Failure(f"cannot open {error.filename}: {error.strerror}")
    with source, target:
        header = True
        for line in source:
            if header:
                if line.startswith("$timescale"):
                    words = line.replace("$timescale", "").replace("$end", "").split()
                    if len(words) == 1:
                        match = re.match(r"(\d+)\s*(\w+)$", words[0])
                        words = match.groups() if match else words
                    if len(words) != 2 or words[1] not in UNITS:
                        raise Failure(f"{dump}: timescale not understood: {line.strip()}")
                    step = int(words[0]) * UNITS[words[1]]
                if line.startswith("$enddefinitions"):
                    header = False
            elif line.startswith("$dumpoff"):
                break
            elif line.startswith("#"):
                last = int(line[1:])
                begin = last if begin is None else begin
            target.write(line)
            written += 1
    if step is None or begin is None:
        raise Failure(f"{dump} has no timescale or no value change")
    start_ns, end_ns = float(window.group(4)), float(window.group(5))
    expected = (round(start_ns * 1e-9 / step), round(end_ns * 1e-9 / step))
    if (begin, last) != expected:
        raise Failure(f"{dump} runs from {begin} to {last} in steps of {step:g} s, "
                      f"and the window from {expected[0]} to {expected[1]}")
    print(f"power-idle: window of cycles {window.group(1)} to {window.group(2)} ({window.group(3)} cycles, "
          f"{start_ns:.4f} to {end_ns:.4f} ns), {written} dump lines kept")


def read_session(path):
    values = {}
    for line in read_lines(path):
        words = line.split()
        if len(words) != 2:
            raise Failure(f"{path}: line not understood: {line}")
        values[words[0]] = words[1]
    for name in ("cells", "pins", "pins_without_activity", "cells_total_mw", "cells_internal_mw",
                 "cells_switching_mw", "cells_leakage_mw"):
        if name not in values:
            raise Failure(f"{path} has no {name}")
    if int(values["pins_without_activity"]) != 0 or int(values["cells"]) == 0:
        raise Failure(f"{path}: {values['pins_without_activity']} pins without activity in {values['cells']} cells")
    return {name: float(value) if name.endswith("_mw") else value for name, value in values.items()}


def workload_cells(path):
    try:
        figures = json.load(open(path))["figures"]
        return float(figures["power_mw"]) - float(figures["macro_power_mw"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Failure(f"no power_mw and macro_power_mw in {path}: {error!r}")


def copies(path, partition):
    count = 0
    for line in read_lines(path)[1:]:
        fields = line.split("\t")
        count += len(fields) > 1 and fields[1] == partition
    if count == 0:
        raise Failure(f"{path} holds no instance of {partition}")
    return count


def report(arguments):
    window = read_window(arguments.log)
    if len(arguments.partition) != len(arguments.scope):
        raise Failure(f"{len(arguments.partition)} partition reports for {len(arguments.scope)} scopes")
    parts = [read_session(path) for path in arguments.partition]
    top = read_session(arguments.top)
    count = copies(arguments.top + ".instances.tsv", arguments.partition_cell)
    if count != len(parts):
        raise Failure(f"the top holds {count} instances of {arguments.partition_cell}, "
                      f"and {len(parts)} were measured")
    part_work = workload_cells(arguments.partition_run + "/report.json")
    top_work = workload_cells(arguments.top_run + "/report.json")
    idle = sum(part["cells_total_mw"] for part in parts) + top["cells_total_mw"]
    work = count * part_work + top_work
    ratio = 100 * idle / work
    buses = [line for line in read_lines(arguments.log) if line.startswith("bus ")]

    lines = [
        f"run: test {arguments.test}, seed {arguments.seed}, final netlists of both levels, {arguments.log}",
        f"window: cycles {window.group(1)} to {window.group(2)} ({window.group(3)} cycles), "
        f"{window.group(4)} to {window.group(5)} ns, {window.group(6)} pclk and {window.group(7)} tck rising edges",
        "",
        f"{'':44}{'idle mW':>10}{'workload mW':>13}{'idle %':>8}",
    ]
    rows = [(f"partition {scope}", part, part_work) for scope, part in zip(arguments.scope, parts)]
    rows.append(("top's own logic", top, top_work))
    for label, session, figure in rows:
        lines.append(f"{label:44}{session['cells_total_mw']:10.3f}{figure:13.3f}"
                     f"{100 * session['cells_total_mw'] / figure:8.1f}")
    lines.append(f"{f'{count} partitions + top':44}{idle:10.3f}{work:13.3f}{ratio:8.1f}")
    lines.append("")
    for label, session, _ in rows:
        lines.append(f"{label}: {session['cells']} cells, {session['pins']} pins all annotated from the dump; "
                     f"internal {session['cells_internal_mw']:.3f}, switching {session['cells_switching_mw']:.3f}, "
                     f"leakage {session['cells_leakage_mw']:.3f} mW")
    lines += [""] + buses
    verdict = "PASS" if ratio <= arguments.limit else "FAIL"
    lines.append("")
    lines.append(f"power-idle: {verdict}, idle cells' power {idle:.2f} mW is {ratio:.1f}% of the workload's "
                 f"{work:.2f} mW (limit {arguments.limit:g}%)")
    text = "\n".join(lines) + "\n"
    open(arguments.output, "w").write(text)
    sys.stdout.write(text)
    return 0 if verdict == "PASS" else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    window = commands.add_parser("window", help="check the run's idle window and cut the dump at its end")
    window.add_argument("log")
    window.add_argument("dump")
    window.add_argument("out")
    summary = commands.add_parser("report", help="idle power of both levels against the workload's")
    summary.add_argument("--log", required=True)
    summary.add_argument("--partition", required=True, action="append",
                         help="a partition instance's power session report, once for each instance")
    summary.add_argument("--top", required=True, help="the top's power session report")
    summary.add_argument("--partition-run", required=True)
    summary.add_argument("--top-run", required=True)
    summary.add_argument("--partition-cell", default="tyr_part")
    summary.add_argument("--scope", required=True, action="append", help="each instance's scope, in order")
    summary.add_argument("--test", required=True)
    summary.add_argument("--seed", required=True)
    summary.add_argument("--limit", type=float, required=True, help="percent of the workload's cells' power")
    summary.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()
    if arguments.command == "window":
        cut(arguments.log, arguments.dump, arguments.out)
        return 0
    return report(arguments)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"power-idle: FAIL: {failure}")
        sys.exit(1)
