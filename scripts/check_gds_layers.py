#!/usr/bin/env python3
#==========================================================
# check_gds_layers.py : no GDS shape above M7
#==========================================================

import glob
import os
import re
import sys

import klayout.db as kdb

TOP_METAL = 7


def fail(kind, message, code):
    print(f"check_gds_layers {kind}: {message}")
    sys.exit(code)


#----------------------------------------------------------
# layer numbers from the kit's layer files
#----------------------------------------------------------

# The layer properties name each layer "80 / 0 M8 drawing", and the
# technology maps "M8.PIN : 80/251". A metal Mn above M7 and a via Vn from
# V7 up (V7 joins M7 to M8) are above the stack.
def layer_names(kit_dir):
    names = {}
    for path in glob.glob(os.path.join(kit_dir, "*.lyp")):
        text = open(path).read()
        for number, name in re.findall(r"<name>\s*(\d+)\s*/\s*\d+\s+(\w+)", text):
            names.setdefault(int(number), name)
    for path in glob.glob(os.path.join(kit_dir, "*.lyt")):
        text = open(path).read()
        for name, number in re.findall(r"'(\w+)(?:\.\w+)?\s*:\s*(\d+)/\d+'", text):
            names.setdefault(int(number), name)
    return names


def above_stack(name):
    match = re.fullmatch(r"([MV])(\d+)", name)
    if not match:
        return name.lower() == "pad"
    level = int(match.group(2))
    return level > TOP_METAL if match.group(1) == "M" else level >= TOP_METAL


#----------------------------------------------------------
# shapes per layer
#----------------------------------------------------------

gds_file = sys.argv[1] if len(sys.argv) > 1 else "build/flow/6_final.gds"
kit_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "KLayout")

names = layer_names(kit_dir)
if not any(above_stack(name) for name in names.values()):
    fail("ERROR", f"cannot run, no layer above M{TOP_METAL} found in the layer files of {kit_dir}", 2)
if not os.path.isfile(gds_file):
    fail("ERROR", f"cannot run, {gds_file} does not exist", 2)

layout = kdb.Layout()
layout.read(gds_file)

# Every cell of the file is counted, instantiated or not.
counts = {}
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    total = sum(cell.shapes(layer_index).size() for cell in layout.each_cell())
    if total > 0:
        key = (info.layer, info.datatype)
        counts[key] = counts.get(key, 0) + total

print(f"{'layer':<10} {'name':<8} {'shapes':>10}")
offending = []
for (number, datatype), total in sorted(counts.items()):
    name = names.get(number, "unknown")
    print(f"{number:>4}/{datatype:<5} {name:<8} {total:>10}")
    if above_stack(name):
        offending.append(f"{name} ({number}/{datatype}) {total}")

m7_shapes = sum(total for (number, _), total in counts.items() if names.get(number) == f"M{TOP_METAL}")
if m7_shapes == 0:
    fail("ERROR", f"cannot run, {gds_file} has no shape on M{TOP_METAL}, so it is no finished layout", 2)
if offending:
    fail("FAIL", f"shapes above M{TOP_METAL}: " + ", ".join(offending), 1)
print(f"check_gds_layers PASS: {len(counts)} layers in {gds_file}, none above M{TOP_METAL}")
