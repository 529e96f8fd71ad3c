#!/usr/bin/env python3
import argparse
import re
import sys


def fail(message):
    print(f"check_cells: {message}")
    sys.exit(1)


def read_masters(lef_files):
    masters = {}
    for path in lef_files:
        name = None
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for line in text.splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name = words[1]
                masters[name] = {"class": "", "area": None}
            elif name and words[0] == "CLASS":
                masters[name]["class"] = " ".join(w for w in words[1:] if w != ";")
            elif name and words[0] == "SIZE" and len(words) >= 4:
                masters[name]["area"] = float(words[1]) * float(words[3])
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def read_components(def_file):
    try:
        text = open(def_file).read()
    except OSError as error:
        fail(f"cannot read {def_file}: {error}")
    if not re.search(r"^END DESIGN", text, re.M):
        fail(f"{def_file} is cut short")
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        fail(f"no COMPONENTS section in {def_file}")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", match.group(2), re.M)
    if len(components) != int(match.group(1)):
        fail(f"{def_file} declares {match.group(1)} components and lists {len(components)}")
    return components


# fill, decap and taps count as neither cells nor area
def is_logic(master):
    kind = master["class"]
    return kind.startswith("CORE") and kind not in ("CORE SPACER", "CORE WELLTAP") and "ENDCAP" not in kind


parser = argparse.ArgumentParser()
parser.add_argument("check", choices=["hold", "slvt"])
parser.add_argument("--level", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--limit", type=float, required=True, help="percent")
parser.add_argument("--hold-prefix", default="hold")
arguments = parser.parse_args()

masters = read_masters(arguments.lef)
cells = 0
cell_area = 0.0
hold_cells = 0
hold_area = 0.0
slvt_cells = 0
for name, master_name in read_components(arguments.def_file):
    master = masters.get(master_name)
    if master is None or master["area"] is None:
        fail(f"{master_name} of {name} is in none of the LEF files")
    if not is_logic(master):
        continue
    cells += 1
    cell_area += master["area"]
    if name.lstrip("\\").startswith(arguments.hold_prefix):
        hold_cells += 1
        hold_area += master["area"]
    if master_name.endswith("_SL"):
        slvt_cells += 1
if cells == 0:
    fail(f"no standard cells in {arguments.def_file}")

if arguments.check == "hold":
    share = 100.0 * hold_area / cell_area
    print(f"FIGURE hold_area_pct_{arguments.level} {share:.2f}")
    text = f"{hold_cells} hold buffers of {hold_area:.1f} um2 in {cell_area:.1f} um2 of {cells} cells"
    ok = share < arguments.limit
else:
    share = 100.0 * slvt_cells / cells
    print(f"FIGURE slvt_cells_pct_{arguments.level} {share:.2f}")
    text = f"{slvt_cells} SLVT of {cells} cells"
    ok = share <= arguments.limit
verdict = "pass" if ok else "FAIL"
print(f"check_{arguments.check} {arguments.level}: {verdict}, {share:.2f}% (limit {arguments.limit:g}%), {text}")
sys.exit(0 if ok else 1)
