#!/usr/bin/env python3
import argparse
import sys


def fail(message):
    print(f"check_scan: {message}")
    sys.exit(1)


def read_trace(path, level):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    trace = {"chains": {}, "partition_chains": {}, "misses": None, "text": [], "free_spare_flops": None,
             "unchained": {}, "untestable": {}}
    for line in lines:
        fields = line.split("\t")
        try:
            if fields[0] == "level" and fields[1] != level:
                fail(f"{path} is a trace of {fields[1]}, not {level}")
            elif fields[0] == "chain":
                trace["chains"][int(fields[1])] = {"in": fields[2], "out": fields[3], "length": int(fields[4]),
                                                   "first": fields[5], "last": fields[6]}
            elif fields[0] == "partition_chain":
                trace["partition_chains"][int(fields[1])] = {"instance": fields[2], "index": int(fields[3]),
                                                             "in": fields[4], "out": fields[5], "ok": fields[6] == "1"}
            elif fields[0] == "miss":
                trace["text"].append(fields[1])
            elif fields[0] == "misses":
                trace["misses"] = int(fields[1])
            elif fields[0] == "free_spare_flops":
                trace["free_spare_flops"] = int(fields[1])
            elif fields[0] == "unchained":
                trace["unchained"][fields[1]] = fields[2]
            elif fields[0] == "untestable":
                if fields[2] not in ("unobserved", "uncontrolled"):
                    raise ValueError
                trace["untestable"][fields[1]] = fields[2]
        except (IndexError, ValueError):
            fail(f"cannot parse '{line}' in {path}")
    if trace["misses"] is None or trace["free_spare_flops"] is None:
        fail(f"{path} is incomplete")
    return trace


