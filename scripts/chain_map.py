#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict


def stop(message):
    print(f"chain_map: {message}")
    sys.exit(1)


def netlist_name(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_trace(path, level):
    chains = defaultdict(list)
    database = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    for line in lines:
        fields = line.split("\t")
        if fields[0] == "database":
            database = fields[1]
        elif fields[0] == "level":
            if fields[1] != level:
                stop(f"{path} traces {fields[1]}, not {level}")
        else:
            try:
                chains[int(fields[0])].append(fields[1:])
            except (IndexError, ValueError):
                stop(f"cannot parse '{line}' in {path}")
    if database is None or not chains:
        stop(f"{path} is incomplete")
    return database, dict(chains)


# the elements of one chain in shift order, the partition's spliced in where
# the chain passes through an instance of it
def elements(chain, rows, partition, prefix="", domains=None):
    found = []
    inversions = 0
    end = None
    via = None
    for row in rows:
        kind = row[0]
        if kind == "error":
            stop(f"chain {chain}: {' '.join(row[1:])}")
        elif kind == "invert":
            inversions += 1
        elif kind in ("flop", "lockup"):
            if len(row) < 6:
                stop(f"chain {chain}: no cell or clock for {row[1]}")
            clock = row[5] if domains is None else domains.get(row[5], "-")
            if clock == "-":
                stop(f"chain {chain}: {row[1]} has no clock port at the root of its tree")
            found.append({"kind": kind, "instance": prefix + netlist_name(row[1]), "cell": row[4], "clock": clock,
                          "edge": row[2] if kind == "flop" else "-", "inverted": inversions % 2})
            inversions += kind == "flop"
        elif kind == "block":
            if partition is None or int(row[2]) not in partition:
                stop(f"chain {chain}: passes {row[1]} chain {row[2]}, which is not traced")
            via = (row[1], int(row[2]))
            inner, inner_inversions, _, _ = elements(f"{row[1]}/{row[2]}", partition[int(row[2])], None,
                                                     f"{row[1]}/", {"clk": row[5]})
            for element in inner:
                element["inverted"] ^= inversions % 2
            found += inner
            inversions += inner_inversions
        elif kind == "out":
            end = row[1]
    return found, inversions, end, via


def tables(level, chains, partition, partition_level):
    summaries = []
    details = []
    for chain, rows in sorted(chains.items()):
        found, inversions, end, via = elements(chain, rows, partition)
        if end != f"scan_out[{chain}]":
            stop(f"{level} chain {chain} ends at {end}")
        flops = [element for element in found if element["kind"] == "flop"]
        if not flops:
            stop(f"{level} chain {chain} holds no flop")
        domains = []
        for element in found:
            if not domains or domains[-1] != element["clock"]:
                domains.append(element["clock"])
        summaries.append([chain, f"scan_in[{chain}]", f"scan_out[{chain}]",
                          partition_level if via else level, via[0] if via else "-",
                          len(flops), len(found) - len(flops), ",".join(domains), inversions % 2])
        for position, element in enumerate(found, 1):
            details.append([chain, position, element["kind"], element["instance"], element["cell"],
                            element["clock"], element["edge"], element["inverted"]])
    return summaries, details


def write_tables(out, summaries, details):
    out.write("chain\tscan_in\tscan_out\tlevel\tinstance\tlength\tlockups\tdomains\tscan_out_inverted\n")
    for summary in summaries:
        out.write("\t".join(str(field) for field in summary) + "\n")
    out.write("\nchain\tposition\tkind\tinstance\tcell\tclock\tedge\tinverted\n")
    for detail in details:
        out.write("\t".join(str(field) for field in detail) + "\n")


NOTE = "# shift order from scan_in; inverted is 1 where a cell holds the complement of the bit shifted in\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True, help="LEVEL=TRACE")
    parser.add_argument("--top", required=True, help="LEVEL=TRACE")
    parser.add_argument("--dir", required=True, help="hand-off folder, one subfolder a level")
    parser.add_argument("--excerpt", help="the first chain of each level's own, into this file")
    options = parser.parse_args()

    partition_level, partition_path = options.partition.split("=", 1)
    top_level, top_path = options.top.split("=", 1)
    partition_database, partition = read_trace(partition_path, partition_level)
    top_database, top = read_trace(top_path, top_level)
    partition_database = os.path.relpath(partition_database)
    top_database = os.path.relpath(top_database)

    firsts = []
    for level, chains, inner, databases in ((partition_level, partition, None, [partition_database]),
                                            (top_level, top, partition, [top_database, partition_database])):
        if sorted(chains) != list(range(len(chains))):
            stop(f"{level} chains are not numbered 0 to {len(chains) - 1}")
        summaries, details = tables(level, chains, inner, partition_level)
        path = f"{options.dir}/{level}/chain_map.tsv"
        with open(path, "w") as out:
            out.write(f"# scan chains of {level}, written by scripts/chain_map.py from {', '.join(databases)}\n")
            out.write(NOTE)
            write_tables(out, summaries, details)
        flops = sum(row[5] for row in summaries)
        print(f"chain_map: {len(summaries)} chains of {level} with {flops} flops into {path}")
        first = next(row[0] for row in summaries if row[3] == level)
        firsts.append((level, databases, [row for row in summaries if row[0] == first],
                       [row for row in details if row[0] == first]))

    if options.excerpt:
        with open(options.excerpt, "w") as out:
            for index, (level, databases, summaries, details) in enumerate(firsts):
                out.write("\n" if index else "")
                out.write(f"# scan chain {summaries[0][0]} of {level}, written by scripts/chain_map.py "
                          f"from {', '.join(databases)}\n")
                out.write(NOTE)
                write_tables(out, summaries, details)
        print(f"chain_map: first chains into {options.excerpt}")


if __name__ == "__main__":
    main()
