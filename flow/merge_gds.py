import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--tech", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("--allow-empty", default="")
parser.add_argument("--top", required=True)
parser.add_argument("output")
args = parser.parse_args()

# the layer map comes from the technology; the LEF files are given with
# full paths, since the technology's own are relative to the DEF's folder.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"merge: no cell {args.top} in {args.def_file}")

# cell layouts fill the empty cells that the DEF reader left for them
filled = set()
for gds in args.gds:
    library = db.Layout()
    library.read(gds)
    for cell in library.each_cell():
        target = layout.cell(cell.name)
        if target is None or cell.name in filled or not target.is_empty():
            continue
        target.copy_tree(cell)
        filled.add(cell.name)

allowed = re.compile(args.allow_empty) if args.allow_empty else None
missing = set()
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.name in filled or not cell.is_empty():
        continue
    if allowed is None or not allowed.fullmatch(cell.name):
        missing.add(cell.name)
if missing:
    sys.exit("merge: no layout for " + ", ".join(sorted(missing)[:20]))

layout.write(args.output)
print(f"merge: {args.output} with {len(filled)} cell layouts")
