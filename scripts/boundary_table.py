#!/usr/bin/env python3
import argparse
import sys

KINDS = ["broadcast", "credit", "configuration", "bist_control", "bist_status", "reset", "ifft", "scan_in", "scan_out"]


def fail(message):
    print(f"boundary_table: {message}")
    sys.exit(1)


def read_table(path):
    worst = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        fields = line.split("\t")
        if len(fields) != 7:
            fail(f"cannot parse '{line}' in {path}")
        mode, corner, check, kind, slack = fields[:5]
        if slack == "none":
            continue
        key = (kind, mode, corner, check)
        value = float(slack)
        if key not in worst or value < worst[key][0]:
            worst[key] = (value, fields[5], fields[6])
    return worst


parser = argparse.ArgumentParser()
parser.add_argument("--run", action="append", required=True, help="NAME=TABLE")
parser.add_argument("--modes", nargs="+", default=["func", "capture", "bist", "shift"])
arguments = parser.parse_args()

runs = []
for entry in arguments.run:
    name, _, path = entry.partition("=")
    if not path:
        fail(f"--run {entry} is not NAME=TABLE")
    runs.append((name, read_table(path)))

header = ["kind", "mode"] + [f"{name} {label}" for name, _ in runs for label in ("setup SS", "hold FF")]
print("| " + " | ".join(header) + " |")
print("|" + "---|" * len(header))
for kind in KINDS:
    for mode in arguments.modes:
        cells = []
        for name, worst in runs:
            for corner, check in (("slow", "max"), ("fast", "min")):
                entry = worst.get((kind, mode, corner, check))
                cells.append("-" if entry is None else f"{entry[0]:.1f}")
        if all(cell == "-" for cell in cells):
            continue
        print(f"| {kind} | {mode} | " + " | ".join(cells) + " |")
