#!/usr/bin/env python3
import argparse
import os
import re
import sys

# fail bits, status and start fields of the Tyrannulet-SND interface,
# sections APB, Memory BIST and TAP
TOP_MACROS = {0: "base LTF table", 1: "mask table", 2: "generator buffer"}
PARTITION_MACROS = 17
FIRST_PARTITION_BIT = 3
STATUS_OFFSET = 4
FAIL_REGISTERS = 0x0068

ORIENTS = {
    "R0": ("N", ((1, 0), (0, 1))),
    "R90": ("W", ((0, -1), (1, 0))),
    "R180": ("S", ((-1, 0), (0, -1))),
    "R270": ("E", ((0, 1), (-1, 0))),
    "MY": ("FN", ((-1, 0), (0, 1))),
    "MX": ("FS", ((1, 0), (0, -1))),
    "MXR90": ("FW", ((0, 1), (1, 0))),
    "MYR90": ("FE", ((0, -1), (-1, 0))),
}


def stop(message):
    print(f"bist_map: {message}")
    sys.exit(1)


def netlist_name(name):
    return re.sub(r"\\(.)", r"\1", name)


def index_of(name):
    found = re.search(r"\[(\d+)\]", netlist_name(name))
    if found is None:
        stop(f"no index in {name}")
    return int(found.group(1))


def read_trace(path, level):
    trace = {"macros": [], "partitions": {}, "pins": {}, "database": None}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    faults = None
    for line in lines:
        fields = line.split("\t")
        try:
            kind = fields[0]
            if kind == "database":
                trace["database"] = fields[1]
            elif kind == "level" and fields[1] != level:
                stop(f"{path} traces {fields[1]}, not {level}")
            elif kind == "macro":
                trace["macros"].append({
                    "name": netlist_name(fields[1]), "master": fields[2], "x": float(fields[3]), "y": float(fields[4]),
                    "orient": fields[5], "width": float(fields[6]), "height": float(fields[7]),
                    "collar_register": netlist_name(fields[8]), "holder": fields[9],
                    "status": fields[10].split(), "address": [netlist_name(name) for name in fields[11].split()]})
            elif kind == "partition":
                trace["partitions"][fields[1]] = {"x": float(fields[3]), "y": float(fields[4]), "orient": fields[5],
                                                  "width": float(fields[6]), "height": float(fields[7])}
            elif kind == "pin":
                trace["pins"][(fields[1], index_of(fields[2]))] = (fields[3], fields[4].split())
            elif kind == "fault":
                print(f"bist_map: {path}: {fields[1]}")
            elif kind == "faults":
                faults = int(fields[1])
        except (IndexError, ValueError):
            stop(f"cannot parse '{line}' in {path}")
    if faults is None:
        stop(f"{path} is incomplete")
    if faults:
        stop(f"{path} lists {faults} faults")
    return trace


# the BIST engine that the level's RTL instantiates
def engine_of(rtl_dir, level):
    path = f"{rtl_dir}/{level}.sv"
    try:
        text = open(path).read()
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    found = re.findall(r"\btyr_bist_engine\b\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(", text)
    if len(found) != 1:
        stop(f"{path} has {len(found)} BIST engines")
    return found[0]


def transform(orient, point):
    (a, b), (c, d) = ORIENTS[orient][1]
    return a * point[0] + b * point[1], c * point[0] + d * point[1]


def compose(outer, inner):
    (a, b), (c, d) = ORIENTS[outer][1]
    (e, f), (g, h) = ORIENTS[inner][1]
    product = ((a * e + b * g, a * f + b * h), (c * e + d * g, c * f + d * h))
    for name, (_, matrix) in ORIENTS.items():
        if matrix == product:
            return name
    stop(f"no orientation for {outer} after {inner}")


# a macro's lower-left corner and orientation on the top's die, through the
# partition's placement
def on_die(macro, partition):
    rotated = macro["orient"] in ("R90", "R270", "MXR90", "MYR90")
    width, height = (macro["height"], macro["width"]) if rotated else (macro["width"], macro["height"])
    corners = [(macro["x"] + dx, macro["y"] + dy) for dx in (0, width) for dy in (0, height)]
    outline = [transform(partition["orient"], point) for point in
               [(0, 0), (partition["width"], 0), (0, partition["height"]), (partition["width"], partition["height"])]]
    offset_x = partition["x"] - min(x for x, _ in outline)
    offset_y = partition["y"] - min(y for _, y in outline)
    placed = [transform(partition["orient"], point) for point in corners]
    return (min(x for x, _ in placed) + offset_x, min(y for _, y in placed) + offset_y,
            compose(partition["orient"], macro["orient"]))


def collar_of(macro):
    return macro["collar_register"].rsplit(".", 1)[0]