# what each spare of an ECO stands for, from its table
def read_spares(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    header = None
    spares = {}
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        fields = line.split("\t")
        if header is None:
            header = fields
            if not {"instance", "state", "stands_for"} <= set(header):
                fail(f"{path} has no instance, state and stands_for columns")
            continue
        if len(fields) != len(header):
            fail(f"{path}:{number}: {len(fields)} fields, not {len(header)}")
        row = dict(zip(header, fields))
        spares[row["instance"]] = row
    if header is None:
        fail(f"{path} is empty")
    return spares


parser = argparse.ArgumentParser()
parser.add_argument("--partition", required=True, help="LEVEL=TRACE")
parser.add_argument("--top", required=True, help="LEVEL=TRACE")
parser.add_argument("--partition-chains", type=int, default=12)
parser.add_argument("--top-chains", type=int, default=16)
parser.add_argument("--total", type=int, default=64)
parser.add_argument("--spread", type=float, default=0.02)
parser.add_argument("--map", required=True)
parser.add_argument("--spares", action="append", default=[], help="LEVEL=TABLE of an ECO's spares")
arguments = parser.parse_args()

partition_level, partition_path = arguments.partition.split("=", 1)
top_level, top_path = arguments.top.split("=", 1)
partition = read_trace(partition_path, partition_level)
top = read_trace(top_path, top_level)
misses = [f"{partition_level}: {text}" for text in partition["text"]] + [f"{top_level}: {text}" for text in top["text"]]

# counts
if len(partition["chains"]) != arguments.partition_chains:
    misses.append(f"{len(partition['chains'])} chains in {partition_level}, not {arguments.partition_chains}")
if len(top["chains"]) != arguments.top_chains:
    misses.append(f"{len(top['chains'])} chains of {top_level}'s own, not {arguments.top_chains}")
instances = sorted({entry["instance"] for entry in top["partition_chains"].values()})
numbers = sorted(list(top["chains"]) + list(top["partition_chains"]))
if numbers != list(range(arguments.total)):
    misses.append(f"chains {numbers[:3]}..{numbers[-3:]} at {top_level}, not 0 to {arguments.total - 1}")
for chain, entry in top["partition_chains"].items():
    if not entry["ok"]:
        misses.append(f"chain {chain} is not joined to {entry['instance']}/scan_*[{entry['index']}]")
    if entry["index"] not in partition["chains"]:
        misses.append(f"chain {chain} uses {entry['instance']} chain {entry['index']}, which {partition_level} lacks")

# lengths
partition_lengths = [entry["length"] for entry in partition["chains"].values()]
top_lengths = [entry["length"] for entry in top["chains"].values()]
if not partition_lengths or not top_lengths or min(partition_lengths + top_lengths) == 0:
    fail("an empty chain or level")
spread = (max(partition_lengths) - min(partition_lengths)) / max(partition_lengths)
if spread > arguments.spread:
    misses.append(f"{partition_level} chains of {min(partition_lengths)} to {max(partition_lengths)} flops differ by {100 * spread:.2f}%")
if max(top_lengths) > min(partition_lengths):
    misses.append(f"top chain of {max(top_lengths)} flops is longer than the shortest partition chain of {min(partition_lengths)}")
print(f"FIGURE scan_chains {len(numbers)}")
print(f"FIGURE scan_partition_spread_pct {100 * spread:.2f}")
print(f"FIGURE scan_longest_top {max(top_lengths)}")
print(f"FIGURE scan_shortest_partition {min(partition_lengths)}")

# registers in no chain, which only an ECO's spare flops may be, and the
# faults that full-scan ATPG cannot test because of them
tables = {}
for entry in arguments.spares:
    level, _, path = entry.partition("=")
    if level not in (partition_level, top_level) or not path:
        fail(f"cannot read --spares {entry}")
    tables[level] = read_spares(path)
for level, trace in ((partition_level, partition), (top_level, top)):
    registers = trace["unchained"]
    untestable = trace["untestable"]
    print(f"FIGURE scan_unchained_registers_{level} {len(registers)}")
    print(f"FIGURE scan_untestable_faults_{level} {2 * len(untestable)}")
    described = []
    for name, master in sorted(registers.items()):
        row = tables.get(level, {}).get(name)
        if row is None or row["state"] != "used":
            misses.append(f"{level}: {name} drives a load and is in no chain, but no ECO table lists it as used")
            described.append(f"{name} ({master})")
        else:
            described.append(f"{name} ({master}) for {row['stands_for']}")
    print(f"check_scan {level}: {len(registers)} register{'' if len(registers) == 1 else 's'} in no chain"
          + (f": {', '.join(described)}" if described else "")
          + f"; {trace['free_spare_flops']} free spare flops")
    if untestable:
        groups = []
        for reason in ("unobserved", "uncontrolled"):
            pins = sorted(pin for pin, kind in untestable.items() if kind == reason)
            if pins:
                groups.append(f"{reason} {', '.join(pins)}")
        print(f"check_scan {level}: {2 * len(untestable)} stuck-at faults untestable by full-scan ATPG, "
              f"0 and 1 on {len(untestable)} pins: {'; '.join(groups)}")

# chain map
with open(arguments.map, "w") as stream:
    stream.write("chain\tlevel\tinstance\tscan_in\tscan_out\tinner_ports\tlength\tfirst\tlast\n")
    for chain in numbers:
        if chain in top["chains"]:
            entry = top["chains"][chain]
            row = [chain, top_level, "", entry["in"], entry["out"], "", entry["length"], entry["first"], entry["last"]]
        else:
            outer = top["partition_chains"][chain]
            entry = partition["chains"].get(outer["index"], {"in": "", "out": "", "length": 0, "first": "", "last": ""})
            instance = outer["instance"]
            row = [chain, partition_level, instance, outer["in"], outer["out"], f"{entry['in']} {entry['out']}",
                   entry["length"], f"{instance}/{entry['first']}", f"{instance}/{entry['last']}"]
        stream.write("\t".join(str(value) for value in row) + "\n")

if misses:
    print(f"check_scan: FAIL, {len(misses)} misses")
    for text in misses[:20]:
        print(f"  {text}")
    sys.exit(1)
print(f"check_scan: pass, {len(numbers)} chains, {len(instances)} partitions of {arguments.partition_chains} chains "
      f"({min(partition_lengths)} to {max(partition_lengths)} flops), {len(top_lengths)} top chains of at most {max(top_lengths)}")
