#!/usr/bin/env python3
import argparse
import json
import sys


def figures(path):
    try:
        report = json.load(open(path))
        power = report["figures"]["power_mw"]
        macro = report["figures"]["macro_power_mw"]
        span = report["figures"]["workload_ns"]
    except OSError as error:
        sys.exit(f"power_whole: FAIL: no sign-off report at {path}: {error.strerror}")
    except (ValueError, KeyError, TypeError) as error:
        sys.exit(f"power_whole: FAIL: no power_mw, macro_power_mw and workload_ns in {path}: {error!r}")
    status = report.get("checks", {}).get("power", {}).get("status") if isinstance(report.get("checks"), dict) else None
    if status != "pass":
        sys.exit(f"power_whole: FAIL: the power check in {path} reads {status!r}, not pass")
    return float(power), float(macro), float(span)


parser = argparse.ArgumentParser()
parser.add_argument("--partition", required=True, help="the partition's report.json")
parser.add_argument("--top", required=True, help="the top's report.json")
parser.add_argument("--copies", type=int, required=True)
arguments = parser.parse_args()

part_total, part_macro, part_span = figures(arguments.partition)
top_total, top_macro, top_span = figures(arguments.top)
part_cells = part_total - part_macro
top_cells = top_total - top_macro
print(f"FIGURE span_ns {top_span:.1f}")
print(f"FIGURE partition_power_mw {part_total:.2f}")
print(f"FIGURE partition_cells_mw {part_cells:.2f}")
print(f"FIGURE top_power_mw {top_total:.2f}")
print(f"FIGURE top_cells_mw {top_cells:.2f}")
print(f"FIGURE cells_mw {arguments.copies * part_cells + top_cells:.2f}")
if abs(part_span - top_span) > 1.0:
    sys.exit(f"power_whole: FAIL: the partition's span {part_span:.1f} ns is not the top's {top_span:.1f} ns")
print(f"power_whole: {arguments.copies} x {part_cells:.2f} + {top_cells:.2f} = "
      f"{arguments.copies * part_cells + top_cells:.2f} mW of cells over a span of {top_span:.1f} ns")
