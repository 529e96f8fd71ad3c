#!/usr/bin/env python3
import argparse
import os
import re
import sys

PARTITION = "tyr_part"
TOP = "tyr_snd"
INSTANCES = [f"u_part{k}" for k in range(4)]
MACROS = {TOP: 3, PARTITION: 17}

MODULE = re.compile(r"^\s*module\s+([A-Za-z_][\w$]*)", re.M)
BEHAVIOUR = re.compile(r"^\s*(always\w*|initial|function|task)\b", re.M)
SRAM = re.compile(r"^\s*(fakeram\w+)\s+\S", re.M)


def expand(path):
    files = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("-f", "-F"):
                files += expand(words[1])
            elif not words[0].startswith(("+", "-")):
                files.append(words[0])
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--files", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    args = parser.parse_args()

    problems = []
    texts = {}
    for level, path in ((TOP, args.top), (PARTITION, args.partition)):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            problems.append(f"{level}: netlist {path} is missing or empty")
            continue
        with open(path) as handle:
            texts[level] = handle.read()

    for level, text in texts.items():
        modules = MODULE.findall(text)
        if modules != [level]:
            problems.append(f"{level}: netlist defines {modules or 'no module'}, expected {level} alone")
        if BEHAVIOUR.search(text):
            problems.append(f"{level}: netlist holds behavioural code ({BEHAVIOUR.search(text).group(1)})")
        cells = len(re.findall(r"^\s*\w+_ASAP7_75t_\w+\s", text, re.M))
        srams = len(SRAM.findall(text))
        print(f"{level}: {cells} cell instances, {srams} SRAMs")
        if cells < 1000:
            problems.append(f"{level}: only {cells} cell instances")
        if srams != MACROS[level]:
            problems.append(f"{level}: {srams} SRAMs, expected {MACROS[level]}")

    if TOP in texts:
        found = re.findall(rf"^\s*{PARTITION}\s+(\S+)\s*\(", texts[TOP], re.M)
        print(f"{TOP}: {PARTITION} instances {' '.join(found) or 'none'}")
        if sorted(found) != INSTANCES:
            problems.append(f"{TOP}: {PARTITION} instances {found}, expected {INSTANCES}")

    # each level defined once in the whole list, by its netlist
    owners = {TOP: [], PARTITION: []}
    listed = sorted(set(expand(args.files)))
    for name in listed:
        if not os.path.isfile(name):
            problems.append(f"listed file {name} is missing")
            continue
        with open(name, errors="replace") as handle:
            for module in MODULE.findall(handle.read()):
                if module in owners:
                    owners[module].append(name)
    for level, path in ((TOP, args.top), (PARTITION, args.partition)):
        if [os.path.realpath(name) for name in owners[level]] != [os.path.realpath(path)]:
            problems.append(f"{level} is defined by {owners[level] or 'no file'}, expected {path} alone")

    total = MACROS[TOP] + len(INSTANCES) * MACROS[PARTITION]
    for problem in problems:
        print(f"netlist check: {problem}")
    if problems:
        print(f"netlist check: FAIL, {len(problems)} problems")
        return 1
    print(f"netlist check: pass, {total} SRAMs in {len(listed)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
