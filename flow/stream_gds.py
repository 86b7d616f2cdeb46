#==========================================================
# stream_gds.py : DEF to GDS with the kit's cell layouts
#==========================================================
# $PYTHON_EXE flow/stream_gds.py --def D --out G --lyt T --lef L... --gds C...

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--lyt", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--top", default="lumajang_hte")
parser.add_argument("--allow-empty", default=r"fake(ram|regfile).*")
args = parser.parse_args()

#----------------------------------------------------------
# technology
#----------------------------------------------------------

# The kit's .lyt gives the layer map. Its LEF list is replaced by absolute
# paths, because relative ones count from the DEF's folder and a missed via
# LEF only warns.
technology = db.Technology()
technology.load(args.lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False

#----------------------------------------------------------
# merge
#----------------------------------------------------------

layout = db.Layout()
layout.read(args.def_file, options)
top_index = layout.cell(args.top).cell_index()

# DEF gives each cell its LEF outline only, so everything but the top cell
# and the via cells is cleared before the cell layouts are read.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in args.gds:
    layout.read(gds)

merged = db.Layout()
merged.dbu = layout.dbu
top = merged.create_cell(args.top)
top.copy_tree(layout.cell(args.top))

#----------------------------------------------------------
# checks
#----------------------------------------------------------

errors = []
allow_empty = re.compile(args.allow_empty)
black_boxes = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if allow_empty.fullmatch(cell.name):
            black_boxes += 1
        else:
            errors.append(f"cell {cell.name} has no layout")
    elif cell.name != args.top and cell.parent_cells() == 0:
        errors.append(f"orphan cell {cell.name}")

# Layer names come from the .lyt's LEF/DEF map, for example 'V6 : 65/0'.
# A stream without vias means the LEF with the via definitions was missed.
via_layers = set()
for name, number, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", open(args.lyt).read()):
    if re.fullmatch(r"V[1-6]", name):
        via_layers.add((int(number), int(datatype)))

via_shapes = 0
for index in merged.layer_indexes():
    info = merged.get_info(index)
    if (info.layer, info.datatype) in via_layers:
        via_shapes += sum(1 for _ in top.begin_shapes_rec(index))

if via_shapes == 0:
    errors.append("no via shapes on V1 to V6, so the via LEF was not read")

print(f"stream_gds: {black_boxes} empty macro cells kept as black boxes, "
      f"{via_shapes} via shapes on V1 to V6")
for error in errors:
    print(f"stream_gds: error: {error}")
if errors:
    sys.exit(1)

merged.write(args.out)
print(f"stream_gds: wrote {args.out}")
