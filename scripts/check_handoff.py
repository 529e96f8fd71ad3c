#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

import klayout.db as db

CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift", "capture", "bist")

# positions in um, times in ps
PIN_TOLERANCE = 0.010
TIME_TOLERANCE = 10.0
TIME_SHARE = 0.03

failures = []


def fail(message):
    failures.append(message)


def stop(message):
    for text in failures + [message]:
        print(f"check_handoff: {text}")
    sys.exit(1)


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        stop(f"cannot read {path}: {error}")


def bits(names):
    return sorted(names, key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])


def listed(names, count=5):
    names = bits(names)
    more = f" and {len(names) - count} more" if len(names) > count else ""
    return ", ".join(names[:count]) + more


# LEF
def read_lef(path):
    macro = None
    pins = {}
    pin = None
    layer = None
    section = None
    obstructions = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        try:
            if keyword == "MACRO":
                if macro is not None:
                    stop(f"{path}:{number}: a second MACRO")
                macro = {"name": words[1], "size": None, "origin": (0.0, 0.0)}
            elif macro is None:
                continue
            elif keyword == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
            elif keyword == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": [], "outlines": []}
                pins[words[1]] = pin
                section = "pin"
            elif keyword == "OBS":
                section = "obs"
            elif keyword == "DIRECTION" and section == "pin":
                pin["direction"] = words[1]
            elif keyword == "USE" and section == "pin":
                pin["use"] = words[1]
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT" and section == "pin":
                values = [float(word) for word in words[1:5]]
                pin["shapes"].append((layer, min(values[0], values[2]), min(values[1], values[3]),
                                      max(values[0], values[2]), max(values[1], values[3])))
                pin["outlines"].append((layer, rectangle_points(values)))
            elif keyword == "POLYGON" and section == "pin":
                pin["outlines"].append((layer, polygon_points(words[1:words.index(";")])))
            elif keyword == "RECT" and section == "obs":
                obstructions.append((layer, rectangle_points([float(word) for word in words[1:5]])))
            elif keyword == "POLYGON" and section == "obs":
                obstructions.append((layer, polygon_points(words[1:words.index(";")])))
            elif keyword in ("VIA", "PATH") and section in ("pin", "obs"):
                stop(f"{path}:{number}: {keyword} shapes are not checked")
            elif keyword == "END" and len(words) > 1 and pin is not None and words[1] in pins:
                section = None
        except (IndexError, ValueError):
            stop(f"{path}:{number}: cannot parse '{line.strip()}'")
    if macro is None or macro["size"] is None:
        stop(f"{path}: no MACRO with a SIZE")
    macro["pins"] = pins
    macro["obstructions"] = obstructions
    return macro


def rectangle_points(values):
    x1, y1, x2, y2 = values
    return [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]


def polygon_points(words):
    values = [float(word) for word in words]
    if len(values) < 8 or len(values) % 2:
        raise ValueError
    return list(zip(values[0::2], values[1::2]))


# die polygon of a DEF in microns, from its header
def read_die(path):
    units = None
    statement = None
    try:
        with open(path) as source:
            for line in source:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[:1] == ["DIEAREA"] or statement is not None:
                    statement = (statement or "") + line
                    if ";" in line:
                        break
                elif words[:1] in (["COMPONENTS"], ["ROW"], ["TRACKS"], ["PINS"]):
                    break
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    if units is None or statement is None:
        stop(f"{path}: no UNITS or DIEAREA before the rows")
    points = [(float(x) / units, float(y) / units)
              for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)]
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = rectangle_points([x1, y1, x2, y2])
    if len(points) < 4:
        stop(f"{path}: cannot parse '{statement.strip()}'")
    return points


# shapes in nm, where klayout's regions take integers
def region(points, left=0.0, bottom=0.0):
    return db.Region(db.Polygon([db.Point(round((x - left) * 1000), round((y - bottom) * 1000)) for x, y in points]))


# Verilog ports of one module, one name a bit
def read_ports(path, module):
    text = read_text(path)
    start = re.search(rf"^\s*module\s+{re.escape(module)}\s*\(", text, re.M)
    if start is None:
        stop(f"{path}: no module {module}")
    end = text.find("endmodule", start.end())
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);",
                                              text[start.end():end], re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(value) for value in re.findall(r"\d+", width))
                for index in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{index}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        stop(f"{path}: module {module} has no ports")
    return ports