def check_engine(macro, engine, level):
    if not any(name.startswith(engine + ".") for name in macro["address"]):
        stop(f"{level} {macro['name']}: its address is not driven from the engine {engine}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True, help="LEVEL=TRACE")
    parser.add_argument("--top", required=True, help="LEVEL=TRACE")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--out", required=True)
    parser.add_argument("--excerpt", help="the top's macros and those of the first partition alone, into this file")
    options = parser.parse_args()

    partition_level, partition_path = options.partition.split("=", 1)
    top_level, top_path = options.top.split("=", 1)
    partition = read_trace(partition_path, partition_level)
    top = read_trace(top_path, top_level)
    partition_engine = engine_of(options.rtl, partition_level)
    top_engine = engine_of(options.rtl, top_level)

    rows = []

    # the top's own macros, by the controller's fail register that each reaches
    for macro in top["macros"]:
        check_engine(macro, top_engine, top_level)
        bit = index_of(macro["holder"])
        if bit not in TOP_MACROS:
            stop(f"{macro['name']} reaches fail bit {bit}, which is no top macro's")
        rows.append((bit, macro["name"], top_level, macro, top_engine, collar_of(macro),
                     (macro["x"], macro["y"], macro["orient"]), macro["status"], TOP_MACROS[bit]))

    # each partition's macros, by its fail port and the controller's register
    # behind that port at the top
    for macro in partition["macros"]:
        check_engine(macro, partition_engine, partition_level)
        port = index_of(macro["holder"])
        grid = re.search(r"g_chain\[(\d+)\]\.g_buffer\[(\d+)\]\.g_bank\[(\d+)\]", macro["name"])
        if grid:
            chain, buffer, bank = (int(value) for value in grid.groups())
            expected = 8 * chain + 4 * buffer + bank
            role = f"chain {chain}, buffer {buffer}, bank {bank}"
        else:
            expected = PARTITION_MACROS - 1
            role = "coefficients"
        if port != expected:
            stop(f"{macro['name']} reaches bist_fail[{port}], not bist_fail[{expected}]")
        for instance, place in sorted(top["partitions"].items()):
            number = int(re.search(r"(\d+)$", instance).group(1))
            if (instance, port) not in top["pins"]:
                stop(f"{instance}/bist_fail[{port}] is not traced at the top")
            holder, status = top["pins"][(instance, port)]
            bit = index_of(holder)
            if bit != FIRST_PARTITION_BIT + PARTITION_MACROS * number + port:
                stop(f"{instance}/bist_fail[{port}] reaches fail bit {bit}")
            rows.append((bit, f"{instance}/{macro['name']}", partition_level, macro, f"{instance}/{partition_engine}",
                         f"{instance}/{collar_of(macro)}", on_die(macro, place), status,
                         f"partition {number}, {role}"))

    bits = sorted(row[0] for row in rows)
    if bits != list(range(len(TOP_MACROS) + PARTITION_MACROS * len(top["partitions"]))):
        stop(f"fail bits {bits[:4]}..{bits[-4:]} of {len(rows)} macros are not one for each")

    databases = ", ".join(os.path.relpath(trace["database"]) for trace in (top, partition))
    first = f"{min(top['partitions'])}/"
    table = []
    for bit, path, level, macro, engine, collar, die, status, role in sorted(rows, key=lambda row: row[0]):
        if [index_of(name) for name in status] != [bit + STATUS_OFFSET]:
            stop(f"{path}: fail bit {bit} is copied to TAP status bits {status}")
        register = bit // 32
        table.append((level == top_level or path.startswith(first), "\t".join([
            str(bit), path, level, macro["name"], macro["master"], engine, collar,
            f"{macro['x']:.3f}", f"{macro['y']:.3f}", ORIENTS[macro["orient"]][0],
            f"{die[0]:.3f}", f"{die[1]:.3f}", ORIENTS[die[2]][0],
            "BIST_CTRL[0]", "BIST_STATUS[1]", f"BIST_FAIL{register}[{bit % 32}]",
            f"0x{FAIL_REGISTERS + 4 * register:04X}", "MBIST_CTRL[0]", f"MBIST_STATUS[{bit + STATUS_OFFSET}]",
            role])))

    heading = ("# places in um, lower-left corner and DEF orientation; instance names as in the final netlists\n"
               "fail_bit\tpath\tlevel\tinstance\tmaster\tengine\tcollar\tx\ty\torient\tdie_x\tdie_y\tdie_orient\t"
               "apb_start\tapb_done\tapb_fail\tapb_fail_address\ttap_start\ttap_fail\tmacro\n")
    with open(options.out, "w") as out:
        out.write(f"# memory BIST map of {top_level}, written by scripts/bist_map.py from {databases}\n")
        out.write(heading)
        out.write("".join(line + "\n" for _, line in table))
    if options.excerpt:
        with open(options.excerpt, "w") as out:
            out.write(f"# memory BIST map of {top_level}, the top's macros and those of {first[:-1]}, "
                      f"written by scripts/bist_map.py from {databases}\n")
            out.write(heading)
            out.write("".join(line + "\n" for kept, line in table if kept))
        print(f"bist_map: {sum(kept for kept, _ in table)} macros into {options.excerpt}")
    print(f"bist_map: {len(rows)} macros into {options.out}")


if __name__ == "__main__":
    main()
