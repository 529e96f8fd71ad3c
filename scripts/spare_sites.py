#!/usr/bin/env python3
import argparse
import sys

import numpy


def fail(message):
    print(f"spare_sites: {message}")
    sys.exit(1)


def read_points(path, columns):
    points = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != columns:
            fail(f"{path}:{number}: expected {columns} fields, got {len(fields)}")
        try:
            points.append((fields[0], float(fields[-2]), float(fields[-1])))
        except ValueError:
            fail(f"{path}:{number}: unreadable coordinates")
    return points


parser = argparse.ArgumentParser()
parser.add_argument("--cells", required=True, help="name, x, y of each cell to cover (um)")
parser.add_argument("--focus", required=True, help="cluster, x, y of the cells where a fix is likeliest")
parser.add_argument("--forced", required=True, help="reason, x, y of sites taken as they are")
parser.add_argument("--reach", type=float, required=True, help="Manhattan distance a group covers (um)")
parser.add_argument("--merge", type=float, default=12.0, help="clusters closer than this share a site (um)")
parser.add_argument("--bin", type=float, default=3.0, help="um")
parser.add_argument("--keepout", action="append", default=[], metavar="X0,Y0,X1,Y1",
                    help="a band where no group may stand, such as the port registers along a pin edge (um)")
parser.add_argument("--shift", type=float, default=4.0, help="how far a group may move to a sparser spot (um)")
parser.add_argument("--targets", help="target, name, x, y of cells that must have a group close by")
parser.add_argument("--target-reach", action="append", default=[], metavar="TARGET=UM",
                    help="Manhattan distance within which every cell of a target has a group")
parser.add_argument("--area", help="name, x, y of points on the rows, where later cells may go")
parser.add_argument("--area-reach", type=float, help="Manhattan distance a group covers of those points (um)")
parser.add_argument("-o", dest="output", required=True)
arguments = parser.parse_args()

cells = read_points(arguments.cells, 3)
if not cells:
    fail("no cells to cover")
positions = numpy.array([(x, y) for _, x, y in cells])

# one site at the centroid of each cluster of the likeliest fixes
clusters = {}
for name, x, y in read_points(arguments.focus, 3):
    clusters.setdefault(name, []).append((x, y))
focus = [[name, len(points), *numpy.mean(points, axis=0)] for name, points in sorted(clusters.items())]
while len(focus) > 1:
    pairs = [(abs(a[2] - b[2]) + abs(a[3] - b[3]), i, j)
             for i, a in enumerate(focus) for j, b in enumerate(focus) if i < j]
    distance, i, j = min(pairs)
    if distance >= arguments.merge:
        break
    a, b = focus[i], focus[j]
    count = a[1] + b[1]
    merged = [f"{a[0]}+{b[0]}", count, (a[2] * a[1] + b[2] * b[1]) / count, (a[3] * a[1] + b[3] * b[1]) / count]
    focus = [item for k, item in enumerate(focus) if k not in (i, j)] + [merged]
sites = [(f"focus {name}", x, y) for name, _, x, y in focus]
sites += [(f"channel {name}", x, y) for name, x, y in read_points(arguments.forced, 3)]

# bins of the cells, whose centroids lie on rows
keys = numpy.floor(positions / arguments.bin).astype(int)
unique, inverse, weights = numpy.unique(keys, axis=0, return_inverse=True, return_counts=True)
inverse = inverse.reshape(-1)
centroids = numpy.zeros((len(unique), 2))
numpy.add.at(centroids, inverse, positions)
centroids /= weights[:, None]
weights = weights.astype(float)
reaches = numpy.full(len(centroids), arguments.reach)

# points on the rows, so that cells which repair adds later in empty parts
# of the level are near a group too. they weigh little in the choice.
if arguments.area:
    if arguments.area_reach is None:
        fail("--area needs --area-reach")
    area = numpy.array([(x, y) for _, x, y in read_points(arguments.area, 3)]).reshape(-1, 2)
    centroids = numpy.vstack([centroids, area])
    weights = numpy.concatenate([weights, numpy.full(len(area), 0.2)])
    reaches = numpy.concatenate([reaches, numpy.full(len(area), arguments.area_reach)])

# the targets' cells are covered as the bins are, each within its target's
# own reach
target_reach = {}
for text in arguments.target_reach:
    name, _, value = text.partition("=")
    try:
        target_reach[name] = float(value)
    except ValueError:
        fail(f"unreadable target reach {text}")
target_cells = {}
if arguments.targets:
    for name, x, y in read_points(arguments.targets, 4):
        target_cells.setdefault(name, []).append((x, y))
labels = [""] * len(centroids)
for name in sorted(set(target_cells) | set(target_reach)):
    if name not in target_cells or name not in target_reach:
        fail(f"target {name} needs cells and a reach")
    points = numpy.array(target_cells[name])
    centroids = numpy.vstack([centroids, points])
    weights = numpy.concatenate([weights, numpy.ones(len(points))])
    reaches = numpy.concatenate([reaches, numpy.full(len(points), target_reach[name])])
    labels += [name] * len(points)
labels = numpy.array(labels, dtype=object)

keepouts = []
for text in arguments.keepout:
    try:
        keepouts.append([float(value) for value in text.split(",")])
    except ValueError:
        fail(f"unreadable keep-out {text}")
    if len(keepouts[-1]) != 4:
        fail(f"a keep-out has four coordinates, not {text}")