# Liberty as nested groups
def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", "", read_text(path), flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[(){};:,]|[^\s(){};:,"]+', text)
    position = 0

    def group():
        nonlocal position
        items = []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return items
            name = token
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1]
                position += 2
                if tokens[position] == ";":
                    position += 1
                items.append(("attribute", name, value.strip('"'), None))
            elif tokens[position] == "(":
                position += 1
                arguments = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    items.append(("group", name, arguments, group()))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    items.append(("complex", name, arguments, None))
            else:
                raise ValueError(f"unexpected '{tokens[position]}' after '{name}'")
        return items

    try:
        top = group()
    except (IndexError, ValueError) as error:
        stop(f"{path}: cannot parse: {error}")
    libraries = [item for item in top if item[0] == "group" and item[1] == "library"]
    if len(libraries) != 1:
        stop(f"{path}: {len(libraries)} library groups")
    return libraries[0][3]


def attribute(items, name):
    for kind, key, value, _ in items:
        if kind == "attribute" and key == name:
            return value
    return None


def groups(items, name):
    return [(arguments, body) for kind, key, arguments, body in items if kind == "group" and key == name]


def numbers(text):
    return [float(value) for value in text.split(",") if value.strip()]


def liberty_cell(path, level):
    library = read_liberty(path)
    templates = {}
    for arguments, body in groups(library, "lu_table_template"):
        indices = {key: numbers(arguments_[0]) for kind, key, arguments_, _ in body
                   if kind == "complex" and key.startswith("index_")}
        templates[arguments[0]] = indices
    cells = groups(library, "cell")
    if len(cells) != 1 or cells[0][0][0] != level:
        stop(f"{path}: the library must hold the one cell {level}")
    members = [(arguments, body, None) for arguments, body in groups(cells[0][1], "pin")]
    for _, bus in groups(cells[0][1], "bus"):
        members += [(arguments, body, attribute(bus, "direction")) for arguments, body in groups(bus, "pin")]
    pins = {}
    for arguments, body, bus_direction in members:
        arcs = []
        # the view keeps its early (min) delays in the timing groups that carry an sdf_cond
        for _, timing in groups(body, "timing"):
            arc = {"related": attribute(timing, "related_pin"), "type": attribute(timing, "timing_type"),
                   "early": attribute(timing, "sdf_cond") is not None, "tables": {}}
            for table in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                found = groups(timing, table)
                if not found:
                    continue
                table_arguments, table_body = found[0]
                indices = dict(templates.get(table_arguments[0] if table_arguments else "", {}))
                values = []
                for kind, key, values_, _ in table_body:
                    if kind == "complex" and key.startswith("index_"):
                        indices[key] = numbers(values_[0])
                    elif kind == "complex" and key == "values":
                        values = [numbers(row) for row in values_]
                arc["tables"][table] = (indices, values)
            arcs.append(arc)
        pins[arguments[0]] = {"direction": attribute(body, "direction") or bus_direction, "arcs": arcs}
    return pins


# the entry at the first index of every axis, which must be an ideal
# transition on a transition axis
def first_entry(table, where):
    indices, values = table
    if not values or not values[0]:
        fail(f"{where}: empty table")
        return None
    if indices.get("index_1", [0.0])[0] != 0.0:
        fail(f"{where}: the table starts at a transition of {indices['index_1'][0]}, not 0")
        return None
    return values[0][0]


# GDS
def read_layer_map(technology):
    text = read_text(technology)
    found = re.search(r"layer_map\(([^)]*'[^)]*)\)", text)
    if found is None:
        stop(f"{technology}: no layer map")
    layers = {}
    for name, layer, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", found.group(1)):
        layers[name] = (int(layer), int(datatype))
    for required in ("DIEAREA",):
        if required not in layers:
            stop(f"{technology}: the layer map has no {required}")
    return layers


