#!/usr/bin/env python3
#==========================================================
# connect_spares.py : DEF copy with spare pins moved to nets
#==========================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="copies a DEF with cell pins moved onto other nets")
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--move", nargs=3, action="append", default=[], metavar=("CELL", "PIN", "NET"),
                    help="take the pin off its net and put it on NET, which is made if it does not exist")
args = parser.parse_args()
if not args.move:
    sys.exit("connect_spares: no --move given")

with open(args.source) as stream:
    lines = stream.read().split("\n")

moved = {cell for cell, _, _ in args.move}
pattern = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
cells = set()
nets = {}
pin_lines = {}
section = None
in_connections = False
for index, line in enumerate(lines):
    fields = line.split()
    if not fields:
        continue
    if fields[0] in ("COMPONENTS", "NETS") and section is None:
        section = fields[0]
        if section == "NETS":
            count_line = index
        continue
    if fields[0] == "END" and fields[1:] == [section]:
        if section == "NETS":
            end_line = index
        section = None
        continue
    if section == "COMPONENTS" and fields[0] == "-":
        cells.add(fields[1])
    elif section == "NETS":
        if fields[0] == "-":
            nets[fields[1]] = index
            in_connections = True
        if not in_connections:
            continue
        for cell, pin in pattern.findall(line.split(" + ", 1)[0]):
            if cell in moved:
                pin_lines.setdefault((cell, pin), []).append(index)
        if " + " in line or line.rstrip().endswith(";") or lines[index + 1].lstrip().startswith("+"):
            in_connections = False

# Moves
added = []
for cell, pin, net in args.move:
    if cell not in cells:
        sys.exit(f"connect_spares: no component {cell} in {args.source}")
    connection = re.compile(r"\s*\(\s*" + re.escape(cell) + r"\s+" + re.escape(pin) + r"\s*\)")
    for index in pin_lines.get((cell, pin), []):
        head = lines[index].split(" + ", 1)
        lines[index] = connection.sub("", head[0], count=1) + (" + " + head[1] if len(head) > 1 else "")
    if net in nets:
        first = lines[nets[net]]
        position = first.index(f"- {net}") + len(f"- {net}")
        lines[nets[net]] = f"{first[:position]} ( {cell} {pin} ){first[position:]}"
    else:
        added.append((net, cell, pin))

# New nets
made = {}
for net, cell, pin in added:
    made.setdefault(net, []).append(f"( {cell} {pin} )")
lines[end_line:end_line] = [f"    - {net} {' '.join(pins)} + USE SIGNAL ;" for net, pins in made.items()]
fields = lines[count_line].split()
lines[count_line] = f"NETS {int(fields[1]) + len(made)} ;"

with open(args.target, "w") as stream:
    stream.write("\n".join(lines))
print(f"connect_spares: {len(args.move)} pins moved, {len(made)} nets made, {args.target}")
