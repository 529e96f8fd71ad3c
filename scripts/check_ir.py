#!/usr/bin/env python3
import argparse
import json
import sys


def fail(message):
    print(f"check_ir: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--level", action="append", required=True, help="NAME=REPORT=LIMIT, LIMIT in percent")
parser.add_argument("--total", type=float, required=True, help="percent at the workload's power")
arguments = parser.parse_args()

misses = []
total = 0.0
for entry in arguments.level:
    try:
        name, path, limit = entry.split("=")
        limit = float(limit)
    except ValueError:
        fail(f"cannot parse --level {entry}")
    try:
        report = json.load(open(path))
    except OSError:
        fail(f"no sign-off report at {path}: run the sign-off command on {name} first")
    except json.JSONDecodeError as error:
        fail(f"cannot parse {path}: {error}")
    drop = report.get("figures", {}).get("ir_drop_pct") if isinstance(report, dict) else None
    if isinstance(drop, bool) or not isinstance(drop, (int, float)):
        fail(f"{path} has no ir_drop_pct figure: the ir check of {name} did not run or did not finish")
    print(f"FIGURE ir_drop_pct_{name} {drop:.3f}")
    if drop > limit:
        misses.append(f"{name} drops {drop:.3f}% (limit {limit:g}%)")
    total += drop

# the levels' drops add along the path from the bumps to a partition's cells
print(f"FIGURE ir_drop_pct_total {total:.3f}")
if total > arguments.total:
    misses.append(f"the levels together drop {total:.3f}% (limit {arguments.total:g}%)")
if misses:
    print("check_ir: FAIL, " + "; ".join(misses))
    sys.exit(1)
print(f"check_ir: pass, {total:.3f}% across the levels (limit {arguments.total:g}%)")