def read_gds(path, level, layer_map):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        stop(f"cannot read {path}: {error}")
    cell = layout.cell(level)
    if cell is None:
        stop(f"{path}: no cell {level}")
    if level not in [top.name for top in layout.top_cells()]:
        fail(f"{path}: {level} is not a top cell")

    def shapes(name):
        if name not in layer_map:
            return []
        index = layout.find_layer(*layer_map[name])
        return [] if index is None else list(cell.shapes(index).each())

    boundary = db.Box()
    die = db.Region()
    for shape in shapes("DIEAREA"):
        boundary += shape.bbox()
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            die.insert(shape.polygon.to_dtype(layout.dbu).to_itype(0.001))
    labels = {}
    pins = {}
    for name in layer_map:
        if name.endswith(".LABEL"):
            metal = name[:-len(".LABEL")]
            for shape in shapes(name):
                if shape.is_text():
                    point = shape.text.trans.disp
                    labels.setdefault(shape.text.string, []).append((metal, point.x * layout.dbu, point.y * layout.dbu))
        elif name.endswith(".PIN"):
            metal = name[:-len(".PIN")]
            pins[metal] = [shape.bbox().to_dtype(layout.dbu) for shape in shapes(name) if not shape.is_text()]
    if boundary.empty():
        fail(f"{path}: {level} has no boundary on DIEAREA")
        return None
    return {"boundary": boundary.to_dtype(layout.dbu), "die": die.merged(), "labels": labels, "pins": pins}


def near(a, b):
    return abs(a - b) <= PIN_TOLERANCE


# an abstract that must follow a die polygon: the OVERLAP outline equals
# the die, and no obstruction, outline or pin shape enters the area between
# the die and its bounding box
def check_outline(level, lef, points, gds):
    left = min(x for x, _ in points)
    bottom = min(y for _, y in points)
    die = region(points, left, bottom).merged()
    box = die.bbox()
    notch = db.Region(box) - die
    if (box.width(), box.height()) != tuple(round(value * 1000) for value in lef["size"]):
        fail(f"{level}: LEF SIZE {lef['size'][0]} BY {lef['size'][1]}, the DEF's die box "
             f"{box.width() / 1000} BY {box.height() / 1000}")
    if gds is not None and not (gds["die"].moved(-round(left * 1000), -round(bottom * 1000)) ^ die).is_empty():
        fail(f"{level}: the GDS boundary is not the DEF's die area")

    layers = {}
    for layer, shape in lef["obstructions"]:
        layers.setdefault(layer, db.Region()).insert(region(shape))
    outline = layers.get("OVERLAP", db.Region()).merged()
    if outline.is_empty():
        fail(f"{level}: the LEF has no outline on the OVERLAP layer")
    else:
        # a reader whose technology lacks OVERLAP drops the obstructions after it
        order = [layer for layer, _ in lef["obstructions"]]
        if any(layer != "OVERLAP" for layer in order[order.index("OVERLAP"):]):
            fail(f"{level}: obstructions follow the OVERLAP outline")
        difference = outline ^ die
        if not difference.is_empty():
            where = difference.bbox()
            fail(f"{level}: the OVERLAP outline differs from the DEF's die area over "
                 f"{difference.area() / 1e6:.3f} um2 within ({where.left / 1000}, {where.bottom / 1000}) "
                 f"to ({where.right / 1000}, {where.top / 1000})")
    if not notch.is_empty():
        for layer, shapes in layers.items():
            inside = shapes & notch
            if not inside.is_empty():
                what = "the outline on OVERLAP enters" if layer == "OVERLAP" else f"obstructions on {layer} enter"
                fail(f"{level}: {what} the notch over {inside.area() / 1e6:.3f} um2")
        entering = [name for name, pin in lef["pins"].items()
                    if any(not (region(shape) & notch).is_empty() for _, shape in pin["outlines"])]
        if entering:
            fail(f"{level}: pins enter the notch: {listed(entering)}")
    print(f"{level}: die of {len(points)} vertices from the DEF, notch of {notch.area() / 1e6:.0f} um2 "
          f"checked against {len(layers)} obstructed layers and "
          f"{sum(len(pin['outlines']) for pin in lef['pins'].values())} pin shapes")


