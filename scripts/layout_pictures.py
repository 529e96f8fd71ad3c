# This runs inside KLayout (klayout -z -rd NAME=VALUE ... -r), whose Qt
# binding draws the text; the settings arrive as globals.
import math
import re
import sys
from collections import Counter, defaultdict

import numpy
import pya


def fail(message):
    print(f"layout_pictures: {message}")
    sys.exit(1)


def setting(name, default=None):
    value = globals().get(name, default)
    if value is None:
        fail(f"no value for {name} (-rd {name}=...)")
    return value


def read(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# legend names of the instances
DESCRIPTIONS = {
    "u_lane": "lanes",
    "u_reader": "grid readers",
    "u_writer": "grid writer",
    "u_coef": "coefficient path",
    "u_grid": "grid macro collars",
    "u_control": "lane control",
    "u_state": "grid state",
    "u_bist": "BIST engine",
    "u_key_expand": "AES key expansion",
    "u_keystream": "keystream control",
    "u_keystream.u_even": "AES engine, even",
    "u_keystream.u_odd": "AES engine, odd",
    "u_builder": "tone builder",
    "u_core_regs": "core registers",
    "u_apb": "APB registers",
    "u_fanout": "partition fan-out",
    "u_sequencer": "sequencer",
    "u_tap": "TAP",
    "u_bist_ctrl": "BIST controller",
    "u_bist_engine": "BIST engine",
}

GROUP_COLOURS = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b", "#e377c2", "#17becf",
                 "#bcbd22", "#aec7e8", "#ffbb78", "#98df8a", "#ff9896", "#c5b0d5", "#c49c94", "#f7b6d2",
                 "#dbdb8d", "#9edae5"]
PORT_COLOURS = ["#1f4e9e", "#b03a2e", "#1e8449", "#7d3c98", "#9a6a08", "#117a65", "#c0392b", "#2e4053",
                "#6c3483", "#1a5276", "#7b241c", "#196f3d"]
TOP_LEVEL = "top-level registers"
CLOCK_TREE = "clock tree"
SMALL_GROUPS = "smaller groups"
UNGROUPED = "buffers outside any group"
SPECIAL_GROUPS = {TOP_LEVEL: "#00897b", CLOCK_TREE: "#202020", SMALL_GROUPS: "#c8b48c", UNGROUPED: "#8c8c8c"}
OUTSIDE_COLOUR = "#ffffff"
CORE_COLOUR = "#f1f1f1"
SRAM_COLOUR = "#bdbdbd"
PARTITION_COLOUR = "#dde6f0"
CHANNEL_COLOUR = "#0b3d91"

# a group needs this many named registers of its own; a child instance with
# this share of its parent's registers is a group of its own
GROUP_LEAST = 20
CHILD_SHARE = 0.25
# nets with more pins (clocks, resets, scan enable, selects) tie no group
NET_PINS_MOST = 32
# gaps wider than this between a partition and its neighbour are no channel
CHANNEL_WIDEST = 20.0
CHANNEL_NARROWEST = 6.0


def rgb(colour):
    return tuple(int(colour[index:index + 2], 16) for index in (1, 3, 5))


def qcolour(colour, alpha=255):
    red, green, blue = rgb(colour)
    return pya.QColor(red, green, blue, alpha)


# size and class of each master
def read_lefs(paths):
    masters = {}
    for path in paths:
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", read(path), re.S | re.M):
            body = match.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            if not size or not kind:
                fail(f"no SIZE or CLASS of {match.group(1)} in {path}")
            masters[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1).split())
    if not masters:
        fail("no masters in the LEF files")
    return masters


PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|FIRM|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+))?")
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class Design:
    pass


