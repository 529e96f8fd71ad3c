#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db


def stop(message):
    print(f"abstract_outline: {message}")
    sys.exit(1)


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        stop(f"cannot read {path}: {error}")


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
        points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    if len(points) < 4:
        stop(f"{path}: cannot parse '{statement.strip()}'")
    return points


def to_dbu(value, units):
    return int(round(value * units))


def microns(value, units):
    digits = len(str(int(units)))
    return f"{value / units:.{digits}f}".rstrip("0").rstrip(".")


def numbers(words, path, number):
    try:
        return [float(word) for word in words]
    except ValueError:
        stop(f"{path}:{number}: cannot parse '{' '.join(words)}'")


def shape_region(keyword, values, units, path, number):
    points = [db.Point(to_dbu(x, units), to_dbu(y, units)) for x, y in zip(values[0::2], values[1::2])]
    if keyword == "RECT" and len(values) == 4:
        return db.Region(db.Box(points[0], points[1]))
    if keyword == "POLYGON" and len(values) >= 8 and len(values) % 2 == 0:
        return db.Region(db.Polygon(points))
    stop(f"{path}:{number}: cannot parse a {keyword} of {len(values)} values")


def shape_lines(region, units, indent):
    lines = []
    for polygon in region.merged().decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids).each():
        box = polygon.bbox()
        if polygon.is_box():
            values = (box.left, box.bottom, box.right, box.top)
            lines.append(f"{indent}RECT  {' '.join(microns(value, units) for value in values)} ;")
        else:
            values = [value for point in polygon.each_point_hull() for value in (point.x, point.y)]
            lines.append(f"{indent}POLYGON  {' '.join(microns(value, units) for value in values)} ;")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract with the die's bounding box")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the same layout")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    lines = read_text(options.lef).splitlines()
    units = None
    for line in lines:
        words = line.replace(";", " ; ").split()
        if words[:2] == ["DATABASE", "MICRONS"]:
            units = float(words[2])
    if units is None:
        stop(f"{options.lef}: no DATABASE MICRONS")

    # the abstract's origin is the die's lower-left corner
    corners = read_die(options.def_file)
    left = min(x for x, _ in corners)
    bottom = min(y for _, y in corners)
    die = db.Region(db.Polygon([db.Point(to_dbu(x - left, units), to_dbu(y - bottom, units)) for x, y in corners]))
    box = die.bbox()
    notch = db.Region(box) - die
    outline = list(die.merged().each())
    if len(outline) != 1:
        stop(f"{options.def_file}: the die area is not one polygon")

    output = []
    macro = None
    section = None
    layer_line = None
    pin = None
    pin_shapes = 0
    clipped = 0
    obstructions = []
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ; ").split()
        keyword = words[0] if words else ""
        indent = line[:len(line) - len(line.lstrip())]
        if keyword == "MACRO":
            if macro is not None:
                stop(f"{options.lef}:{number}: a second MACRO")
            macro = words[1]
        elif macro is None or not words or keyword.startswith("#"):
            pass
        elif keyword == "SIZE":
            width, height = numbers([words[1], words[3]], options.lef, number)
            if to_dbu(width, units) != box.width() or to_dbu(height, units) != box.height():
                stop(f"{options.lef}: SIZE {width} BY {height} is not the die's box "
                     f"{microns(box.width(), units)} BY {microns(box.height(), units)}")
        elif keyword == "ORIGIN":
            if numbers(words[1:3], options.lef, number) != [0.0, 0.0]:
                stop(f"{options.lef}:{number}: the abstract has an ORIGIN other than 0 0")
        elif keyword == "PIN":
            pin = {"name": words[1], "shapes": 0}
            section = "pin"
        elif keyword == "OBS":
            section = "obs"
            continue
        elif keyword == "LAYER":
            layer_line = line
            if section == "obs":
                obstructions.append((line, db.Region()))
                continue
        elif keyword in ("RECT", "POLYGON"):
            region = shape_region(keyword, numbers(words[1:-1], options.lef, number), units, options.lef, number)
            if section == "obs" and obstructions:
                obstructions[-1][1].insert(region)
                continue
            if section != "pin" or layer_line is None:
                stop(f"{options.lef}:{number}: a shape outside a pin or obstruction")
            # a pin shape that reaches into the notch keeps its part on the die
            pin_shapes += 1
            kept = region & die
            if (region - die).is_empty():
                pin["shapes"] += 1
            else:
                clipped += 1
                replaced = shape_lines(kept, units, indent)
                pin["shapes"] += len(replaced)
                output += replaced
                continue
        elif keyword in ("VIA", "PATH", "WIDTH", "ITERATE"):
            stop(f"{options.lef}:{number}: cannot cut '{line.strip()}' to the outline")
        elif keyword == "END" and section == "pin" and len(words) > 1 and words[1] == pin["name"]:
            if not pin["shapes"]:
                stop(f"{pin['name']} lies in the notch alone")
            section = None
        elif keyword == "END" and section == "obs" and len(words) == 1:
            section = None
            continue
        elif keyword == "END" and len(words) > 1 and words[1] == macro:
            # the outline goes last, because a reader whose technology has no
            # OVERLAP layer drops every obstruction that follows it
            output.append("  OBS")
            for layer_text, region in obstructions:
                cut = region & die
                if cut.is_empty():
                    continue
                output.append(layer_text)
                output += shape_lines(cut, units, "     ")
            output.append("    LAYER OVERLAP ;")
            points = [value for point in outline[0].each_point_hull() for value in (point.x, point.y)]
            output.append(f"     POLYGON  {' '.join(microns(value, units) for value in points)} ;")
            output.append("  END")
            macro = ""
        output.append(line)

    if macro != "":
        stop(f"{options.lef}: no END of the macro")
    if section is not None:
        stop(f"{options.lef}: a pin or obstruction section is not closed")
    if not obstructions:
        stop(f"{options.lef}: no obstructions")

    with open(options.out + ".new", "w") as target:
        target.write("\n".join(output) + "\n")
    os.replace(options.out + ".new", options.out)
    print(f"abstract_outline: {options.out}: outline of {outline[0].num_points_hull()} vertices in "
          f"{microns(box.width(), units)} x {microns(box.height(), units)} um, notch of "
          f"{notch.area() / units / units:.0f} um2 cut from {len(obstructions)} obstruction layers, "
          f"{clipped} of {pin_shapes} pin shapes clipped")


if __name__ == "__main__":
    main()
