#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

import numpy

SPARE_NAME = re.compile(r"spare_(\d{3})_([a-z][a-z0-9]*?)(?:_(\d+))?")
ROUTE = re.compile(r"(?:\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|NEW) [^\s()+;]+"
                   r"(?: [^\s()+;]+| \( (?:-?\d+|\*) (?:-?\d+|\*)(?: -?\d+)? \)"
                   r"| RECT \( -?\d+ -?\d+ -?\d+ -?\d+ \)| \+ SHAPE \w+)*(?: ;)?")
ROUTE_START = re.compile(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD) ")
HEADER_STATEMENTS = {"VERSION", "NAMESCASESENSITIVE", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY",
                     "UNITS", "HISTORY", "DIEAREA", "TRACKS", "GCELLGRID"}
NET_OPTIONS = {"USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "ORIGINAL", "PATTERN", "ESTCAP", "FREQUENCY"}
SCAN_PINS = {"SI", "SE"}
SHOWN = 10


def fail(message):
    print(f"check_spares: {message}")
    sys.exit(1)


def read_masters(lef_files):
    masters = {}
    for path in lef_files:
        name = None
        pin = None
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for line in text.splitlines():
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name = words[1]
                masters[name] = {"class": "", "size": None, "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE" and len(words) >= 4:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) > 1:
                pin = {"direction": "", "use": "SIGNAL"}
                masters[name]["pins"][words[1]] = pin
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == name:
                    name = None
                pin = None
    return masters


# fill, decap and taps are no logic
def is_logic(master_name, master):
    kind = master["class"]
    if not kind.startswith("CORE") or kind in ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL"):
        return False
    return "ENDCAP" not in kind and not re.match(r"(TAPCELL|FILLER|DECAP)", master_name)


def read_def(path, with_nets):
    layout = {"units": None, "rows": [], "components": {}, "nets": {}}
    declared = {}
    section = None
    skipped = None
    statement = []
    net = None
    ended = False
    try:
        source = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")

    def unparsed(number, line):
        fail(f"{path}:{number}: cannot parse '{line.strip()[:160]}'")

    with source:
        for number, line in enumerate(source, 1):
            text = " ".join(line.split())
            if not text or text.startswith("#"):
                continue

            # sections that are not read
            if skipped is not None:
                if text == f"END {skipped}":
                    skipped = None
                continue

            if section is None:
                words = text.split()
                key = words[0]
                if statement:
                    statement += words
                    if words[-1] == ";":
                        statement = []
                    continue
                if key == "END" and words[1:] == ["DESIGN"]:
                    ended = True
                    break
                if key == "UNITS":
                    if words[:3] != ["UNITS", "DISTANCE", "MICRONS"] or len(words) != 5:
                        unparsed(number, line)
                    layout["units"] = float(words[3])
                elif key == "ROW":
                    try:
                        x, y = int(words[3]), int(words[4])
                        count, step = int(words[7]), int(words[11])
                    except (IndexError, ValueError):
                        unparsed(number, line)
                    if words[6] != "DO" or words[-1] != ";":
                        unparsed(number, line)
                    layout["rows"].append((x, y, x + count * step))
                elif key in ("COMPONENTS", "NETS") and (key == "COMPONENTS" or with_nets):
                    if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                        unparsed(number, line)
                    section = key
                    declared[key] = int(words[1])
                elif key in HEADER_STATEMENTS:
                    if words[-1] != ";":
                        statement = words
                else:
                    skipped = key
                continue

            if text == f"END {section}":
                if statement or net is not None:
                    unparsed(number, line)
                section = None
                continue

            if section == "COMPONENTS":
                statement += text.split()
                if statement[-1] != ";":
                    continue
                read_component(statement, layout["components"]) or unparsed(number, line)
                statement = []
                continue

            # nets, whose routes are matched by pattern
            if text.startswith("NEW "):
                if net is None or not ROUTE.fullmatch(text):
                    unparsed(number, line)
                if text.endswith(";"):
                    net = None
                continue
            route = ROUTE_START.search(text)
            head = text[:route.start()].strip() if route else text
            if head:
                net = read_net_tokens(head.split(), net, layout["nets"])
                if net is False:
                    unparsed(number, line)
            if route:
                if net is None or not ROUTE.fullmatch(text[route.start():]):
                    unparsed(number, line)
                if text.endswith(";"):
                    net = None

    if skipped is not None or section is not None or not ended:
        fail(f"{path} is cut short")
    for key, count in declared.items():
        found = len(layout["components"] if key == "COMPONENTS" else layout["nets"])
        if found != count:
            fail(f"{path} declares {count} {key.lower()} and lists {found}")
    if layout["units"] is None:
        fail(f"{path} has no UNITS")
    if "COMPONENTS" not in declared or (with_nets and "NETS" not in declared):
        fail(f"{path} lacks a COMPONENTS or NETS section")
    return layout


def read_component(words, components):
    if len(words) < 4 or words[0] != "-":
        return False
    component = {"master": words[2], "place": None, "orient": None}
    position = 3
    try:
        while words[position] != ";":
            if words[position] != "+":
                return False
            key = words[position + 1]
            if key in ("PLACED", "FIXED", "COVER"):
                if words[position + 2] != "(" or words[position + 5] != ")":
                    return False
                component["place"] = (int(words[position + 3]), int(words[position + 4]))
                component["orient"] = words[position + 6]
                position += 7
            elif key == "UNPLACED":
                position += 2
            elif key in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER"):
                position += 3
            else:
                return False
    except (IndexError, ValueError):
        return False
    if position != len(words) - 1:
        return False
    components[words[1]] = component
    return True


# returns the open net, None once the statement ends, False on a bad token
def read_net_tokens(words, net, nets):
    position = 0
    if words[0] == "-":
        if net is not None or len(words) < 2:
            return False
        net = {"use": "SIGNAL", "pins": []}
        nets[words[1]] = net
        position = 2
    elif net is None:
        return False
    try:
        while position < len(words):
            word = words[position]
            if word == ";":
                return None if position == len(words) - 1 else False
            if word == "(":
                end = words.index(")", position)
                if end - position not in (3, 5):
                    return False
                net["pins"].append((words[position + 1], words[position + 2]))
                position = end + 1
            elif word == "+" and words[position + 1] in NET_OPTIONS:
                if words[position + 1] == "USE":
                    net["use"] = words[position + 2]
                position += 3
            else:
                return False
    except (IndexError, ValueError):
        return False
    return net


def read_mix(entries):
    mix = {}
    for entry in entries:
        found = re.fullmatch(r"([a-z][a-z0-9]*)=(\S+?)(?::(\d+))?", entry)
        if found is None:
            fail(f"cannot read the mix entry '{entry}' (FUNCTION=CELL:COUNT or FUNCTION=CELL)")
        function, cell, count = found.groups()
        if count is None:
            mix[function] = cell
        else:
            for index in range(int(count)):
                mix[f"{function}_{index}"] = cell
    return mix


def footprint(component, masters, units):
    master = masters[component["master"]]
    width, height = master["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["place"]
    return x / units, y / units, x / units + width, y / units + height


def named(name):
    return name.replace("\\", "")


def group_of(name):
    found = SPARE_NAME.fullmatch(name)
    if found is None:
        return None, None
    number, function, index = found.groups()
    return f"spare_{number}", function if index is None else f"{function}_{index}"


def shown(items):
    items = sorted(items)
    more = f" and {len(items) - SHOWN} more" if len(items) > SHOWN else ""
    return ", ".join(items[:SHOWN]) + more


def output_pins(master):
    return [name for name, pin in master["pins"].items()
            if pin["direction"] == "OUTPUT" and pin["use"] not in ("POWER", "GROUND")]


def is_tie(master):
    return master["class"] in ("CORE TIELOW", "CORE TIEHIGH")


# A spare that an ECO used drives a net with a load. A tie is used once its
# net reaches a port, a cell other than a spare, or a used spare.
def spare_states(layout, masters, members):
    components = layout["components"]
    pin_net = {}
    for net_name, net in layout["nets"].items():
        for instance, pin in net["pins"]:
            pin_net.setdefault((instance, pin), []).append(net_name)

    def loads(name):
        master = masters[components[name]["master"]]
        found = []
        for pin in output_pins(master):
            for net_name in pin_net.get((name, pin), []):
                found += [other for other in layout["nets"][net_name]["pins"] if other != (name, pin)]
        return found

    states = {}
    for name in members:
        if not is_tie(masters[components[name]["master"]]):
            states[name] = "used" if loads(name) else "free"
    for name in members:
        if is_tie(masters[components[name]["master"]]):
            used = any(instance == "PIN" or instance not in members or states.get(instance) == "used"
                       for instance, _ in loads(name))
            states[name] = "used" if used else "free"
    return states


STATE_COLUMNS = ["instance", "function", "cell", "group", "x_um", "y_um", "state", "stands_for"]


# the ECO's own table of its spares
def read_state_table(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    rows = {}
    header = None
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        fields = line.split("\t")
        if header is None:
            header = fields
            if header != STATE_COLUMNS:
                fail(f"{path}:{number}: columns {' '.join(header)}, not {' '.join(STATE_COLUMNS)}")
            continue
        if len(fields) != len(STATE_COLUMNS):
            fail(f"{path}:{number}: {len(fields)} fields, not {len(STATE_COLUMNS)}")
        row = dict(zip(STATE_COLUMNS, fields))
        try:
            row["x_um"], row["y_um"] = float(row["x_um"]), float(row["y_um"])
        except ValueError:
            fail(f"{path}:{number}: unreadable place {fields[4]} {fields[5]}")
        if row["state"] not in ("used", "free"):
            fail(f"{path}:{number}: state {row['state']}, not used or free")
        if (row["state"] == "free") != (row["stands_for"] == "-"):
            fail(f"{path}:{number}: a {row['state']} spare that stands for '{row['stands_for']}'")
        if row["instance"] in rows:
            fail(f"{path}:{number}: {row['instance']} is listed twice")
        rows[row["instance"]] = row
    if header is None:
        fail(f"{path} has no column line")
    return rows


# the table against the layout: every spare but the ties is listed, as it is
# placed and connected
def compare_states(path, rows, layout, masters, members, states):
    components = layout["components"]
    units = layout["units"]
    plain = {named(name): name for name in members}
    differences = []
    for instance, row in sorted(rows.items()):
        name = plain.get(instance)
        if name is None:
            differences.append(f"{instance} of {path} is no spare of the layout")
            continue
        group, member = group_of(instance)
        master = components[name]["master"]
        left, bottom, right, top = footprint(components[name], masters, units)
        if row["cell"] != master or row["group"] != group or row["function"] not in (member, member.rsplit("_", 1)[0]):
            differences.append(f"{instance} is {row['function']} {row['cell']} of {row['group']} in {path}, "
                               f"{member} {master} of {group} in the layout")
        if not (left - 0.005 <= row["x_um"] <= right + 0.005 and bottom - 0.005 <= row["y_um"] <= top + 0.005):
            differences.append(f"{instance} is at ({row['x_um']:g}, {row['y_um']:g}) in {path}, "
                               f"outside its cell at ({left:.3f}, {bottom:.3f})")
        if row["state"] != states[name]:
            differences.append(f"{instance} is {row['state']} in {path}, but its output drives "
                               + ("a load" if states[name] == "used" else "no load") + " in the layout")
    unlisted = [named(name) for name in members if named(name) not in rows
                and not is_tie(masters[components[name]["master"]])]
    if unlisted:
        differences.append(f"spares missing from {path}: {shown(unlisted)}")
    return differences


def group_centres(groups, components, masters, units):
    centres = []
    for members in groups.values():
        boxes = [footprint(components[name], masters, units) for name in members.values()]
        centres.append(((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                        (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2))
    return numpy.array(centres)


# Manhattan distance of each logic cell to the nearest centre
def nearest_centre(cells, centres):
    nearest = numpy.empty(len(cells))
    for start in range(0, len(cells), 4096):
        chunk = cells[start:start + 4096]
        nearest[start:start + 4096] = (numpy.abs(chunk[:, None, 0] - centres[None, :, 0])
                                       + numpy.abs(chunk[:, None, 1] - centres[None, :, 1])).min(axis=1)
    return nearest


# the corner, west of the east arm and south of the north arm
def corner_limits(layout, masters, corner, path):
    x_limit = y_limit = float("inf")
    if not corner:
        return x_limit, y_limit
    units = layout["units"]
    if not layout["rows"]:
        fail(f"no rows in {path}")
    west = min(row[0] for row in layout["rows"]) / units
    south = min(row[1] for row in layout["rows"]) / units
    partitions = 0
    for component in layout["components"].values():
        if component["master"] != corner:
            continue
        partitions += 1
        left, bottom, right, top = footprint(component, masters, units)
        if left - west > (right - left) / 2:
            x_limit = min(x_limit, left)
        if bottom - south > (top - bottom) / 2:
            y_limit = min(y_limit, bottom)
    if not partitions:
        fail(f"no instance of {corner} in {path}")
    return x_limit, y_limit


# spares by group, and the logic to reach
def survey(layout, masters, x_limit, y_limit):
    found = {"groups": {}, "strays": [], "spare_area": 0.0, "logic_area": 0.0, "logic_names": [],
             "logic_centres": []}
    units = layout["units"]
    for name, component in layout["components"].items():
        master = masters[component["master"]]
        plain = named(name)
        if plain.startswith("spare_"):
            group, member = group_of(plain)
            if group is None:
                found["strays"].append(plain)
                continue
            found["groups"].setdefault(group, {})[member] = name
            width, height = master["size"]
            found["spare_area"] += width * height
            found["logic_area"] += width * height
            continue
        if not is_logic(component["master"], master):
            continue
        width, height = master["size"]
        found["logic_area"] += width * height
        left, bottom, right, top = footprint(component, masters, units)
        x, y = (left + right) / 2, (bottom + top) / 2
        if x < x_limit and y < y_limit:
            found["logic_names"].append(plain)
            found["logic_centres"].append((x, y))
    return found


def read_target(text):
    found = re.fullmatch(r"([a-z][a-z0-9_]*)=(cone|drivers):([^:]+):([0-9.]+)", text)
    if found is None:
        fail(f"cannot read the target '{text}' (NAME=cone:PORTS:UM or NAME=drivers:REGISTERS:UM)")
    name, kind, patterns, reach = found.groups()
    return name, kind, patterns.split(","), float(reach)


def is_register(master):
    return any(pin["use"] == "CLOCK" and pin["direction"] == "INPUT" for pin in master["pins"].values())


# The registers whose D cone starts at the ports, or the last stage ahead of
# the registers' D pins past buffers and delay cells. A port's net is one
# that no cell drives.
def find_targets(layout, masters, kind, patterns):
    components = layout["components"]
    pin_net = {}
    driver = {}
    for net_name, net in layout["nets"].items():
        for instance, pin in net["pins"]:
            pin_net.setdefault((instance, pin), []).append(net_name)
            if instance != "PIN" and masters[components[instance]["master"]]["pins"].get(pin, {}).get("direction") \
                    == "OUTPUT":
                driver[net_name] = instance

    def listed(name):
        return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)

    found = set()
    if kind == "cone":
        waiting = [net_name for net_name, net in layout["nets"].items() if net_name not in driver
                   and any(instance == "PIN" and listed(pin) for instance, pin in net["pins"])]
        seen = set(waiting)
        while waiting:
            for instance, pin in layout["nets"][waiting.pop()]["pins"]:
                if instance == "PIN":
                    continue
                master = masters[components[instance]["master"]]
                if master["pins"].get(pin, {}).get("direction") != "INPUT" or not master["class"].startswith("CORE"):
                    continue
                if is_register(master):
                    if pin == "D":
                        found.add(instance)
                    continue
                for output in output_pins(master):
                    for net_name in pin_net.get((instance, output), []):
                        if net_name not in seen:
                            seen.add(net_name)
                            waiting.append(net_name)
        return found
    for name, component in components.items():
        master = masters[component["master"]]
        if not listed(named(name)) or not is_register(master) or "D" not in master["pins"]:
            continue
        nets = pin_net.get((name, "D"), [])
        while nets and nets[0] in driver:
            stage = driver[nets[0]]
            stage_master = components[stage]["master"]
            if not re.match(r"(BUF|HB)", stage_master):
                found.add(stage)
                break
            inputs = [pin for pin, data in masters[stage_master]["pins"].items() if data["direction"] == "INPUT"
                      and data["use"] not in ("POWER", "GROUND")]
            nets = pin_net.get((stage, inputs[0]), []) if len(inputs) == 1 else []
    return found


def check_placed(layout, masters):
    for name, component in layout["components"].items():
        master = masters.get(component["master"])
        if master is None or master["size"] is None:
            fail(f"{component['master']} of {name} is in none of the LEF files")
        if component["place"] is None:
            fail(f"{name} is not placed")


def check(arguments):
    level = arguments.level
    masters = read_masters(arguments.lef)
    mix = read_mix(arguments.mix)
    layout = read_def(arguments.def_file, with_nets=True)
    units = layout["units"]
    components = layout["components"]
    eco = arguments.base_def is not None
    if arguments.state and not eco:
        fail("--state needs --base-def")
    faults = {}

    def fault(reason, message):
        faults.setdefault(reason, []).append(message)

    check_placed(layout, masters)
    x_limit, y_limit = corner_limits(layout, masters, arguments.corner, arguments.def_file)
    found = survey(layout, masters, x_limit, y_limit)
    groups = found["groups"]
    spare_area, logic_area = found["spare_area"], found["logic_area"]
    logic_names, logic_centres = found["logic_names"], found["logic_centres"]
    for plain in found["strays"]:
        fault("mix", f"{plain} is no spare group's member")
    spare_cells = sum(len(members) for members in groups.values())
    if not groups:
        fault("none", f"no spare cells in {arguments.def_file}")

    # mix of each group
    for group, members in sorted(groups.items()):
        missing = set(mix) - set(members)
        extra = set(members) - set(mix)
        if missing:
            fault("mix", f"{group} lacks {shown(missing)}")
        if extra:
            fault("mix", f"{group} has {shown(extra)} beyond the mix")
        for member in set(mix) & set(members):
            cell = components[members[member]]["master"]
            if cell != mix[member]:
                fault("mix", f"{group}_{member} is {cell}, not {mix[member]}")

    # spares that an ECO used, which are logic now and no longer checked as spares
    spare_instances = {name for members in groups.values() for name in members.values()}
    states = {}
    if eco:
        states = spare_states(layout, masters, spare_instances)
        if arguments.state:
            rows = read_state_table(arguments.state)
            for message in compare_states(arguments.state, rows, layout, masters, spare_instances, states):
                fault("state", message)
    used = {name for name, state in states.items() if state == "used"}
    used_ties = set()
    for name in used:
        master = masters[components[name]["master"]]
        if is_tie(master):
            used_ties.add(f"{group_of(named(name))[0]}_{'low' if master['class'] == 'CORE TIELOW' else 'high'}")

    # inputs on the group's own ties, outputs open
    pin_net = {}
    for net_name, net in layout["nets"].items():
        for instance, pin in net["pins"]:
            pin_net.setdefault((instance, pin), []).append(net_name)
    spare_pins = 0
    for group, members in sorted(groups.items()):
        for tie in ("low", "high"):
            net = layout["nets"].get(f"{group}_{tie}")
            if net is None:
                fault("tie", f"no net {group}_{tie}")
                continue
            if f"{group}_{tie}" in used_ties:
                continue
            foreign = [f"{named(instance)}/{pin}" for instance, pin in net["pins"]
                       if instance not in members.values()]
            if foreign:
                fault("tie", f"{group}_{tie} also reaches {shown(foreign)}")
        for member, name in sorted(members.items()):
            if name in used:
                continue
            master = masters[components[name]["master"]]
            function = member.rsplit("_", 1)[0] if re.search(r"_\d+$", member) else member
            for pin_name, pin in master["pins"].items():
                if pin["use"] in ("POWER", "GROUND"):
                    continue
                spare_pins += 1
                where = f"{named(name)}/{pin_name}"
                nets = pin_net.get((name, pin_name), [])
                if master["class"] in ("CORE TIELOW", "CORE TIEHIGH"):
                    wanted = f"{group}_{'low' if master['class'] == 'CORE TIELOW' else 'high'}"
                    if nets != [wanted]:
                        fault("tie", f"{where} drives {', '.join(nets) or 'no net'}, not {wanted}")
                elif pin["direction"] == "INPUT":
                    wanted = f"{group}_{'high' if function in arguments.tied_high else 'low'}"
                    if nets != [wanted]:
                        fault("tie", f"{where} is on {', '.join(nets) or 'no net'}, not {wanted}")
                elif nets:
                    fault("output", f"{where} drives {', '.join(nets)}")
                for net_name in nets:
                    net = layout["nets"][net_name]
                    clock = net["use"] == "CLOCK"
                    scan = net["use"] == "SCAN"
                    for instance, other in net["pins"]:
                        if instance in spare_instances:
                            continue
                        if instance == "PIN":
                            scan = scan or other.startswith("scan_")
                            continue
                        if instance not in components:
                            fail(f"net {net_name} reaches {instance}, which is not a component")
                        use = masters[components[instance]["master"]]["pins"].get(other, {}).get("use")
                        clock = clock or use == "CLOCK"
                        scan = scan or other in SCAN_PINS
                    if clock:
                        fault("clock", f"{where} is on the clock net {net_name}")
                    if scan:
                        fault("scan", f"{where} is on the scan net {net_name}")

    # distance to the nearest group's centre. After an ECO the reach to the
    # groups that it left whole is a figure beside the base's, and the base's
    # own reach is held to the limit.
    reached = groups
    if eco:
        reached = {group: members for group, members in groups.items()
                   if not any(name in used and not is_tie(masters[components[name]["master"]])
                              for name in members.values())}
    farthest = 0.0
    farthest_cell = "none"
    beyond = 0
    if logic_centres and reached:
        nearest = nearest_centre(numpy.array(logic_centres), group_centres(reached, components, masters, units))
        worst = int(nearest.argmax())
        farthest = float(nearest[worst])
        farthest_cell = logic_names[worst]
        far = numpy.flatnonzero(nearest > arguments.reach)
        beyond = len(far)
        if beyond and not eco:
            named_far = [f"{logic_names[index]} ({nearest[index]:.1f} um)"
                         for index in far[numpy.argsort(-nearest[far])][:SHOWN]]
            fault("distance", f"{beyond} logic cells lie beyond {arguments.reach:g} um of every "
                              + ("whole " if eco else "") + "group: "
                              + ", ".join(named_far) + (" and more" if beyond > SHOWN else ""))
    elif not logic_centres:
        fail(f"no logic cells to reach in {arguments.def_file}")
    elif eco and groups:
        fault("distance", "the ECO left no group whole")

    # the base's own reach, with every group
    base_farthest = 0.0
    if eco:
        base = read_def(arguments.base_def, with_nets=False)
        check_placed(base, masters)
        base_found = survey(base, masters, *corner_limits(base, masters, arguments.corner, arguments.base_def))
        if not base_found["groups"] or not base_found["logic_centres"]:
            fail(f"no spare groups or no logic cells in {arguments.base_def}")
        base_farthest = float(nearest_centre(numpy.array(base_found["logic_centres"]),
                                             group_centres(base_found["groups"], base["components"], masters,
                                                           base["units"])).max())
        if base_farthest > arguments.reach:
            fault("distance", f"the base reaches {base_farthest:.2f} um, beyond {arguments.reach:g} um")

    # the targets' cells, each within its reach of a group
    target_lines = []
    for text in arguments.target:
        name, kind, patterns, reach = read_target(text)
        cells = sorted(find_targets(layout, masters, kind, patterns), key=named)
        if not cells:
            fault("target", f"{name}: no {'register fed from' if kind == 'cone' else 'last stage ahead of'} "
                            f"{', '.join(patterns)} in {arguments.def_file}")
            continue
        centres = numpy.array([[sum(pair) / 2 for pair in zip(box[:2], box[2:])]
                               for box in (footprint(components[cell], masters, units) for cell in cells)])
        nearest = nearest_centre(centres, group_centres(reached, components, masters, units)) if reached \
            else numpy.full(len(cells), numpy.inf)
        worst = int(nearest.argmax())
        far = numpy.flatnonzero(nearest > reach)
        print(f"FIGURE spare_target_cells_{level}_{name} {len(cells)}")
        print(f"FIGURE spare_target_farthest_um_{level}_{name} {nearest[worst]:.2f}")
        target_lines.append(f"{name} {len(cells)} cells, farthest {nearest[worst]:.2f} um at {named(cells[worst])} "
                            f"(limit {reach:g} um)")
        if len(far) and not eco:
            fault("target", f"{name}: {len(far)} cells lie beyond {reach:g} um of every group: "
                            + ", ".join(f"{named(cells[index])} ({nearest[index]:.1f} um)"
                                        for index in far[numpy.argsort(-nearest[far])][:SHOWN]))

    # area
    share = 100.0 * spare_area / logic_area if logic_area else 0.0
    if share > arguments.area_limit:
        fault("area", f"spares take {share:.2f}% of the logic area, limit {arguments.area_limit:g}%")

    corner = ""
    if arguments.corner:
        corner = f" in the corner west of {x_limit:.3f} um and south of {y_limit:.3f} um"
    print(f"FIGURE spare_groups_{level} {len(groups)}")
    print(f"FIGURE spare_cells_{level} {spare_cells}")
    print(f"FIGURE spare_area_um2_{level} {spare_area:.2f}")
    print(f"FIGURE spare_area_pct_{level} {share:.3f}")
    print(f"FIGURE spare_farthest_um_{level} {farthest:.2f}")
    print(f"FIGURE spare_logic_cells_{level} {len(logic_centres)}")
    print(f"FIGURE spare_pins_{level} {spare_pins}")
    if eco:
        print(f"FIGURE spare_used_{level} {len(used)}")
        print(f"FIGURE spare_whole_groups_{level} {len(reached)}")
        print(f"FIGURE spare_farthest_base_um_{level} {base_farthest:.2f}")
        for name in sorted(used, key=named):
            print(f"check_spares {level}: used {named(name)} {components[name]['master']}")
    for reason, messages in faults.items():
        for message in messages[:SHOWN]:
            print(f"check_spares {level}: {reason}: {message}")
        if len(messages) > SHOWN:
            print(f"check_spares {level}: {reason}: {len(messages) - SHOWN} more")
    verdict = f"FAIL ({', '.join(faults)})" if faults else "pass"
    if eco:
        print(f"check_spares {level}: {verdict}, {len(groups)} groups of {spare_cells} cells, {len(used)} used by the "
              f"ECO and {len(reached)} groups left whole, {spare_area:.1f} um2 or {share:.2f}% of {logic_area:.1f} um2 "
              f"of logic with spares (limit {arguments.area_limit:g}%), farthest from a whole group {farthest:.2f} um "
              f"at {farthest_cell} with {beyond} cells beyond {arguments.reach:g} um, base {base_farthest:.2f} um "
              f"(limit {arguments.reach:g} um), {len(logic_centres)} logic cells{corner} and {spare_pins} pins of "
              f"free spares checked" + "".join(f"; {line} of a whole group" for line in target_lines))
        sys.exit(1 if faults else 0)
    print(f"check_spares {level}: {verdict}, {len(groups)} groups of {spare_cells} cells, "
          f"{spare_area:.1f} um2 or {share:.2f}% of {logic_area:.1f} um2 of logic with spares "
          f"(limit {arguments.area_limit:g}%), farthest {farthest:.2f} um (limit {arguments.reach:g} um) "
          f"at {farthest_cell}, {len(logic_centres)} logic cells{corner} and {spare_pins} spare pins checked, "
          f"{beyond} beyond reach" + "".join(f"; {line}" for line in target_lines))
    sys.exit(1 if faults else 0)


def spare_map(arguments):
    masters = read_masters(arguments.lef)
    tables = {}
    for entry in arguments.state:
        level, _, path = entry.partition("=")
        if not path:
            fail(f"'{entry}' is not LEVEL=TABLE")
        tables[level] = (path, read_state_table(path))
    rows = []
    sources = []
    for entry in arguments.def_files:
        level, _, path = entry.partition("=")
        if not path:
            fail(f"'{entry}' is not LEVEL=DEF")
        sources.append(path)
        layout = read_def(path, with_nets=True)
        units = layout["units"]
        members = set()
        for name, component in layout["components"].items():
            plain = named(name)
            group, _ = group_of(plain)
            if group is None:
                if plain.startswith("spare_"):
                    fail(f"{plain} in {path} is no spare group's member")
                continue
            if component["place"] is None:
                fail(f"{plain} in {path} is not placed")
            if component["master"] not in masters:
                fail(f"{component['master']} of {plain} is in none of the LEF files")
            members.add(name)
        states = spare_states(layout, masters, members)
        stands_for = {}
        if level in tables:
            table_path, table = tables[level]
            differences = compare_states(table_path, table, layout, masters, members, states)
            if differences:
                fail(f"{table_path} does not match {path}: " + "; ".join(differences[:SHOWN]))
            stands_for = {instance: row["stands_for"] for instance, row in table.items()}
        for name in members:
            plain = named(name)
            component = layout["components"][name]
            if states[name] == "used" and stands_for.get(plain, "-") == "-":
                fail(f"{plain} in {path} drives a load, and no ECO table names what it stands for")
            x, y = component["place"]
            rows.append((level, group_of(plain)[0], plain, component["master"], f"{x / units:.3f}", f"{y / units:.3f}",
                         component["orient"], states[name], stands_for.get(plain, "-")))
    for level in set(tables) - {entry.partition("=")[0] for entry in arguments.def_files}:
        fail(f"an ECO table is given for {level}, whose DEF is not")
    order = {entry.partition("=")[0]: index for index, entry in enumerate(arguments.def_files)}
    rows.sort(key=lambda row: (order[row[0]], row[2]))
    try:
        with open(arguments.out, "w") as output:
            output.write(f"# spare cells, written by scripts/check_spares.py from {', '.join(sources)}\n")
            output.write("# places in um, lower-left corner as placed and DEF orientation; a used spare drives\n")
            output.write("# a load and stands for the named cell of the ECO's netlist\n")
            output.write("level\tgroup\tinstance\tcell\tx\ty\torient\tstate\tstands_for\n")
            for row in rows:
                output.write("\t".join(row) + "\n")
    except OSError as error:
        fail(f"cannot write {arguments.out}: {error}")
    used = sum(1 for row in rows if row[7] == "used")
    print(f"check_spares: {len(rows)} spares of {', '.join(order)} in {arguments.out}, {used} used")


# a copy of a layout without the groups near its die centre
def remove(arguments):
    masters = read_masters(arguments.lef)
    layout = read_def(arguments.def_file, with_nets=True)
    units = layout["units"]
    groups = {}
    for name, component in layout["components"].items():
        group, _ = group_of(named(name))
        if group is None:
            continue
        if component["master"] not in masters or component["place"] is None:
            fail(f"{name} is unplaced or its master {component['master']} in none of the LEF files")
        groups.setdefault(group, []).append(name)
    die = None
    try:
        text = open(arguments.def_file).read()
    except OSError as error:
        fail(f"cannot read {arguments.def_file}: {error}")
    found = re.search(r"^DIEAREA\s+(.*?);", text, re.M | re.S)
    if found:
        points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", found.group(1))]
        if points:
            die = ((min(x for x, _ in points) + max(x for x, _ in points)) / 2 / units,
                   (min(y for _, y in points) + max(y for _, y in points)) / 2 / units)
    if die is None:
        fail(f"no DIEAREA in {arguments.def_file}")

    # around the die centre, or around every cell of a target
    centres = [die]
    where = "the die centre"
    if arguments.near:
        name, kind, patterns, _ = read_target(arguments.near)
        cells = find_targets(layout, masters, kind, patterns)
        if not cells:
            fail(f"no cells of target {name} in {arguments.def_file}")
        centres = []
        for cell in cells:
            left, bottom, right, top = footprint(layout["components"][cell], masters, units)
            centres.append(((left + right) / 2, (bottom + top) / 2))
        where = f"the {len(cells)} cells of target {name}"
    centres = numpy.array(centres)

    removed = set()
    for group, names in sorted(groups.items()):
        boxes = [footprint(layout["components"][name], masters, units) for name in names]
        x = (min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2
        y = (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2
        if (numpy.abs(centres[:, 0] - x) + numpy.abs(centres[:, 1] - y)).min() <= arguments.radius:
            removed.add(group)
    if not removed:
        fail(f"no group within {arguments.radius:g} um of {where}")
    instances = {name for group in removed for name in groups[group]}
    nets = {f"{group}_{tie}" for group in removed for tie in ("low", "high")}
    for net_name, net in layout["nets"].items():
        if net_name not in nets and any(instance in instances for instance, _ in net["pins"]):
            fail(f"{net_name} reaches a removed spare and would be left dangling")

    # copy by statement, dropping the removed ones and their counts
    lines = text.splitlines(keepends=True)
    output = []
    section = None
    dropping = False
    kept = {"COMPONENTS": 0, "NETS": 0}
    heads = {}
    for line in lines:
        words = line.split()
        if section is None and words and words[0] in kept and len(words) == 3:
            section = words[0]
            heads[section] = len(output)
            output.append(line)
            continue
        if section is not None and line.strip() == f"END {section}":
            section = None
            output.append(line)
            continue
        if section is not None and words and words[0] == "-":
            dropping = words[1] in (instances if section == "COMPONENTS" else nets)
            if not dropping:
                kept[section] += 1
        if not dropping or section is None:
            output.append(line)
        if section is not None and dropping and line.rstrip().endswith(";"):
            dropping = False
    for section, index in heads.items():
        output[index] = f"{section} {kept[section]} ;\n"
    try:
        with open(arguments.out, "w") as destination:
            destination.writelines(output)
    except OSError as error:
        fail(f"cannot write {arguments.out}: {error}")
    print(f"check_spares: {len(removed)} of {len(groups)} groups within {arguments.radius:g} um of {where} "
          + (f"({die[0]:.1f}, {die[1]:.1f}) " if not arguments.near else "")
          + f"removed, {len(instances)} cells and {len(nets)} nets, in {arguments.out}")


parser = argparse.ArgumentParser()
modes = parser.add_subparsers(dest="mode", required=True)
checking = modes.add_parser("check")
checking.add_argument("--level", required=True)
checking.add_argument("--def", dest="def_file", required=True)
checking.add_argument("--lef", action="append", required=True)
checking.add_argument("--reach", type=float, required=True, help="um, Manhattan, cell centre to group centre")
checking.add_argument("--area-limit", type=float, required=True, help="percent of the logic area with spares")
checking.add_argument("--mix", nargs="+", required=True, help="FUNCTION=CELL:COUNT, or FUNCTION=CELL for one unnumbered")
checking.add_argument("--tied-high", nargs="*", default=[], help="functions whose inputs are tied high")
checking.add_argument("--corner", help="partition master whose arms bound the corner that is checked")
checking.add_argument("--base-def", help="the base layout of a metal-only ECO, whose reach is reported beside it")
checking.add_argument("--state", help="the ECO's table of used and free spares, held to the layout")
checking.add_argument("--target", action="append", default=[],
                      help="NAME=cone:PORTS:UM, the registers whose D cone starts at the ports, or "
                           "NAME=drivers:REGISTERS:UM, the last stage ahead of the registers' D; patterns by commas")
mapping = modes.add_parser("map")
mapping.add_argument("--def", dest="def_files", action="append", required=True, help="LEVEL=DEF")
mapping.add_argument("--lef", action="append", required=True)
mapping.add_argument("--state", action="append", default=[], help="LEVEL=TABLE of an ECO's spares")
mapping.add_argument("--out", required=True)
removing = modes.add_parser("remove")
removing.add_argument("--def", dest="def_file", required=True)
removing.add_argument("--lef", action="append", required=True)
removing.add_argument("--radius", type=float, required=True, help="um, Manhattan, from the die centre")
removing.add_argument("--near", help="a target as check's --target, whose cells take the die centre's place")
removing.add_argument("--out", required=True)
arguments = parser.parse_args()

{"check": check, "map": spare_map, "remove": remove}[arguments.mode](arguments)