def check_level(level, handoff, layer_map, die=None):
    names = [f"{level}.{kind}" for kind in ("gds", "lef", "v")] + ["chain_map.tsv"] \
        + [f"{level}_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")] \
        + [f"{level}_{mode}.sdc" for mode in MODES]
    missing = [name for name in names
               if not os.path.isfile(f"{handoff}/{name}") or not os.path.getsize(f"{handoff}/{name}")]
    if missing:
        fail(f"{level}: missing or empty in {handoff}: {', '.join(missing)}")

    lef = read_lef(f"{handoff}/{level}.lef")
    ports = read_ports(f"{handoff}/{level}.v", level)
    gds = read_gds(f"{handoff}/{level}.gds", level, layer_map)
    liberty = {corner: liberty_cell(f"{handoff}/{level}_{corner}.lib", level) for corner in CORNERS}

    if lef["name"] != level:
        fail(f"{level}: the LEF's macro is {lef['name']}")

    # outline
    width, height = lef["size"]
    if gds is not None:
        box = gds["boundary"]
        if not (near(box.left, lef["origin"][0]) and near(box.bottom, lef["origin"][1])
                and near(box.width(), width) and near(box.height(), height)):
            fail(f"{level}: LEF SIZE {width} BY {height}, GDS boundary {box.left} {box.bottom} {box.right} {box.top}")

    # names and directions
    signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = {name: pin for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    if set(signals) != set(ports):
        fail(f"{level}: LEF pins missing from the netlist: {listed(set(signals) - set(ports))}; "
             f"netlist ports missing from the LEF: {listed(set(ports) - set(signals))}")
    for name in set(signals) & set(ports):
        if (signals[name]["direction"] or "").lower() != ports[name]:
            fail(f"{level}: {name} is {signals[name]['direction']} in the LEF, {ports[name]} in the netlist")
    for corner, pins in liberty.items():
        if set(pins) != set(ports):
            fail(f"{level}: {corner} Liberty pins missing from the netlist: {listed(set(pins) - set(ports))}; "
                 f"netlist ports missing from it: {listed(set(ports) - set(pins))}")
        for name in set(pins) & set(ports):
            if pins[name]["direction"] != ports[name]:
                fail(f"{level}: {name} is {pins[name]['direction']} in the {corner} Liberty, "
                     f"{ports[name]} in the netlist")
    if not supplies:
        fail(f"{level}: the LEF has no supply pins")

    # pins against the GDS labels and pin shapes
    checked = 0
    if gds is not None:
        labels = gds["labels"]
        if set(labels) != set(lef["pins"]):
            fail(f"{level}: LEF pins without a GDS label: {listed(set(lef['pins']) - set(labels))}; "
                 f"GDS labels without a LEF pin: {listed(set(labels) - set(lef['pins']))}")
        for name, pin in lef["pins"].items():
            for metal, x, y in labels.get(name, []):
                shapes = [shape for shape in pin["shapes"] if shape[0] == metal]
                if not shapes:
                    fail(f"{level}: {name} is labelled on {metal} in the GDS, on "
                         f"{', '.join(sorted({shape[0] for shape in pin['shapes']}))} in the LEF")
                    continue
                inside = [shape for shape in shapes if shape[1] - PIN_TOLERANCE <= x <= shape[3] + PIN_TOLERANCE
                          and shape[2] - PIN_TOLERANCE <= y <= shape[4] + PIN_TOLERANCE]
                if not inside:
                    fail(f"{level}: {name}'s GDS label at ({x:.3f}, {y:.3f}) lies outside its LEF shapes on {metal}")
                    continue
                if name in signals:
                    boxes = [box for box in gds["pins"].get(metal, []) if box.contains(db.DPoint(x, y))]
                    if not any(near(box.left, shape[1]) and near(box.bottom, shape[2]) and near(box.right, shape[3])
                               and near(box.top, shape[4]) for box in boxes for shape in inside):
                        fail(f"{level}: {name}'s GDS pin shape on {metal} is not its LEF shape "
                             f"{inside[0][1]} {inside[0][2]} {inside[0][3]} {inside[0][4]}")
                        continue
                checked += 1
    print(f"{level}: outline {width} x {height} um, {len(signals)} signal and {len(supplies)} supply pins, "
          f"{checked} pin labels placed on their LEF shapes")
    if die is not None:
        check_outline(level, lef, read_die(die), gds)
    return liberty["slow"]


# spares of the map against a level's netlist
SPARE_COLUMNS = ["level", "group", "instance", "cell", "x", "y", "orient", "state", "stands_for"]
SPARE_NAME = re.compile(r"spare_\d{3}_\w+")
TIE_CELL = re.compile(r"TIE(HI|LO)")


def read_spare_map(path):
    spares = {}
    header = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            header = fields
            if header != SPARE_COLUMNS:
                stop(f"{path}:{number}: columns {' '.join(header)}, not {' '.join(SPARE_COLUMNS)}")
            continue
        if len(fields) != len(SPARE_COLUMNS):
            stop(f"{path}:{number}: {len(fields)} fields, not {len(SPARE_COLUMNS)}")
        level, _, instance, cell, x, y, _, state, stands_for = fields
        try:
            float(x), float(y)
        except ValueError:
            stop(f"{path}:{number}: unreadable place {x} {y}")
        if state not in ("used", "free"):
            stop(f"{path}:{number}: state {state}, not used or free")
        if (state == "free") != (stands_for == "-"):
            fail(f"the spare map has {level} {instance} {state}, standing for '{stands_for}'")
        if instance in spares.setdefault(level, {}):
            fail(f"the spare map lists {level} {instance} twice")
        spares[level][instance] = {"cell": cell, "state": state, "stands_for": stands_for}
    if header is None:
        stop(f"{path} has no column line")
    return spares


# output pins of the cells, from their LEF
def read_outputs(paths):
    outputs = {}
    for path in paths:
        macro = None
        pin = None
        for line in read_text(path).splitlines():
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
                outputs[macro] = set()
            elif macro is not None and words[0] == "PIN" and len(words) > 1:
                pin = words[1]
            elif pin is not None and words[:2] == ["DIRECTION", "OUTPUT"]:
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return outputs


VERILOG_TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|(\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[(){}\[\]:;,.=#])",
                           re.S)


# a module's cells and the pins and ports on each net, one name a bit
def read_netlist(path, module):
    text = read_text(path)
    tokens = []
    position = 0
    while position < len(text):
        found = VERILOG_TOKEN.match(text, position)
        if found is None:
            stop(f"{path}: cannot read '{text[position:position + 40]}'")
        if found.group(1):
            tokens.append(found.group(1))
        position = found.end()
    try:
        start = next(index for index in range(len(tokens) - 1) if tokens[index:index + 2] == ["module", module])
        end = tokens.index("endmodule", start)
    except (StopIteration, ValueError):
        stop(f"{path}: no module {module}")
    tokens = tokens[start:end]
    index = tokens.index(";") + 1
    widths = {}
    cells = {}
    connections = {}
    alias = {}

    def plain(name):
        return name[1:] if name.startswith("\\") else name

    def root(net):
        while alias.get(net, net) != net:
            net = alias[net]
        return net

    # the bits that an expression names, most significant first
    def net_bits(expression):
        found = []
        position = 0
        while position < len(expression):
            token = expression[position]
            if token in ("{", "}", ","):
                position += 1
                continue
            if re.match(r"\d", token):
                position += 1
                continue
            name = plain(token)
            if position + 1 < len(expression) and expression[position + 1] == "[":
                close = expression.index("]", position)
                numbers = [int(value) for value in expression[position + 2:close] if value != ":"]
                high, low = numbers[0], numbers[-1]
                step = -1 if high >= low else 1
                found += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                position = close + 1
            elif name in widths:
                high, low = widths[name]
                step = -1 if high >= low else 1
                found += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                position += 1
            else:
                found.append(name)
                position += 1
        return found

    try:
        while index < len(tokens):
            statement_end = tokens.index(";", index)
            statement = tokens[index:statement_end]
            index = statement_end + 1
            if not statement:
                continue
            keyword = statement[0]
            if keyword in ("input", "output", "inout", "wire"):
                names = statement[1:]
                width = None
                if names and names[0] == "[":
                    width = (int(names[1]), int(names[3]))
                    names = names[5:]
                for name in names:
                    if name == ",":
                        continue
                    if width:
                        widths[plain(name)] = width
                    if keyword != "wire":
                        for bit in net_bits([name]):
                            connections.setdefault(bit, []).append(("PORT", bit))
            elif keyword == "assign":
                equals = statement.index("=")
                for left, right in zip(net_bits(statement[1:equals]), net_bits(statement[equals + 1:])):
                    left, right = root(left), root(right)
                    if left != right:
                        alias[left] = right
            else:
                name = plain(statement[1])
                cells[name] = keyword
                position = 3
                while position < len(statement) - 1:
                    if statement[position] == ",":
                        position += 1
                        continue
                    if statement[position] != ".":
                        raise ValueError(statement[position])
                    pin = statement[position + 1]
                    depth = 0
                    close = position + 2
                    while True:
                        depth += {"(": 1, ")": -1}.get(statement[close], 0)
                        if depth == 0:
                            break
                        close += 1
                    for bit in net_bits(statement[position + 3:close]):
                        connections.setdefault(bit, []).append((name, pin))
                    position = close + 1
    except (IndexError, ValueError) as error:
        stop(f"{path}: cannot parse module {module} near '{error}'")
    nets = {}
    for net, pins in connections.items():
        nets.setdefault(root(net), []).extend(pins)
    return cells, nets


# A used spare drives a net with a load and a free one drives none. A tie
# is used once its net reaches a port, a cell other than a spare, or a used
# spare.
def check_spares(level, listed_spares, handoff, outputs):
    cells, nets = read_netlist(f"{handoff}/{level}.v", level)
    spares = {name: cell for name, cell in cells.items() if SPARE_NAME.fullmatch(name)}
    if not listed_spares:
        fail(f"{level}: the spare map lists no spares")
    missing = set(listed_spares) - set(cells)
    unlisted = set(spares) - set(listed_spares)
    if missing:
        fail(f"{level}: spares of the map missing from the netlist: {listed(missing)}")
    if unlisted:
        fail(f"{level}: spares of the netlist missing from the map: {listed(unlisted)}")
    differing = [name for name in set(listed_spares) & set(cells) if cells[name] != listed_spares[name]["cell"]]
    if differing:
        fail(f"{level}: spares whose cell differs between the map and the netlist: "
             + ", ".join(f"{name} {listed_spares[name]['cell']} against {cells[name]}" for name in bits(differing)[:5]))

    on_pin = {}
    for net, pins in nets.items():
        for pin in pins:
            on_pin.setdefault(pin, []).append(net)

    def loads(name):
        if cells[name] not in outputs:
            stop(f"{level}: {cells[name]} of {name} is in none of the cell LEF files")
        found = []
        for pin in outputs[cells[name]]:
            for net in on_pin.get((name, pin), []):
                found += [other for other in nets[net] if other != (name, pin)]
        return found

    present = [name for name in listed_spares if name in spares]
    states = {name: "used" if loads(name) else "free" for name in present if not TIE_CELL.match(cells[name])}
    for name in present:
        if TIE_CELL.match(cells[name]):
            used = any(other == "PORT" or other not in spares or states.get(other) == "used"
                       for other, _ in loads(name))
            states[name] = "used" if used else "free"
    wrong = [name for name in present if states[name] != listed_spares[name]["state"]]
    for name in bits(wrong)[:10]:
        fail(f"{level}: {name} is {listed_spares[name]['state']} in the spare map, but its output drives "
             + ("a load" if states[name] == "used" else "no load") + " in the netlist")
    if len(wrong) > 10:
        fail(f"{level}: {len(wrong) - 10} more spares whose state differs from the netlist")
    used = sum(1 for state in states.values() if state == "used")
    print(f"{level}: {len(listed_spares)} spares of the map and {len(spares)} of the netlist compared, "
          f"{used} used and {len(states) - used} free by the netlist's connections")


# routed timing against the slow view
def read_reports(path):
    text = read_text(path)
    decoder = json.JSONDecoder()
    checks = []
    sampled = None
    position = 0
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position >= len(text):
            break
        try:
            document, position = decoder.raw_decode(text, position)
            if "checks" in document:
                checks += document["checks"]
            else:
                sampled = set(document["inputs"]) | set(document["outputs"])
        except (ValueError, KeyError, TypeError) as error:
            stop(f"{path}: cannot parse the report near character {position}: {error}")
    if sampled is None:
        stop(f"{path} does not list the ports it times")
    return checks, sampled


def routed_arcs(checks):
    arcs = {}
    skipped = set()
    for check in checks:
        try:
            kind = check["type"]
            if kind == "check" and check["path_type"] == "max":
                # data arrival plus setup, less the capture clock's insertion
                clock_path = check["target_clock_path"]
                insertion = clock_path[-1]["arrival"] - clock_path[0]["arrival"]
                value = (check["data_arrival_time"] + check["margin"] - insertion) * 1e12
                edge = "rising" if check["target_clock_edge"] == "rise" else "falling"
                key = (check["startpoint"], check["target_clock"], f"setup_{edge}", False)
                arcs[key] = max(arcs.get(key, value), value)
            elif kind == "output_delay":
                # arrival at the port from the launching edge at the clock port
                launch = check["source_clock_path"][0]["arrival"]
                value = (check["data_arrival_time"] - launch) * 1e12
                edge = "rising" if check["source_clock_edge"] == "rise" else "falling"
                early = check["path_type"] == "min"
                key = (check["endpoint"], check["source_clock"], f"{edge}_edge", early)
                arcs[key] = (min if early else max)(arcs.get(key, value), value)
            else:
                # a path under an exception (set_max_delay) has no like in the view
                skipped |= {check["startpoint"], check["endpoint"]}
        except (KeyError, IndexError, TypeError) as error:
            stop(f"a report lacks {error}: {check.get('startpoint')} to {check.get('endpoint')}")
    return arcs, skipped


COMPARED = ("setup_rising", "setup_falling", "rising_edge", "falling_edge")


def check_timing(level, pins, report):
    checks, sampled = read_reports(report)
    arcs, skipped = routed_arcs(checks)
    if not arcs:
        fail(f"{level}: no routed arcs in {report}")
        return

    # every setup and clock-to-output arc of a sampled port has its routed like
    for port in sorted(sampled - skipped):
        if port not in pins:
            fail(f"{level} {port}: no such pin in the view")
            continue
        for arc in pins[port]["arcs"]:
            key = (port, arc["related"], arc["type"], arc["early"])
            if arc["type"] in COMPARED and key not in arcs:
                fail(f"{level} {port} {arc['type']}{' early' if arc['early'] else ''} from {arc['related']}: "
                     f"no routed path")
    compared = worst = 0
    for (port, clock, kind, early), routed in sorted(arcs.items()):
        where = f"{level} {port} {kind}{' early' if early else ''} from {clock}"
        if port not in pins:
            fail(f"{where}: no such pin in the view")
            continue
        values = []
        for arc in pins[port]["arcs"]:
            if arc["related"] != clock or arc["type"] != kind or arc["early"] != early:
                continue
            for name, table in arc["tables"].items():
                value = first_entry(table, f"{where} {name}")
                if value is not None:
                    values.append(value)
        if not values:
            fail(f"{where}: the view has no such arc, routed {routed:.1f} ps")
            continue
        view = min(values) if early else max(values)
        difference = view - routed
        compared += 1
        worst = max(worst, abs(difference))
        if abs(difference) > max(TIME_TOLERANCE, TIME_SHARE * abs(routed)):
            fail(f"{where}: view {view:.1f} ps, routed {routed:.1f} ps")
    if not compared:
        fail(f"{level}: no arc of the slow view compared")
    print(f"{level}: {compared} arcs of the slow view against the routed database, limit {TIME_TOLERANCE:.0f} ps "
          f"or {100 * TIME_SHARE:.0f}%, worst difference {worst:.1f} ps"
          + (f"; not compared, under an exception: {listed(skipped & sampled, 8)}" if skipped & sampled else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="hand-off folder, one subfolder a level")
    parser.add_argument("--tech", required=True, help="KLayout technology with the layer map")
    parser.add_argument("--level", action="append", required=True)
    parser.add_argument("--timing", action="append", default=[], help="LEVEL=REPORT of routed timing")
    parser.add_argument("--die", action="append", default=[], help="LEVEL=DEF whose die area the abstract follows")
    parser.add_argument("--cell-lef", action="append", required=True, help="LEF of the cells, for the spares' outputs")
    options = parser.parse_args()

    if not os.path.isfile(f"{options.dir}/bist_map.tsv"):
        fail(f"no bist_map.tsv in {options.dir}")
    spares = read_spare_map(f"{options.dir}/spare_map.tsv")
    if not spares:
        fail("the spare map is empty")
    for level in set(spares) - set(options.level):
        fail(f"the spare map lists {level}, which is not checked")
    layer_map = read_layer_map(options.tech)
    outputs = read_outputs(options.cell_lef)
    timing = dict(entry.split("=", 1) for entry in options.timing)
    dies = dict(entry.split("=", 1) for entry in options.die)
    for level in options.level:
        pins = check_level(level, f"{options.dir}/{level}", layer_map, dies.get(level))
        check_spares(level, spares.get(level, {}), f"{options.dir}/{level}", outputs)
        if level in timing:
            check_timing(level, pins, timing[level])
    for level in set(timing) - set(options.level):
        stop(f"timing given for {level}, which is not checked")
    for level in set(dies) - set(options.level):
        stop(f"a die area given for {level}, which is not checked")

    for message in failures:
        print(f"check_handoff: {message}")
    print(f"check_handoff: {'FAIL' if failures else 'PASS'} ({len(failures)} faults)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
