import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--gds", action="append", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# LAYER MAP
# The technology's own LEF list is replaced by absolute paths, because the technology counts its paths
# from the DEF's folder and a via cell that is not found is dropped with only a warning.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.read_lef_with_def = False
config.macro_resolution_mode = 2

cells = []
for path in args.gds:
    library = db.Layout()
    library.read(path)
    cells.append(library)
config.macro_layouts = cells

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"no top cell {args.top} in {args.def_file}")

# MACRO PLACEMENT
# The DEF point of a turned macro is the lower-left corner of its turned outline. A reader that knows
# the macro's LEF size puts the outline there, and one that does not puts the macro's origin there, so
# such a macro is moved until its outline starts at the point. Any other place stops the merge.
blocks = set()
for path in args.lef:
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:2] == ["CLASS", "BLOCK"] and name:
                blocks.add(name)

points = set()
with open(args.def_file) as def_file:
    units = 1000
    for line in def_file:
        words = line.split()
        if words[:2] == ["UNITS", "DISTANCE"]:
            units = int(words[3])
        elif len(words) > 2 and words[0] == "-" and words[2] in blocks and "(" in words:
            at = words.index("(")
            x = int(words[at + 1]) / units
            y = int(words[at + 2]) / units
            points.add((round(x / layout.dbu), round(y / layout.dbu)))

moved = 0
for instance in list(top.each_inst()):
    if layout.cell(instance.cell_index).name not in blocks:
        continue
    box = instance.bbox()
    point = instance.trans.disp
    if (box.left, box.bottom) in points:
        continue
    if (point.x, point.y) not in points:
        sys.exit(f"{layout.cell(instance.cell_index).name} at {box} matches no DEF point of a block")
    instance.transform(db.Trans(db.Vector(point.x - box.left, point.y - box.bottom)))
    moved += 1

# MISSING CELLS
# Every instantiated cell must come with its layout from one of the GDS files.
empty = sorted(
    {
        layout.cell(instance.cell_index).name
        for instance in top.each_inst()
        if layout.cell(instance.cell_index).bbox().empty()
    }
)
if empty:
    sys.exit(f"{len(empty)} cells have no layout: {' '.join(empty[:10])}")

# PINS
# The DEF's pins land on the pin datatype (16) alone. Each is drawn on the metal datatype (20) too,
# so that wires that end on a pin reach metal.
copied = 0
for metal in (67, 68, 69, 70, 71, 72):
    pin = layout.find_layer(metal, 16)
    if pin is None:
        continue
    drawing = layout.layer(metal, 20)
    for shape in top.shapes(pin).each():
        top.shapes(drawing).insert(shape.polygon)
        copied += 1

layout.write(args.out)
print(f"gds: {args.out}, {sum(1 for _ in top.each_inst())} instances, {moved} turned macros moved to their outlines, "
      f"{copied} pin shapes copied to datatype 20")
