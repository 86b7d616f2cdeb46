#!/usr/bin/env python3
#==========================================================
# gds_m8_shape.py : small layout with one M8 strap
#==========================================================

import sys

import klayout.db as kdb

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("lumajang_hte")

# M7 strap, the V7 cut above it and an M8 strap, as the nine-layer kit
# would draw them (layer numbers of the kit's layer map)
top.shapes(layout.layer(70, 0)).insert(kdb.Box(0, 0, 544, 20000))
top.shapes(layout.layer(75, 0)).insert(kdb.Box(256, 9984, 288, 10016))
top.shapes(layout.layer(80, 0)).insert(kdb.Box(0, 9600, 20000, 10400))

layout.write(sys.argv[1])
