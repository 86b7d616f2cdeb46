#!/usr/bin/env python3
#==========================================================
# check_scan.py : scan flush through every chain
#==========================================================

import argparse
import glob
import os
import re
import subprocess
import sys

CHAINS = 16

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", default="build/flow/6_final.v")
parser.add_argument("--report", default="build/flow/scan_chains.txt")
parser.add_argument("--out", default="build/checks/scan")
arguments = parser.parse_args()


def verdict(kind, message, code):
    print(f"check_scan {kind}: {message}")
    sys.exit(code)


def cannot_run(message):
    verdict("ERROR", f"cannot run, {message}", 2)


#----------------------------------------------------------
# cell models
#----------------------------------------------------------

# Yosys turns the function of every Liberty cell into a behavioural
# module. The clock gate has no function there, so its own model comes
# from tb/models with the macro models.
os.makedirs(arguments.out, exist_ok=True)
if not os.path.isfile(arguments.netlist):
    cannot_run(f"{arguments.netlist} does not exist")

lib_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
libraries = []
for flavor in ("RVT", "LVT", "SLVT"):
    for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
        found = sorted(glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_{group}_{flavor}_TT_nldm_2*.lib*")))
        if not found:
            cannot_run(f"no {group} {flavor} Liberty in {lib_dir}")
        libraries.append(found[0])

cell_models = os.path.join(arguments.out, "cells.v")
script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in libraries)
result = subprocess.run(["yosys", "-q", "-p", script + f"write_verilog -noattr {cell_models}"],
                        capture_output=True, text=True, timeout=600)
if result.returncode != 0:
    cannot_run("yosys could not write the cell models: " + result.stderr.strip()[-300:])

model_files = [cell_models] + sorted(glob.glob("tb/models/*.v"))
outputs = {}
for path in model_files:
    text = open(path).read()
    for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
        outputs[name] = set(re.findall(r"\boutput\s+(?:wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)", body))

#----------------------------------------------------------
# netlist
#----------------------------------------------------------