def kept_out(x, y):
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in keepouts)


# a bin inside a keep-out also offers the nearest point just outside it
def outside(x, y):
    for x0, y0, x1, y1 in keepouts:
        if x0 <= x <= x1 and y0 <= y <= y1:
            moves = [(x0 - 0.5 - x, 0.0), (x1 + 0.5 - x, 0.0), (0.0, y0 - 0.5 - y), (0.0, y1 + 0.5 - y)]
            dx, dy = min(moves, key=lambda move: abs(move[0]) + abs(move[1]))
            return outside(x + dx, y + dy)
    return x, y


projected = numpy.array([outside(x, y) for x, y in centroids if kept_out(x, y)]).reshape(-1, 2)
elements = len(centroids)
candidates_at = numpy.vstack([centroids, projected])
allowed = numpy.array([not kept_out(x, y) for x, y in candidates_at])
if not allowed.any():
    fail("every candidate lies in a keep-out")


def nearest_allowed(x, y):
    distance = numpy.abs(candidates_at[:, 0] - x) + numpy.abs(candidates_at[:, 1] - y)
    distance[~allowed] = numpy.inf
    return candidates_at[int(numpy.argmin(distance))]


# a focus or channel site inside a keep-out moves to the nearest candidate
# outside it. two sites that end within a micron of each other are one.
moved = []
for reason, x, y in sites:
    x, y = nearest_allowed(x, y) if kept_out(x, y) else (x, y)
    if all(abs(x - other[1]) + abs(y - other[2]) > 1.0 for other in moved):
        moved.append((reason, x, y))
sites = moved


def reach_of(points):
    points = numpy.asarray(points, dtype=float).reshape(-1, 2)
    distance = numpy.abs(centroids[None, :, 0] - points[:, None, 0]) + numpy.abs(centroids[None, :, 1] - points[:, None, 1])
    return distance <= reaches[None, :]


covered = numpy.zeros(elements, dtype=bool)
if sites:
    covered |= reach_of([(x, y) for _, x, y in sites]).any(axis=0)

# each further group covers the most left, from the sparsest spot nearby that
# covers nearly as much, so that legalization moves little
density = numpy.concatenate([weights, numpy.zeros(len(projected))])
candidates = reach_of(candidates_at)
chosen = []
while not covered.all():
    gain = candidates[:, ~covered] @ weights[~covered]
    gain[~allowed] = 0
    best = int(numpy.argmax(gain))
    if gain[best] == 0:
        fail("a bin is out of reach of every candidate")
    near = (numpy.abs(candidates_at[:, 0] - candidates_at[best, 0]) + numpy.abs(candidates_at[:, 1] - candidates_at[best, 1])
            <= arguments.shift) & allowed & (gain >= 0.9 * gain[best])
    choice = int(numpy.flatnonzero(near)[numpy.argmin(density[near])])
    chosen.append(choice)
    covered |= candidates[choice]

# the greedy choice leaves groups that others make redundant. A cover group
# whose bins all lie within reach of other groups is dropped, the latest
# first; then each group moves to the spot, no denser, that still reaches
# what it alone reaches and shares the most with the others, which frees
# more groups in the next round.
fixed_counts = reach_of([(x, y) for _, x, y in sites]).sum(axis=0) if sites else numpy.zeros(elements, dtype=int)
for _ in range(20):
    counts = fixed_counts + candidates[chosen].sum(axis=0)
    before = len(chosen)
    for index in reversed(range(len(chosen))):
        row = candidates[chosen[index]]
        if (counts[row] > 1).all():
            counts -= row
            del chosen[index]
    moved = 0
    for index, choice in enumerate(chosen):
        row = candidates[choice]
        # only spots within twice the reach can take over what the group reaches
        near = numpy.flatnonzero((numpy.abs(candidates_at[:, 0] - candidates_at[choice, 0])
                                  + numpy.abs(candidates_at[:, 1] - candidates_at[choice, 1]) <= 2 * reaches.max())
                                 & allowed & (density <= density[choice]))
        local = candidates[near]
        fits = local[:, row & (counts == 1)].all(axis=1)
        shared = local[:, (counts - row) > 0].sum(axis=1)
        shared[~fits] = -1
        best = int(near[numpy.argmax(shared)])
        if shared.max() > candidates[choice, (counts - row) > 0].sum():
            counts = counts - row + candidates[best]
            chosen[index] = best
            moved += 1
    if len(chosen) == before and not moved:
        break
if not (fixed_counts + candidates[chosen].sum(axis=0)).all():
    fail("the groups left after dropping and moving miss a bin")


def reason_of(choice):
    names = sorted(set(labels[candidates[choice] & (labels != "")]))
    return f"target {'+'.join(names)}" if names else "cover"


sites += [(reason_of(choice), *candidates_at[choice]) for choice in chosen]

with open(arguments.output, "w") as output:
    for reason, x, y in sites:
        output.write(f"{reason}\t{x:.3f}\t{y:.3f}\n")
kinds = {}
for reason, _, _ in sites:
    kinds[reason.split()[0]] = kinds.get(reason.split()[0], 0) + 1
print(f"spare_sites: {len(sites)} sites ({', '.join(f'{count} {kind}' for kind, count in kinds.items())}) for {len(cells)} "
      f"cells at a reach of {arguments.reach} um"
      + (f" and {len(area)} points on the rows at {arguments.area_reach} um" if arguments.area else ""))