def read_def(path, with_nets):
    design = Design()
    design.name = None
    design.units = None
    design.outline = None
    design.components = []
    design.pins = []
    design.nets = []
    section = None
    statement = []
    connecting = False
    complete = False
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if section is None:
                if text.startswith("DESIGN "):
                    design.name = text.split()[1]
                elif text.startswith("UNITS DISTANCE MICRONS"):
                    design.units = float(text.split()[3])
                elif text.startswith("DIEAREA"):
                    design.outline = [(int(x), int(y)) for x, y in POINT.findall(text)]
                elif text.split(" ", 1)[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = text.split()[0]
                    if section == "NETS" and not with_nets:
                        complete = True
                        break
                elif text == "END DESIGN":
                    complete = True
                continue
            if text == f"END {section}":
                section = None
                continue
            if section == "NETS":
                if text.startswith("- "):
                    words = text.split(None, 2)
                    text = words[2] if len(words) > 2 else ""
                    connecting = True
                    design.nets.append([])
                if connecting:
                    cut = min([place for place in (text.find("+"), text.find(";")) if place >= 0], default=-1)
                    if cut >= 0:
                        text = text[:cut]
                        connecting = False
                    design.nets[-1].extend(instance for instance, _ in CONNECTION.findall(text) if instance != "PIN")
                continue
            statement.append(text)
            if not text.endswith(";"):
                continue
            entry = " ".join(statement)
            statement = []
            words = entry.split()
            if len(words) < 3 or words[0] != "-":
                fail(f"{path}:{number}: cannot read {section} entry {entry[:60]}")
            placed = PLACEMENT.search(entry)
            if section == "COMPONENTS":
                if not placed or placed.group(1) == "UNPLACED" or placed.group(2) is None:
                    fail(f"{path}:{number}: {words[1]} is not placed")
                design.components.append((words[1], words[2], int(placed.group(2)), int(placed.group(3)),
                                          placed.group(4)))
            elif section == "PINS":
                if re.search(r"\+\s*USE\s+(POWER|GROUND)", entry):
                    continue
                if not placed or placed.group(2) is None:
                    fail(f"{path}:{number}: pin {words[1]} is not placed")
                design.pins.append((words[1], int(placed.group(2)), int(placed.group(3))))
    if not complete:
        fail(f"{path} is cut short")
    if not (design.name and design.units and design.outline and design.components):
        fail(f"no design name, units, die area or components in {path}")
    if with_nets and not design.nets:
        fail(f"no nets in {path}")
    scale = design.units
    if len(design.outline) == 2:
        (x0, y0), (x1, y1) = design.outline
        design.outline = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    design.outline = [(x / scale, y / scale) for x, y in design.outline]
    design.components = [(name, master, x / scale, y / scale, orient)
                         for name, master, x, y, orient in design.components]
    design.pins = [(name, x / scale, y / scale) for name, x, y in design.pins]
    return design


def footprint(masters, master, x, y, orient):
    if master not in masters:
        fail(f"no LEF for master {master}")
    width, height, _ = masters[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def is_fill(masters, master):
    kind = masters[master][2]
    return kind[0] in ("ENDCAP", "PAD") or kind[1:2] in (["SPACER"], ["WELLTAP"], ["ANTENNACELL"])


def is_macro(masters, master):
    return masters[master][2][0] == "BLOCK"


# groups by hierarchy
CLOCK_CELL = re.compile(r"clkbuf|clkload|clkinv")


def instance_path(name):
    parts = name.replace("\\", "").split(".")
    path = [re.sub(r"\[\d+\]", "", part) for part in parts[:-1]]
    instances = [part for part in path if part.startswith("u_")]
    return instances or path[:1]


def seed_groups(design, masters):
    # None for cells that the tools named
    seeds = {}
    for name, master, *_ in design.components:
        if is_fill(masters, master) or is_macro(masters, master):
            continue
        if "." in name:
            seeds[name] = tuple(instance_path(name))
        elif CLOCK_CELL.match(name):
            seeds[name] = (CLOCK_TREE,)
        elif "$" in name:
            seeds[name] = (TOP_LEVEL,)
        else:
            seeds[name] = None

    # first level, with children that hold a large share split off
    first = Counter(path[0] for path in seeds.values() if path)
    second = Counter(path[:2] for path in seeds.values() if path and len(path) > 1)
    split = {path for path, count in second.items() if count >= CHILD_SHARE * first[path[0]]}
    groups = {}
    for name, path in seeds.items():
        if path is None:
            groups[name] = None
        elif path[:2] in split:
            groups[name] = ".".join(path[:2])
        else:
            groups[name] = path[0]
    sizes = Counter(group for group in groups.values() if group)
    for name, group in groups.items():
        if group and group not in SPECIAL_GROUPS and sizes[group] < GROUP_LEAST:
            groups[name] = SMALL_GROUPS
    return groups


def spread_groups(groups, nets):
    # an unnamed cell takes the group that most of its labelled neighbours
    # have, wave by wave outward from the registers
    neighbours = defaultdict(list)
    for net in nets:
        cells = [cell for cell in net if cell in groups]
        if 1 < len(cells) <= NET_PINS_MOST:
            for cell in cells:
                neighbours[cell].append(cells)
    labels = {name: group for name, group in groups.items() if group and group != CLOCK_TREE}
    open_cells = {name for name, group in groups.items() if group is None}
    while open_cells:
        found = {}
        for cell in open_cells:
            votes = Counter()
            for net in neighbours.get(cell, ()):
                for other in net:
                    if other != cell and other in labels:
                        votes[labels[other]] += 1
            if votes:
                found[cell] = max(sorted(votes), key=votes.get)
        if not found:
            break
        labels.update(found)
        open_cells -= found.keys()
    result = dict(groups)
    result.update({cell: labels[cell] for cell in labels if groups[cell] is None})
    for cell in open_cells:
        result[cell] = UNGROUPED
    return result, len(open_cells)


# drawing
# microns to pixels, north up
class Frame:
    def __init__(self, outline, scale, left, top):
        self.x0 = min(x for x, _ in outline)
        self.y0 = min(y for _, y in outline)
        self.x1 = max(x for x, _ in outline)
        self.y1 = max(y for _, y in outline)
        self.scale = scale
        self.left = left
        self.top = top
        self.width = int(math.ceil((self.x1 - self.x0) * scale))
        self.height = int(math.ceil((self.y1 - self.y0) * scale))

    def point(self, x, y):
        return self.left + (x - self.x0) * self.scale, self.top + (self.y1 - y) * self.scale

    def rect(self, x0, y0, x1, y1):
        left, top = self.point(x0, y1)
        return pya.QRectF(left, top, (x1 - x0) * self.scale, (y1 - y0) * self.scale)


SAMPLES = 3


def sample_index(frame, x, y):
    return (int(round((frame.y1 - y) * frame.scale * SAMPLES)), int(round((x - frame.x0) * frame.scale * SAMPLES)))


def outline_mask(frame, outline):
    mask = numpy.zeros((frame.height * SAMPLES, frame.width * SAMPLES), bool)
    for (xa, ya), (xb, yb) in zip(outline, outline[1:] + outline[:1]):
        if xa != xb:
            continue
        row_a, column = sample_index(frame, xa, ya)
        row_b, _ = sample_index(frame, xb, yb)
        low, high = sorted((row_a, row_b))
        mask[low:high, column:] ^= True
    return mask


def to_qimage(pixels):
    height, width, _ = pixels.shape
    image = pya.QImage()
    if not image.loadFromData(b"P6 %d %d 255\n" % (width, height) + pixels.astype(numpy.uint8).tobytes()):
        fail("cannot convert the raster")
    return image


def downsample(samples):
    height, width, _ = samples.shape
    return samples.reshape(height // SAMPLES, SAMPLES, width // SAMPLES, SAMPLES, 3).mean(axis=(1, 3))


def font(size, bold=False):
    result = pya.QFont("DejaVu Sans")
    result.setPixelSize(size)
    result.setBold(bold)
    return result


def text_width(painter_font, text):
    return pya.QFontMetrics(painter_font).horizontalAdvance(text)


def draw_text(painter, x, y, text, size, colour="#000000", bold=False, align="left", angle=0, backdrop=None):
    text_font = font(size, bold)
    width = text_width(text_font, text) + 2
    height = size * 1.3
    offset = {"left": 0, "centre": -width / 2, "right": -width}[align]
    painter.save()
    painter.translate(x, y)
    painter.rotate(angle)
    box = pya.QRectF(offset, -height / 2, width, height)
    if backdrop:
        painter.fillRect(pya.QRectF(offset - 2, -height / 2, width + 4, height), qcolour(backdrop, 215))
    painter.setFont(text_font)
    painter.setPen(qcolour(colour))
    painter.drawText(box, pya.Qt.AlignCenter.to_i(), text)
    painter.restore()
    return width


def die_edges(outline):
    area = sum(xa * yb - xb * ya for (xa, ya), (xb, yb) in zip(outline, outline[1:] + outline[:1]))
    turn = 1 if area > 0 else -1
    edges = []
    for (xa, ya), (xb, yb) in zip(outline, outline[1:] + outline[:1]):
        length = math.hypot(xb - xa, yb - ya)
        if length > 0:
            edges.append(((xa, ya), (xb, yb), (turn * (yb - ya) / length, -turn * (xb - xa) / length)))
    return edges


def nearest_edge(edges, x, y):
    def distance(edge):
        (xa, ya), (xb, yb), _ = edge
        along = max(0.0, min(1.0, ((x - xa) * (xb - xa) + (y - ya) * (yb - ya)) / ((xb - xa) ** 2 + (yb - ya) ** 2)))
        return math.hypot(xa + along * (xb - xa) - x, ya + along * (yb - ya) - y)
    return min(range(len(edges)), key=lambda index: distance(edges[index]))


def draw_ports(painter, frame, design):
    # ticks on the die edge coloured by interface, one label a band
    edges = die_edges(design.outline)
    bands = defaultdict(list)
    for name, x, y in design.pins:
        interface = re.split(r"[_\[]", name)[0]
        bands[(nearest_edge(edges, x, y), interface)].append((name, x, y))

    # interfaces with one or two pins are labelled together, by proximity
    labels = []
    small = defaultdict(list)
    for (edge, interface), pins in sorted(bands.items()):
        if len(pins) < 3:
            small[edge].extend(pins)
        else:
            labels.append((edge, [interface], pins))
    for edge, pins in small.items():
        horizontal = edges[edge][2][0] == 0
        pins.sort(key=lambda pin: pin[1] if horizontal else pin[2])
        cluster = [pins[0]]
        for pin in pins[1:]:
            gap = (pin[1] - cluster[-1][1]) if horizontal else (pin[2] - cluster[-1][2])
            if gap > 20.0:
                labels.append((edge, [re.sub(r"\[.*", "", item[0]) for item in cluster], cluster))
                cluster = []
            cluster.append(pin)
        labels.append((edge, [re.sub(r"\[.*", "", item[0]) for item in cluster], cluster))

    colours = {}
    placed = defaultdict(list)
    for edge, names, pins in labels:
        colour = colours.setdefault(" ".join(names), PORT_COLOURS[len(colours) % len(PORT_COLOURS)])
        normal_x, normal_y = edges[edge][2]
        pen = pya.QPen(qcolour(colour))
        pen.setWidthF(1.2)
        painter.setPen(pen)
        for _, x, y in pins:
            px, py = frame.point(x, y)
            painter.drawLine(pya.QPointF(px, py), pya.QPointF(px + 6 * normal_x, py - 6 * normal_y))
        along = sorted(x if normal_x == 0 else y for _, x, y in pins)[len(pins) // 2]
        placed[edge].append((along, names, colour))

    # labels pushed apart along their edge
    for edge, items in placed.items():
        (xa, ya), (xb, yb), (normal_x, normal_y) = edges[edge]
        horizontal = normal_x == 0
        items.sort(key=lambda item: item[0] if horizontal else -item[0])
        end = -1e9
        for along, names, colour in items:
            lines = []
            for name in names:
                if lines and len(lines[-1]) + len(name) < 22:
                    lines[-1] += " " + name
                else:
                    lines.append(name)
            size = 11
            if horizontal:
                px, py = frame.point(along, ya)
                extent = max(text_width(font(size), line) for line in lines)
                px = max(px, end + extent / 2 + 4)
                end = px + extent / 2
                for index, line in enumerate(lines):
                    step = 11 + index * 13
                    draw_text(painter, px, py - normal_y * step, line, size, colour, align="centre")
            else:
                px, py = frame.point(xa, along)
                extent = 13 * len(lines)
                py = max(py, end + 4)
                end = py + extent
                for index, line in enumerate(lines):
                    draw_text(painter, px + 9 * normal_x, py + 6 + index * 13, line, size, colour,
                              align="left" if normal_x > 0 else "right")


def macro_boxes(design, masters):
    boxes = []
    for name, master, x, y, orient in design.components:
        if is_macro(masters, master):
            boxes.append((name, master, footprint(masters, master, x, y, orient)))
    return boxes


def short_name(name):
    parts = [part for part in name.replace("\\", "").split(".") if part != "u_mem"]
    return parts[-1] if parts else name


def find_channels(design, partitions):
    edges = die_edges(design.outline)
    found = []
    for name, box in partitions:
        x0, y0, x1, y1 = box
        for side in ("west", "east", "south", "north"):
            vertical_side = side in ("west", "east")
            sign = 1 if side in ("east", "north") else -1
            face = {"west": x0, "east": x1, "south": y0, "north": y1}[side]
            low, high = (y0, y1) if vertical_side else (x0, x1)
            # a partition beside this one or the die edge, whichever is nearer; a
            # partition off to the side only where neither is in reach
            best = None
            aside = None
            for other, (ox0, oy0, ox1, oy1) in partitions:
                if other == name:
                    continue
                facing = {"west": ox1, "east": ox0, "south": oy1, "north": oy0}[side]
                gap = (facing - face) * sign
                if not 0 < gap <= CHANNEL_WIDEST:
                    continue
                other_low, other_high = (oy0, oy1) if vertical_side else (ox0, ox1)
                if other_low < high and other_high > low:
                    if best is None or gap < best[0]:
                        best = (gap, other)
                elif aside is None or gap < aside[0]:
                    aside = (gap, other)
            for (xa, ya), (xb, yb), normal in edges:
                if vertical_side and xa == xb and normal[0] == sign:
                    reach = (xa - face) * sign
                    spans = min(ya, yb) < high and max(ya, yb) > low
                elif not vertical_side and ya == yb and normal[1] == sign:
                    reach = (ya - face) * sign
                    spans = min(xa, xb) < high and max(xa, xb) > low
                else:
                    continue
                if spans and 0 < reach <= CHANNEL_WIDEST and (best is None or reach < best[0]):
                    best = (reach, None)
            best = best or aside
            if best is None or best[0] < CHANNEL_NARROWEST:
                continue
            gap, other = best
            near, far = sorted((face, face + sign * gap))
            box_strip = (near, low, far, high) if vertical_side else (low, near, high, far)
            found.append([box_strip, gap, vertical_side])

    # one strip for each channel: duplicates and neighbours in line are joined
    channels = []
    for strip, gap, vertical_side in sorted(found, key=lambda item: item[0]):
        for channel in channels:
            box, _, same = channel
            across = (0, 2) if vertical_side else (1, 3)
            along = (1, 3) if vertical_side else (0, 2)
            if same == vertical_side and abs(box[across[0]] - strip[across[0]]) < 0.01 \
                    and abs(box[across[1]] - strip[across[1]]) < 0.01 \
                    and strip[along[0]] <= box[along[1]] + CHANNEL_WIDEST:
                merged = list(box)
                merged[along[0]] = min(box[along[0]], strip[along[0]])
                merged[along[1]] = max(box[along[1]], strip[along[1]])
                channel[0] = tuple(merged)
                break
        else:
            channels.append([strip, gap, vertical_side])
    return channels


def legend_box(frame, mask, width, height):
    # the top-right corner of the layout where the die leaves it free
    margin = 10
    left = frame.left + frame.width - width - margin
    top = frame.top + margin
    rows = slice(int((top - frame.top) * SAMPLES), int((top + height - frame.top) * SAMPLES))
    columns = slice(int((left - frame.left - 70) * SAMPLES), int((left + width - frame.left) * SAMPLES))
    if left - 70 > frame.left and height + 2 * margin < frame.height and not mask[rows, columns].any():
        return left, top
    return None


def draw_legend(painter, left, top, title, entries, notes, width, scale):
    # entries of (box, outline or dash, colour, text, figure)
    painter.fillRect(pya.QRectF(left, top, width, legend_height(entries, notes)), qcolour("#ffffff", 235))
    painter.setPen(qcolour("#808080"))
    painter.setBrush(pya.QBrush())
    painter.drawRect(pya.QRectF(left, top, width, legend_height(entries, notes)))
    y = top + 14
    draw_text(painter, left + 8, y, title, 12, bold=True)
    y += 19
    for kind, colour, text, figure in entries:
        swatch = pya.QRectF(left + 8, y - 6, 14, 12)
        if kind == "box":
            painter.fillRect(swatch, qcolour(colour))
        elif kind == "outline":
            painter.fillRect(swatch, qcolour(colour))
            painter.setPen(qcolour("#303030"))
            painter.drawRect(swatch)
        else:
            pen = pya.QPen(qcolour(colour))
            pen.setStyle(pya.Qt.DashLine)
            painter.setPen(pen)
            painter.drawRect(swatch)
        draw_text(painter, left + 28, y, text, 11)
        if figure:
            draw_text(painter, left + width - 8, y, figure, 11, "#404040", align="right")
        y += 16
    y += 2
    for note in notes:
        draw_text(painter, left + 8, y, note, 10, "#404040")
        y += 14
    bar = 10 ** math.floor(math.log10(90 / scale))
    for step in (5, 2):
        if step * bar * scale <= 90:
            bar *= step
            break
    pen = pya.QPen(qcolour("#000000"))
    pen.setWidthF(2)
    painter.setPen(pen)
    painter.drawLine(pya.QPointF(left + 8, y + 2), pya.QPointF(left + 8 + bar * scale, y + 2))
    draw_text(painter, left + 14 + bar * scale, y + 2, f"{bar:g} um", 10)


def legend_height(entries, notes):
    return 33 + 16 * len(entries) + 2 + 14 * len(notes) + 16


def legend_name(group):
    if group in SPECIAL_GROUPS:
        return group
    return f"{DESCRIPTIONS.get(group, group)} ({group.split('.')[-1]})"


def count_text(count):
    return f"{count / 1000:.1f}k" if count >= 1000 else str(count)


def placement_picture(design, masters, target, width, partition_master):
    groups = seed_groups(design, masters)
    named = sum(1 for group in groups.values() if group)
    groups, lost = spread_groups(groups, design.nets)
    sizes = Counter(groups.values())
    order = [group for group, _ in sizes.most_common() if group not in SPECIAL_GROUPS]
    colours = {group: GROUP_COLOURS[number % len(GROUP_COLOURS)] for number, group in enumerate(order)}
    order += [group for group in SPECIAL_GROUPS if group in sizes]
    colours.update(SPECIAL_GROUPS)
    print(f"layout_pictures: {design.name}: {len(groups)} cells, {named} grouped by name, "
          f"{len(groups) - named - lost} by connection, {lost} left over")
    for group in order:
        print(f"  {group:24s} {sizes[group]:7d}")

    # room for port labels on the sides of the bounding box that hold ports
    x0, x1 = min(x for x, _ in design.outline), max(x for x, _ in design.outline)
    y1 = max(y for _, y in design.outline)
    scale = width / (x1 - x0)
    west = any(x < x0 + 1.0 for _, x, _ in design.pins)
    east = any(x > x1 - 1.0 for _, x, _ in design.pins)
    north = any(y > y1 - 1.0 for _, _, y in design.pins)
    frame = Frame(design.outline, scale, 48 if west else 16, 58 if north else 34)
    mask = outline_mask(frame, design.outline)
    labels = numpy.where(mask, 1, 0).astype(numpy.uint8)
    index = {group: number + 2 for number, group in enumerate(order)}
    for name, master, x, y, orient in design.components:
        group = groups.get(name)
        if group is None:
            continue
        x0, y0, x1, y1 = footprint(masters, master, x, y, orient)
        row0, column0 = sample_index(frame, x0, y1)
        row1, column1 = sample_index(frame, x1, y0)
        labels[row0:max(row1, row0 + 1), column0:max(column1, column0 + 1)] = index[group]
    palette = numpy.array([rgb(OUTSIDE_COLOUR), rgb(CORE_COLOUR)] + [rgb(colours[group]) for group in order],
                          numpy.float32)
    raster = to_qimage(downsample(palette[labels]))

    boxes = macro_boxes(design, masters)
    partitions = [(name, box) for name, master, box in boxes if master == partition_master]
    srams = [(name, master, box) for name, master, box in boxes if master != partition_master]

    entries = [("box", colours[group], legend_name(group), count_text(sizes[group])) for group in order]
    for master in sorted({master for _, master, _ in srams}):
        count = sum(1 for _, other, _ in srams if other == master)
        entries.append(("outline", SRAM_COLOUR, f"SRAM {master}", f"x{count}"))
    if partitions:
        entries.append(("outline", PARTITION_COLOUR, f"partition {partition_master}", f"x{len(partitions)}"))
    channels = find_channels(design, partitions) if partitions else []
    if channels:
        entries.append(("dash", CHANNEL_COLOUR, "channel, with its width", ""))
    notes = ["unnamed cells take the group of the", "cells they connect to; fill, decap",
             "and taps are not drawn; ports are", "ticks on the edge, by interface"]
    legend_width = 16 + max(text_width(font(11), entry[2]) for entry in entries) + 28 + 40
    legend_width = max(legend_width, 230)
    height = legend_height(entries, notes)
    corner = legend_box(frame, mask, legend_width, height)
    picture_width = frame.left + frame.width + (48 if east else 16)
    if corner is None:
        corner = (picture_width, frame.top)
        picture_width += legend_width + 12
    picture_height = max(frame.top + frame.height + 44, corner[1] + height + 10)

    image = pya.QImage(picture_width, picture_height, pya.QImage.Format_RGB32)
    image.fill(qcolour("#ffffff"))
    painter = pya.QPainter(image)
    painter.setRenderHint(pya.QPainter.Antialiasing, True)
    painter.drawImage(pya.QPoint(frame.left, frame.top), raster)

    # die, SRAMs, partitions
    painter.setBrush(pya.QBrush())
    painter.setPen(qcolour("#404040"))
    polygon = pya.QPolygonF([pya.QPointF(*frame.point(x, y)) for x, y in design.outline])
    painter.drawPolygon(polygon)
    for name, master, box in srams:
        rect = frame.rect(*box)
        painter.fillRect(rect, qcolour(SRAM_COLOUR))
        painter.setPen(qcolour("#303030"))
        painter.drawRect(rect)
    names = Counter(short_name(name) for name, _, _ in srams)
    for name, master, box in srams:
        label = short_name(name)
        rect = frame.rect(*box)
        if names[label] == 1 and rect.height > 40:
            draw_text(painter, rect.center().x, rect.center().y, label, 10, "#202020", align="centre",
                      angle=-90 if rect.height > rect.width else 0)
    for name, box in partitions:
        rect = frame.rect(*box)
        painter.fillRect(rect, qcolour(PARTITION_COLOUR))
        pen = pya.QPen(qcolour("#1b365d"))
        pen.setWidthF(1.5)
        painter.setPen(pen)
        painter.drawRect(rect)
        draw_text(painter, rect.center().x, rect.center().y - 9, name, 18, "#1b365d", bold=True, align="centre")
        draw_text(painter, rect.center().x, rect.center().y + 11, partition_master, 11, "#1b365d", align="centre")

    for strip, gap, vertical_side in channels:
        rect = frame.rect(*strip)
        pen = pya.QPen(qcolour(CHANNEL_COLOUR))
        pen.setStyle(pya.Qt.DashLine)
        pen.setWidthF(1.0)
        painter.setPen(pen)
        painter.setBrush(pya.QBrush())
        painter.drawRect(rect)
        draw_text(painter, rect.center().x, rect.center().y, f"channel {gap:.2f} um", 10, CHANNEL_COLOUR,
                  align="centre", angle=-90 if vertical_side else 0, backdrop="#ffffff")

    draw_ports(painter, frame, design)
    draw_text(painter, frame.left, 16, f"{design.name}: placement, cells coloured by hierarchy", 14, bold=True)
    draw_legend(painter, corner[0], corner[1], "hierarchy", entries, notes, legend_width, scale)
    painter.end()
    save(image, target)


# congestion: share of the free tracks that the global route takes, the
# busier direction of each gcell
HEAT = [(0.0, "#ffffe5"), (0.25, "#fee391"), (0.5, "#fe9929"), (0.75, "#d7301f"), (1.0, "#7f0000")]
OVERFLOW_COLOUR = "#0066ff"
BLOCKED_COLOUR = "#9e9e9e"


def heat(values):
    stops = numpy.array([stop for stop, _ in HEAT])
    colours = numpy.array([rgb(colour) for _, colour in HEAT], numpy.float32)
    clipped = numpy.clip(values, 0.0, 1.0)
    return numpy.stack([numpy.interp(clipped, stops, colours[:, channel]) for channel in range(3)], axis=-1)


def read_gcells(path):
    header = {}
    rows = []
    for number, line in enumerate(read(path).splitlines(), 1):
        words = line.split()
        if not words or words[0] == "#":
            continue
        if words[0] in ("design", "units", "grid_x", "grid_y"):
            header[words[0]] = words[1:]
            continue
        if len(words) != 9:
            fail(f"{path}:{number}: cannot read {line[:60]}")
        rows.append([int(word) for word in words])
    for key in ("design", "units", "grid_x", "grid_y"):
        if key not in header:
            fail(f"no {key} line in {path}")
    units = float(header["units"][0])
    grid_x = numpy.array([int(word) for word in header["grid_x"]]) / units
    grid_y = numpy.array([int(word) for word in header["grid_y"]]) / units
    table = numpy.array(rows)
    if len(table) != len(grid_x) * len(grid_y):
        fail(f"{path} has {len(table)} gcells, not {len(grid_x)} x {len(grid_y)}")
    return header["design"][0], grid_x, grid_y, table


def congestion_picture(design, masters, target, width, gcells):
    name, grid_x, grid_y, table = read_gcells(gcells)
    if name != design.name:
        fail(f"{gcells} is of {name}, not of {design.name}")
    columns, rows = len(grid_x), len(grid_y)
    share = numpy.full((columns, rows), numpy.nan)
    overflow = numpy.zeros((columns, rows), bool)
    for i, j, h_capacity, h_blocked, h_used, v_capacity, v_blocked, v_used, flag in table:
        shares = [(used - blocked) / (capacity - blocked) for capacity, blocked, used in
                  ((h_capacity, h_blocked, h_used), (v_capacity, v_blocked, v_used)) if capacity > blocked]
        if shares:
            share[i, j] = max(shares)
        overflow[i, j] = flag > 0
    known = share[~numpy.isnan(share)]
    if not known.size:
        fail(f"no gcell of {gcells} has a free track")
    print(f"layout_pictures: {design.name}: {columns} x {rows} gcells, {int(overflow.sum())} over capacity, "
          f"median {numpy.median(known):.0%}, 98th percentile {numpy.percentile(known, 98):.0%}")

    scale = width / (max(x for x, _ in design.outline) - min(x for x, _ in design.outline))
    frame = Frame(design.outline, scale, 20, 34)
    mask = outline_mask(frame, design.outline)
    sample_x = frame.x0 + (numpy.arange(frame.width * SAMPLES) + 0.5) / (scale * SAMPLES)
    sample_y = frame.y1 - (numpy.arange(frame.height * SAMPLES) + 0.5) / (scale * SAMPLES)
    column = numpy.clip(numpy.searchsorted(grid_x, sample_x, side="right") - 1, 0, columns - 1)
    row = numpy.clip(numpy.searchsorted(grid_y, sample_y, side="right") - 1, 0, rows - 1)
    values = share[column[numpy.newaxis, :], row[:, numpy.newaxis]]
    over = overflow[column[numpy.newaxis, :], row[:, numpy.newaxis]]
    pixels = heat(numpy.nan_to_num(values))
    pixels[numpy.isnan(values)] = rgb(BLOCKED_COLOUR)
    pixels[over] = rgb(OVERFLOW_COLOUR)
    pixels[~mask] = rgb(OUTSIDE_COLOUR)
    raster = to_qimage(downsample(pixels))

    legend_width = 230
    picture_width = frame.left + frame.width + 20 + legend_width + 12
    picture_height = frame.top + frame.height + 20
    image = pya.QImage(picture_width, picture_height, pya.QImage.Format_RGB32)
    image.fill(qcolour("#ffffff"))
    painter = pya.QPainter(image)
    painter.setRenderHint(pya.QPainter.Antialiasing, True)
    painter.drawImage(pya.QPoint(frame.left, frame.top), raster)
    painter.setBrush(pya.QBrush())
    painter.setPen(qcolour("#404040"))
    painter.drawPolygon(pya.QPolygonF([pya.QPointF(*frame.point(x, y)) for x, y in design.outline]))
    pen = pya.QPen(qcolour("#1b365d"))
    pen.setWidthF(1.2)
    painter.setPen(pen)
    for _, _, box in macro_boxes(design, masters):
        painter.drawRect(frame.rect(*box))

    # a mark on each gcell over capacity, which is too small to see
    for i, j in zip(*numpy.nonzero(overflow)):
        x = (grid_x[i] + (grid_x[i + 1] if i + 1 < columns else frame.x1)) / 2
        y = (grid_y[j] + (grid_y[j + 1] if j + 1 < rows else frame.y1)) / 2
        px, py = frame.point(x, y)
        painter.fillRect(pya.QRectF(px - 2.5, py - 2.5, 5, 5), qcolour(OVERFLOW_COLOUR))
    draw_text(painter, frame.left, 16, f"{design.name}: global-route congestion by gcell", 14, bold=True)

    # colour bar
    left = frame.left + frame.width + 20
    top = frame.top
    bar_height = 200
    draw_text(painter, left, top + 8, "tracks used of the free ones,", 11)
    draw_text(painter, left, top + 22, "busier direction", 11)
    bar_top = top + 38
    steps = numpy.linspace(1.0, 0.0, bar_height)
    bar = heat(steps)
    for index, colour in enumerate(bar):
        painter.fillRect(pya.QRectF(left, bar_top + index, 18, 1), pya.QColor(*[int(value) for value in colour]))
    painter.setPen(qcolour("#404040"))
    painter.drawRect(pya.QRectF(left, bar_top, 18, bar_height))
    for fraction in (0.0, 0.25, 0.5, 0.75, 1.0):
        y = bar_top + (1.0 - fraction) * bar_height
        painter.drawLine(pya.QPointF(left + 18, y), pya.QPointF(left + 22, y))
        draw_text(painter, left + 26, y, f"{fraction:.0%}", 11)
    y = bar_top + bar_height + 20
    keys = [(OVERFLOW_COLOUR, "over capacity on a layer")]
    if numpy.isnan(share).any():
        keys.append((BLOCKED_COLOUR, "no free track"))
    for colour, text in keys:
        painter.fillRect(pya.QRectF(left, y - 6, 18, 12), qcolour(colour))
        draw_text(painter, left + 26, y, text, 11)
        y += 18
    painter.setPen(pen)
    painter.drawRect(pya.QRectF(left, y - 6, 18, 12))
    draw_text(painter, left + 26, y, "macro", 11)
    y += 26
    cell = (grid_x[1] - grid_x[0]) if columns > 1 else 0
    for note in (f"{columns} x {rows} gcells of {cell:.2f} um",
                 f"{int(overflow.sum())} gcells over capacity",
                 f"median {numpy.median(known):.0%}, 98th percentile {numpy.percentile(known, 98):.0%}",
                 "global route of the final placement,", "without timing, with the flow's", "layer adjustments"):
        draw_text(painter, left, y, note, 10, "#404040")
        y += 14
    painter.end()
    save(image, target)


def save(image, target):
    image.setText("Software", "scripts/layout_pictures.py")
    if not image.save(target, "PNG"):
        fail(f"cannot write {target}")
    print(f"layout_pictures: wrote {target}, {image.width()} x {image.height()} pixels")


kind = setting("mode")
if kind not in ("placement", "congestion"):
    fail(f"mode {kind} is neither placement nor congestion")
lef_masters = read_lefs(setting("lef_paths").split())
level = read_def(setting("def_path"), kind == "placement")
if kind == "placement":
    placement_picture(level, lef_masters, setting("picture"), float(setting("width", "560")),
                      setting("partition", ""))
else:
    congestion_picture(level, lef_masters, setting("picture"), float(setting("width", "560")), setting("gcells"))
