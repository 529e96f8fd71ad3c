#!/usr/bin/env python3
import argparse
import sys


def fail(message):
    print(f"check_skew: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--dir", required=True)
parser.add_argument("--mode", default="func")
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--period", type=float, required=True, help="ps")
parser.add_argument("--share", type=float, default=0.05, help="of the period")
parser.add_argument("--floor", type=float, default=30.0, help="ps")
parser.add_argument("--instances", type=int, default=4)
arguments = parser.parse_args()

# every port register within this of the mean arrival
limit = max(arguments.share * arguments.period, arguments.floor)
misses = []
for corner in arguments.corners:
    path = f"{arguments.dir}/{arguments.mode}_{corner}.tsv"
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    registers = []
    for line in lines:
        fields = line.split("\t")
        if fields[0] != "port_register":
            continue
        try:
            registers.append((fields[1], fields[2], float(fields[3])))
        except (IndexError, ValueError):
            fail(f"cannot parse '{line}' in {path}")
    top = [arrival for side, _, arrival in registers if side == "top"]
    inside = [arrival for side, _, arrival in registers if side == "partition"]
    instances = {name.split("/")[0] for side, name, _ in registers if side == "partition"}
    if not top or len(instances) != arguments.instances:
        fail(f"{path} has {len(top)} top registers and registers in {len(instances)} partitions")
    arrivals = top + inside
    mean = sum(arrivals) / len(arrivals)
    early = min(registers, key=lambda register: register[2])
    late = max(registers, key=lambda register: register[2])
    spread = late[2] - early[2]
    deviation = max(abs(late[2] - mean), abs(early[2] - mean))
    print(f"{corner}: {len(top)} top and {len(inside)} partition registers, arrivals {early[2]:.1f} to {late[2]:.1f} ps, "
          f"mean {mean:.1f} ps (top {sum(top) / len(top):.1f}, partitions {sum(inside) / len(inside):.1f})")
    print(f"{corner}: earliest {early[1]}, latest {late[1]}")
    print(f"FIGURE port_latency_ps_{corner} {mean:.2f}")
    print(f"FIGURE port_skew_ps_{corner} {spread:.2f}")
    print(f"FIGURE port_deviation_ps_{corner} {deviation:.2f}")
    if deviation > limit:
        misses.append(f"{corner}: {deviation:.1f} ps from the mean")

if misses:
    print(f"check_skew: FAIL, limit {limit:.1f} ps from the mean: " + "; ".join(misses))
    sys.exit(1)
print(f"check_skew: pass, every port register within {limit:.1f} ps of the mean")
