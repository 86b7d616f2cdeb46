#!/usr/bin/env python3
#==========================================================
# scan_break.py : final netlist with one scan flop broken
#==========================================================

import re
import subprocess
import sys

mode, source, target = sys.argv[1:4]

# a database is written out as a netlist first
if source.endswith(".odb"):
    script = target + ".tcl"
    with open(script, "w") as handle:
        handle.write(f"read_db {source}\nwrite_verilog {target}\n")
    subprocess.run(["openroad", "-no_init", "-exit", script], check=True, capture_output=True)
    source = target
text = open(source).read()

# the scan flop halfway down the netlist
flops = list(re.finditer(r"\n\s*SDF\w+\s+(\\\S+|\w+)\s*\(.*?\);", text, re.S))
if not flops:
    sys.exit(f"scan_break: no scan flop in {source}")
flop = flops[len(flops) // 2]
statement = flop.group(0)

# cut: SI left open, hold: SE tied low so the flop captures its D input
if mode == "cut":
    broken = re.sub(r"\.SI\([^()]*\)", ".SI()", statement)
else:
    broken = re.sub(r"\.SE\([^()]*\)", ".SE(1'b0)", statement)
if broken == statement:
    sys.exit(f"scan_break: {flop.group(1)} has no pin to break")

print(f"scan_break: {mode} on {flop.group(1)}")
open(target, "w").write(text[:flop.start()] + broken + text[flop.end():])
