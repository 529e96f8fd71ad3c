#!/usr/bin/env python3
import argparse
import os
import re
import sys

PATH = re.compile(r"^Startpoint: (\S+)")
END = re.compile(r"^Endpoint: (\S+)")
SLACK = re.compile(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")


def fail(message):
    print(f"worst_paths: {message}")
    sys.exit(1)


def read_paths(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    paths = []
    start = end = None
    for line in lines:
        match = PATH.match(line)
        if match:
            start, end = match.group(1), None
            continue
        match = END.match(line)
        if match:
            end = match.group(1)
            continue
        match = SLACK.match(line)
        if match:
            if start is None or end is None:
                fail(f"a slack without its start or end point in {path}")
            paths.append((float(match.group(1)) * 1000.0, start, end))
            start = end = None
    if not paths:
        fail(f"no path in {path}")
    return sorted(paths)


parser = argparse.ArgumentParser()
parser.add_argument("--level", action="append", required=True, help="NAME=SIGNOFF_DIR")
parser.add_argument("--modes", nargs="+", required=True)
parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
parser.add_argument("--count", type=int, default=5)
parser.add_argument("--run", required=True, help="names the layouts that the reports come from")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

text = [f"# worst {arguments.count} setup and hold paths of each level, mode and corner, in ps",
        f"# from sign-off's timing reports of {arguments.run}; written by scripts/worst_paths.py", ""]
for entry in arguments.level:
    name, _, directory = entry.partition("=")
    if not directory:
        fail(f"--level {entry} is not NAME=DIR")
    for mode in arguments.modes:
        for corner in arguments.corners:
            for check in ("setup", "hold"):
                paths = read_paths(os.path.join(directory, "timing", mode, corner, f"{check}.rpt"))
                for slack, start, end in paths[:arguments.count]:
                    text.append(f"{name}\t{mode}\t{corner}\t{check}\t{slack:8.1f}\t{start}\t{end}")
with open(arguments.out, "w") as handle:
    handle.write("\n".join(text) + "\n")
print(f"worst_paths: written to {arguments.out}")
