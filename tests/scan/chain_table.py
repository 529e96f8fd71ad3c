import argparse
import re
import sys
from collections import defaultdict


def read_trace(path):
    chains = defaultdict(list)
    with open(path) as trace:
        for line in trace:
            fields = line.rstrip("\n").split("\t")
            chains[int(fields[0])].append(fields[1:])
    return chains


def read_report(path):
    values = {}
    with open(path) as report:
        for line in report:
            key, value = line.split()
            values[key] = int(value)
    return values


# A change is kept as the index of the clock edge just before it: even for a
# rising edge, odd for a falling one. The bench drives scan_in just after a
# rising edge and strobes scan_out 4 ns before the next one.
def shift_delay(elements):
    edge = 0
    for kind, edge_kind in elements:
        if kind == "flop":
            wanted = 0 if edge_kind == "rise" else 1
            edge += 1
            if edge % 2 != wanted:
                edge += 1
        elif kind == "lockup" and edge % 2 == 0:
            edge += 1
    return edge // 2


def summarize(rows, partition):
    elements = []
    flops = inverters = lockups = falling = 0
    problems = []
    end = None
    via = None
    for row in rows:
        kind = row[0]
        if kind == "flop":
            flops += 1
            falling += row[2] == "fall"
            elements.append(("flop", row[2]))
        elif kind == "invert":
            inverters += 1
        elif kind == "lockup":
            lockups += 1
            elements.append(("lockup", None))
        elif kind == "block":
            via = (row[1], int(row[2]))
            if partition is None:
                problems.append(f"passes {row[1]} with no partition trace")
                continue
            inner = summarize(partition[int(row[2])], None)
            flops += inner["flops"]
            inverters += inner["inverters"]
            lockups += inner["lockups"]
            falling += inner["falling"]
            elements += inner["elements"]
            problems += [f"{row[1]}: {text}" for text in inner["problems"]]
        elif kind == "out":
            end = row[1]
        elif kind == "error":
            problems.append(" ".join(row[1:]))
    return dict(elements=elements, flops=flops, inverters=inverters, lockups=lockups,
                falling=falling, end=end, via=via, problems=problems)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--trace", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--partition-trace")
    parser.add_argument("--partition-report")
    parser.add_argument("--partition-chains", type=int, default=12)
    parser.add_argument("--table", required=True)
    parser.add_argument("--include", required=True)
    options = parser.parse_args()

    trace = read_trace(options.trace)
    partition = read_trace(options.partition_trace) if options.partition_trace else None
    failures = []

    chains = {index: summarize(rows, partition) for index, rows in sorted(trace.items())}
    for index, chain in chains.items():
        chain["delay"] = shift_delay(chain["elements"])
        chain["invert"] = (chain["flops"] + chain["inverters"]) % 2
        failures += [f"chain {index}: {text}" for text in chain["problems"]]
        if chain["end"] != f"scan_out[{index}]":
            failures.append(f"chain {index}: ends at {chain['end']}")
        if chain["via"] is not None:
            part, inner = chain["via"]
            wanted = (f"u_part{index // options.partition_chains}", index % options.partition_chains)
            if (part, inner) != wanted:
                failures.append(f"chain {index}: passes {part} chain {inner}, not {wanted[0]} chain {wanted[1]}")

    # the flow's record covers the chains stitched at this level
    def compare(report_path, own):
        report = read_report(report_path)
        lengths = [chain["flops"] for chain in own]
        seen = {
            "chains": len(own),
            "flops": sum(lengths),
            "shortest": min(lengths),
            "longest": max(lengths),
            "domain_lockups": sum(chain["lockups"] for chain in own) - len(own),
        }
        for key, value in report.items():
            if seen.get(key) != value:
                failures.append(f"{report_path}: {key} {value}, database {seen.get(key)}")
        return seen

    own = [chain for chain in chains.values() if chain["via"] is None]
    seen = compare(options.report, own)
    print(f"database against {options.report}: " + ", ".join(f"{key} {value}" for key, value in seen.items()))
    if partition is not None and options.partition_report:
        inner = [summarize(rows, None) for _, rows in sorted(partition.items())]
        seen = compare(options.partition_report, inner)
        print(f"database against {options.partition_report}: " + ", ".join(f"{key} {value}" for key, value in seen.items()))

    with open(options.table, "w") as table:
        table.write("chain\tflops\tfalling\tlockups\tinverters\tdelay\tinvert\n")
        for index, chain in chains.items():
            table.write(f"{index}\t{chain['flops']}\t{chain['falling']}\t{chain['lockups']}\t"
                        f"{chain['inverters']}\t{chain['delay']}\t{chain['invert']}\n")

    count = len(chains)
    with open(options.include, "w") as include:
        include.write(f"localparam int SCAN_CHAINS = {count};\n")
        for name, key in (("SCAN_FLOPS", "flops"), ("SCAN_DELAY", "delay"), ("SCAN_INVERT", "invert")):
            values = ", ".join(str(chains[index][key]) for index in sorted(chains))
            include.write(f"localparam int {name} [{count}] = '{{{values}}};\n")

    for text in failures:
        print(f"FAIL {text}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
