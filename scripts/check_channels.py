#!/usr/bin/env python3
import argparse
import re
import sys


def fail(message):
    print(f"check_channels: {message}")
    sys.exit(1)


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", required=True, help="the partition's abstract")
parser.add_argument("--master", required=True)
parser.add_argument("--limit", type=float, required=True, help="um")
arguments = parser.parse_args()

size = re.search(rf"^MACRO\s+{re.escape(arguments.master)}\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)",
                 read(arguments.lef), re.S | re.M)
if not size:
    fail(f"no SIZE of {arguments.master} in {arguments.lef}")
width, height = float(size.group(1)), float(size.group(2))

text = read(arguments.def_file)
if not re.search(r"^END DESIGN", text, re.M):
    fail(f"{arguments.def_file} is cut short")
units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
die = re.search(r"^DIEAREA\s+(.*?);", text, re.M | re.S)
components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
if not (units and die and components):
    fail(f"no units, die area or components in {arguments.def_file}")
scale = float(units.group(1))
points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
if len(points) < 2:
    fail(f"die area of {arguments.def_file} has {len(points)} points")
die_x = min(x for x, _ in points)
die_y = min(y for _, y in points)

# partitions as boxes: (name, x0, y0, x1, y1)
boxes = []
for entry in re.split(r"^\s*-\s+", components.group(1), flags=re.M)[1:]:
    words = entry.split()
    if len(words) < 2 or words[1] != arguments.master:
        continue
    placed = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
    if not placed:
        fail(f"{words[0]} is not placed")
    x, y = int(placed.group(1)) / scale, int(placed.group(2)) / scale
    turned = placed.group(3) in ("E", "W", "FE", "FW")
    dx, dy = (height, width) if turned else (width, height)
    boxes.append((words[0], x, y, x + dx, y + dy))
if len(boxes) != 4:
    fail(f"{len(boxes)} instances of {arguments.master} in {arguments.def_file}, not 4")


def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b) > 0


# the north arm is the column over the westmost partition and the east arm
# holds the rest. the corner region ends in line with the column's east edge
# and the east arm's north edge.
western = min(boxes, key=lambda box: (box[1], box[2]))
column = sorted((box for box in boxes if overlap(box[1], box[3], western[1], western[3])), key=lambda box: box[2])
row = sorted((box for box in boxes if box not in column), key=lambda box: box[1])
if not row or len(column) < 2:
    fail("partitions do not form two arms")
if any(not overlap(box[2], box[4], row[0][2], row[0][4]) for box in row):
    fail(f"the east arm is not one row: {[box[0] for box in row]}")
corner = ("corner", die_x, die_y, max(box[3] for box in column), max(box[4] for box in row))
if corner[4] > column[0][2]:
    fail(f"the east arm reaches above {column[0][0]}")

gaps = [(f"corner to {row[0][0]}", row[0][1] - corner[3]),
        (f"corner to {column[0][0]}", column[0][2] - corner[4])]
for first, second in zip(row, row[1:]):
    gaps.append((f"{first[0]} to {second[0]}", second[1] - first[3]))
for first, second in zip(column, column[1:]):
    gaps.append((f"{first[0]} to {second[0]}", second[2] - first[4]))

misses = 0
for name, gap in gaps:
    ok = 0 < gap <= arguments.limit + 1e-6
    misses += not ok
    print(f"channel {name:28s} {gap:8.3f} um {'pass' if ok else 'FAIL'}")
widest = max(gap for _, gap in gaps)
narrowest = min(gap for _, gap in gaps)
print(f"FIGURE channel_widest_um {widest:.3f}")
print(f"check_channels: {'pass' if not misses else 'FAIL'}, {len(gaps)} channels of {narrowest:.3f} to {widest:.3f} um "
      f"(limit {arguments.limit:g} um)")
sys.exit(1 if misses else 0)