# A placed or routed database is written out as a netlist first.
netlist = arguments.netlist
if netlist.endswith(".odb"):
    netlist = os.path.join(arguments.out, "netlist.v")
    script = os.path.join(arguments.out, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {arguments.netlist}\nwrite_verilog {netlist}\n")
    result = subprocess.run(["openroad", "-no_init", "-exit", script], capture_output=True, text=True, timeout=600)
    if result.returncode != 0 or not os.path.isfile(netlist):
        cannot_run(f"openroad could not write a netlist from {arguments.netlist}")

text = open(netlist).read()
text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
text = re.sub(r"//[^\n]*", "", text)

instances = {}
aliases = {}
drivers = {}
unmodelled = set()
empty_cells = set()
statement_pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
pin_pattern = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")

for statement in text.split(";"):
    words = statement.split()
    if not words or words[0] in ("module", "endmodule", "input", "output", "inout", "wire", "reg", "supply0", "supply1"):
        continue
    if words[0] == "assign":
        target, source = statement.split("assign", 1)[1].split("=", 1)
        aliases[target.strip()] = source.strip()
        continue
    match = statement_pattern.match(statement)
    if not match:
        continue
    cell, name, body = match.groups()
    pins = dict(pin_pattern.findall(body))
    instances[name] = (cell, pins)
    if cell not in outputs:
        if pins:
            unmodelled.add(cell)
        else:
            empty_cells.add(cell)
        continue
    for pin, net in pins.items():
        if pin in outputs[cell] and net and not net.startswith("{"):
            drivers[net] = (name, cell, pin)

if unmodelled:
    cannot_run("no model for " + ", ".join(sorted(unmodelled)))

# taps, fillers and decaps have no pins in the netlist
stubs = os.path.join(arguments.out, "stubs.v")
with open(stubs, "w") as handle:
    for cell in sorted(empty_cells):
        handle.write(f"module {cell}();\nendmodule\n")

#----------------------------------------------------------
# chains, traced from scan_out back to scan_in
#----------------------------------------------------------

# An SDFH stage drives the chain from QN and an inverter inverts, so each
# flips the data. A DLL lockup latch adds no cycle.
def trace(chain):
    net = f"scan_out[{chain}]"
    flops = []
    inverted = False
    for _ in range(100000):
        while net in aliases:
            net = aliases[net]
        if net == f"scan_in[{chain}]":
            return flops, inverted
        if re.fullmatch(r"scan_in\[\d+\]", net):
            raise ValueError(f"reaches {net}")
        if net not in drivers:
            raise ValueError(f"net {net} has no driver")
        name, cell, pin = drivers[net]
        pins = instances[name][1]
        if cell.startswith("SDF"):
            flops.append(name.lstrip("\\"))
            inverted ^= (pin == "QN")
            source = "SI"
        elif cell.startswith("DLL"):
            source = "D"
        elif cell.startswith("INV"):
            inverted = not inverted
            source = "A"
        elif cell.startswith(("BUF", "HB")):
            source = "A"
        else:
            raise ValueError(f"runs into {cell} {name}, which is no scan path cell")
        net = pins.get(source, "")
        if not net:
            raise ValueError(f"is open at pin {source} of {name}")
    raise ValueError("does not end")


lengths = []
inversions = []
broken = []
for chain in range(CHAINS):
    try:
        flops, inverted = trace(chain)
    except ValueError as problem:
        broken.append(f"chain {chain} {problem}")
        continue
    lengths.append(len(flops))
    inversions.append(int(inverted))

if broken:
    verdict("FAIL", "; ".join(broken), 1)

print(f"{'chain':<6} {'flops':>6} {'inverts':>8}")
for chain in range(CHAINS):
    print(f"{chain:<6} {lengths[chain]:>6} {'yes' if inversions[chain] else 'no':>8}")

# The flow's own list of chain members, where it exists, must agree.
if os.path.isfile(arguments.report):
    listed = [0] * CHAINS
    for line in open(arguments.report):
        fields = line.split()
        if len(fields) == 2 and fields[0].isdigit() and int(fields[0]) < CHAINS:
            listed[int(fields[0])] += 1
    differ = [f"chain {chain} has {lengths[chain]} flops, the report {listed[chain]}"
              for chain in range(CHAINS) if listed[chain] != lengths[chain]]
    if differ:
        verdict("FAIL", "; ".join(differ), 1)
    print(f"scan: chain lengths agree with {arguments.report}")
else:
    print(f"scan: no chain report at {arguments.report}, lengths from the netlist only")

#----------------------------------------------------------
# shift simulation
#----------------------------------------------------------

with open(os.path.join(arguments.out, "scan_chains.vh"), "w") as handle:
    for chain in range(CHAINS):
        handle.write(f"chain_length[{chain}] = {lengths[chain]};\n")
        handle.write(f"chain_invert[{chain}] = 1'b{inversions[chain]};\n")

program = os.path.join(arguments.out, "scan_flush.vvp")
compile_command = ["iverilog", "-g2012", "-o", program, "-s", "scan_flush_tb", "-I", arguments.out,
                   "tests/scan_flush_tb.v", netlist, stubs] + model_files
result = subprocess.run(compile_command, capture_output=True, text=True, timeout=1800)
if result.returncode != 0:
    print(result.stdout[-2000:] + result.stderr[-2000:])
    cannot_run("the netlist does not compile with the cell models")

try:
    result = subprocess.run(["vvp", "-n", program], capture_output=True, text=True, timeout=3600)
except subprocess.TimeoutExpired:
    cannot_run("the shift simulation did not finish within an hour")
with open(os.path.join(arguments.out, "run.log"), "w") as handle:
    handle.write(result.stdout + result.stderr)

lines = [line for line in result.stdout.splitlines() if line.startswith(("scan:", "check_scan "))]
for line in lines[:-1]:
    print(line)
if not lines or not lines[-1].startswith(("check_scan PASS:", "check_scan FAIL:")):
    cannot_run("the shift simulation ended without a verdict")
print(lines[-1])
sys.exit(0 if lines[-1].startswith("check_scan PASS:") else 1)
