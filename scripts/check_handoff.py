#!/usr/bin/env python3
#==========================================================
# check_handoff.py : hand-off views against layout and interface
#==========================================================

import argparse
import os
import re
import shutil
import subprocess
import sys

DESIGN = "lumajang_hte"

parser = argparse.ArgumentParser()
parser.add_argument("--handoff", default="build/handoff")
parser.add_argument("--interface", default="doc/interface.rst")
parser.add_argument("--def", dest="layout", default="build/flow/6_final.def")
parser.add_argument("--tech-lef", default="build/tech/asap7_tech_7m.lef")
parser.add_argument("--kit-lef", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                      "platforms/asap7/lef/asap7_tech_1x_201209.lef"))
parser.add_argument("--lef")
parser.add_argument("--lib")
parser.add_argument("--sdc", nargs="*")
parser.add_argument("--report")
args = parser.parse_args()

lef_file = args.lef or os.path.join(args.handoff, f"{DESIGN}.lef")
lib_file = args.lib or os.path.join(args.handoff, f"{DESIGN}_ss.lib")
sdc_files = args.sdc or [os.path.join(args.handoff, f"{DESIGN}_{mode}.sdc") for mode in ("func", "shift")]
report_file = args.report or os.path.join(args.handoff, "check_handoff.rpt")

lines = []
misses = []


def note(text):
    lines.append(text)
    print(text)


def miss(text):
    misses.append(text)
    note(f"check_handoff FAIL: {text}")


def give_up(text):
    note(f"check_handoff ERROR: cannot run, {text}")
    write_report()
    sys.exit(2)


def write_report():
    os.makedirs(os.path.dirname(report_file) or ".", exist_ok=True)
    with open(report_file, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def read(path):
    if not os.path.isfile(path):
        give_up(f"{path} does not exist")
    with open(path) as stream:
        return stream.read()


#----------------------------------------------------------
# expected pins from the interface document
#----------------------------------------------------------

def section(text, first, last):
    start = text.find(first)
    end = text.find(last, start)
    if start < 0 or end < 0:
        give_up(f"no section '{first}' in {args.interface}")
    return text[start:end]


interface = read(args.interface)
port_list = section(interface, "2.1 Port list", "2.2 Pin order")
pin_order = section(interface, "2.2 Pin order", "3 Clocks and resets")

ports = []
for name, width in re.findall(r"^(\w+)\s+(?:in|out)\s+(\d+)\s", port_list, re.M):
    width = int(width)
    ports += [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]

west_order = []
for first, last, name, low, high in re.findall(
        r"^(\d+)(?:-(\d+))?\s+(\w+)(?:\[(\d+)\] to \w+\[(\d+)\])?\s*$", pin_order, re.M):
    if low:
        west_order += [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
    else:
        west_order.append(name)
    if len(west_order) != int(last or first):
        give_up(f"pin order row {first} does not end at its position in {args.interface}")

prose = " ".join(pin_order.split())
west_match = re.search(r"west pins alternate between (M\d) and (M\d)", prose)
north_match = re.search(r"north edge holds the remaining ([\d,]+) pins on (M\d) and (M\d)", prose)
if not ports or not west_order or not west_match or not north_match:
    give_up(f"port tables, pin order or pin layers not found in {args.interface}")
west_layers = set(west_match.groups())
north_layers = set(north_match.groups()[1:])
north_pins = set(ports) - set(west_order)
if int(north_match.group(1).replace(",", "")) != len(north_pins):
    give_up(f"{args.interface} gives {north_match.group(1)} north pins, its port tables {len(north_pins)}")

#----------------------------------------------------------
# LEF abstract
#----------------------------------------------------------

lef = read(lef_file)
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", lef, re.M)
if not size:
    give_up(f"no SIZE in {lef_file}")
width, height = float(size.group(1)), float(size.group(2))


def shapes(block):
    found = []
    layer = None
    for line in block.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            found.append((layer, *map(float, words[1:5])))
    return found


pins = {}
for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", lef, re.M | re.S):
    use = re.search(r"USE\s+(\w+)", body)
    pins[name] = (use.group(1) if use else "SIGNAL", shapes(body))
obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", lef, re.M | re.S)
if not pins or not obstruction:
    give_up(f"no pins or no OBS in {lef_file}")

signal_pins = {name: rects for name, (use, rects) in pins.items() if use == "SIGNAL"}
supply_pins = {name: rects for name, (use, rects) in pins.items() if use in ("POWER", "GROUND")}


def edge(rect):
    _, left, bottom, right, top = rect
    for side, touches in (("west", left <= 1e-3), ("east", right >= width - 1e-3),
                          ("south", bottom <= 1e-3), ("north", top >= height - 1e-3)):
        if touches:
            return side
    return "inside"


placed = {}
for name, rects in signal_pins.items():
    if len(rects) != 1:
        miss(f"pin {name} has {len(rects)} shapes, one expected")
        continue
    placed[name] = (edge(rects[0]), rects[0][0], (rects[0][2] + rects[0][4]) / 2)

for name in sorted(set(ports) - set(signal_pins)):
    miss(f"port {name} of the interface has no pin in the LEF")
for name in sorted(set(signal_pins) - set(ports)):
    miss(f"LEF pin {name} is not a port of the interface")

counts = {}
for name, (side, layer, _) in placed.items():
    counts[(side, layer)] = counts.get((side, layer), 0) + 1
expected = {}
for layer in sorted(west_layers):
    expected[("west", layer)] = f"{len(west_order) // 2} of {len(west_order)}, alternating"
for layer in sorted(north_layers):
    expected[("north", layer)] = f"{len(north_pins)} on {' and '.join(sorted(north_layers))}"

note(f"{'edge':<8} {'layer':<6} {'pins':>6}   interface")
for key in sorted(set(counts) | set(expected)):
    note(f"{key[0]:<8} {key[1]:<6} {counts.get(key, 0):>6}   {expected.get(key, 'none')}")

for name in west_order:
    if name in placed and (placed[name][0] != "west" or placed[name][1] not in west_layers):
        miss(f"{name} is on the {placed[name][0]} edge on {placed[name][1]}, the interface puts it on the west edge")
for name in sorted(north_pins):
    if name in placed and (placed[name][0] != "north" or placed[name][1] not in north_layers):
        miss(f"{name} is on the {placed[name][0]} edge on {placed[name][1]}, the interface puts it on the north edge")

# Position 1 is the northernmost west pin.
west_placed = sorted((name for name in west_order if placed.get(name, ("",))[0] == "west"),
                     key=lambda name: -placed[name][2])
if west_placed != [name for name in west_order if name in west_placed]:
    first = next(index for index, (got, want) in enumerate(zip(west_placed, west_order)) if got != want)
    miss(f"west pin order differs from the interface at position {first + 1} ({west_placed[first]})")
same_layer = [b for a, b in zip(west_placed, west_placed[1:]) if placed[a][1] == placed[b][1]]
if same_layer:
    miss(f"{len(same_layer)} west pins on the layer of their northern neighbour, first {same_layer[0]}")

#----------------------------------------------------------
# supply pins on the M7 straps
#----------------------------------------------------------

layout = read(args.layout)
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", layout)
special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", layout, re.M | re.S)
if not units or not special:
    give_up(f"no units or special nets in {args.layout}")
scale = float(units.group(1))

straps = {}
net = None
for line in special.group(0).splitlines():
    start = re.match(r"\s*-\s+(\S+)", line)
    if start:
        net = start.group(1)
    wire = re.search(r"(?:ROUTED|NEW)\s+M7\s+(\d+)\s.*?\(\s*(\d+)\s+(\d+)\s*\)\s*\(\s*(\d+)\s+(\d+)\s*\)\s*$", line)
    if net and wire:
        half, x1, y1, x2, y2 = (int(value) / scale for value in wire.groups())
        half /= 2
        if x1 == x2:
            straps.setdefault(net, []).append((x1 - half, min(y1, y2), x1 + half, max(y1, y2)))
        else:
            straps.setdefault(net, []).append((min(x1, x2), y1 - half, max(x1, x2), y1 + half))

for name in ("VDD", "VSS"):
    rects = supply_pins.get(name, [])
    if not rects or not straps.get(name):
        miss(f"{name} has {len(rects)} pin shapes and {len(straps.get(name, []))} M7 straps")
        continue
    off_layer = [rect for rect in rects if rect[0] != "M7"]
    off_strap = [rect for rect in rects if rect[0] == "M7" and not any(
        rect[1] >= s[0] - 1e-3 and rect[2] >= s[1] - 1e-3 and rect[3] <= s[2] + 1e-3 and rect[4] <= s[3] + 1e-3
        for s in straps[name])]
    covered = sum(any(rect[0] == "M7" and abs((rect[1] + rect[3]) / 2 - (s[0] + s[2]) / 2) < 1e-3
                      for rect in rects) for s in straps[name])
    note(f"{name}: {len(rects)} pin shapes on {covered} of {len(straps[name])} M7 straps")
    if off_layer:
        miss(f"{name} has {len(off_layer)} pin shapes off M7")
    if off_strap:
        miss(f"{name} pin shape {off_strap[0][1:]} lies on no M7 strap of {args.layout}")

#----------------------------------------------------------
# obstructions
#----------------------------------------------------------

tech = read(args.tech_lef)
routing = set(re.findall(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+ROUTING\s*;", tech, re.M))
blocked = sorted(set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", obstruction.group(1), re.M)))
note(f"obstructions: {' '.join(blocked)}")
if not routing:
    give_up(f"no routing layer in {args.tech_lef}")
if set(blocked) - routing:
    miss(f"obstructions on {' '.join(sorted(set(blocked) - routing))}, which are no routing layers")

#----------------------------------------------------------
# hand-off SDC
#----------------------------------------------------------

# An absolute path, a sourced file or a helper of the build machine would
# not exist at the chip top.
machine = re.compile(r"(^|[\s\"{\[])/\w|\$::env|\$env|FLOW_HOME|^\s*source\s|at_mean_arrival|mean_clock_arrival")
for sdc_file in sdc_files:
    for number, line in enumerate(read(sdc_file).splitlines(), 1):
        if not line.lstrip().startswith("#") and machine.search(line):
            miss(f"{sdc_file} line {number} depends on the build machine: {line.strip()[:80]}")

#----------------------------------------------------------
# Liberty at SS against the port budgets
#----------------------------------------------------------

def braced(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return text[text.index("{", start) + 1:position]
    give_up(f"unbalanced braces in {lib_file}")


def liberty_pins(text):
    """{pin name: [timing groups]}, each timing group a dict of its attributes and tables."""
    found = {}
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        timings = []
        body = braced(text, match.start())
        for block in re.finditer(r"timing\(\)\s*\{", body):
            group = braced(body, block.start())
            timing = dict(re.findall(r"(\w+)\s*:\s*\"?([^\";{}]+?)\"?\s*;", group))
            timing["tables"] = {kind: (list(map(float, index.split(","))) if index else [],
                                       list(map(float, values.split(","))))
                                for kind, index, values in re.findall(
                                    r"(\w+)\(\w*\)\s*\{\s*(?:index_1\(\"([^\"]*)\"\);\s*)?values\(\"([^\"]*)\"\);", group)}
            timings.append(timing)
        found[match.group(1)] = timings
    return found


def at_load(table, load):
    index, values = table
    if len(values) == 1:
        return values[0]
    for low in range(len(index) - 1):
        if load <= index[low + 1] or low == len(index) - 2:
            fraction = (load - index[low]) / (index[low + 1] - index[low])
            return values[low] + fraction * (values[low + 1] - values[low])


# The worst of the listed tables, at the given load.
def arc(timings, kind, clock, load=0.0, tables=("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")):
    values = [at_load(table, load) for timing in timings
              if timing.get("timing_type") == kind and timing.get("related_pin", clock) == clock
              for name, table in timing["tables"].items() if name in tables]
    return max(values) if values else None


func_sdc = read(sdc_files[0])
periods = dict((name, float(period)) for name, period in
               re.findall(r"create_clock -name (\w+) -period ([\d.]+)", func_sdc))
uncertainty = dict((kind, dict((clock, float(value)) for value, clock in
                               re.findall(rf"set_clock_uncertainty -{kind} ([\d.]+) (\w+)\s*$", func_sdc, re.M)))
                   for kind in ("setup", "hold"))
budgets = {}
for kind, value, clock, side, port in re.findall(
        r"set_(input|output)_delay ([\d.]+) -clock \[get_clocks \{(\w+)\}\] -(max|min) .*\[get_ports \{([^}]+)\}\]", func_sdc):
    budgets[(port, side)] = (kind, clock, float(value))
loads = dict((port, float(value)) for value, port in
             re.findall(r"set_load -pin_load ([\d.]+) \[get_ports \{([^}]+)\}\]", func_sdc))

library = liberty_pins(read(lib_file))
tree = {}
for clock in periods:
    tree[clock] = tuple(arc(library.get(clock, []), f"{side}_clock_tree_path", None, tables=("cell_rise",))
                        for side in ("min", "max"))
    if None in tree[clock]:
        give_up(f"no clock tree path on {clock} in {lib_file}")

# The budgets count from the mean clock arrival L at the registers, which
# lies between the model's min and max clock tree path, and the model's
# arcs count from the clock pin. An input fits when L + budget + setup arc
# <= period - setup uncertainty and L + min budget >= hold arc + hold
# uncertainty. An output fits when clock-to-output + budget - L <= period
# - setup uncertainty. Each relation is taken at the end of L that is
# worst for it.
note("")
note(f"{'port':<16} {'clock':<8} {'arc':<14} {'value':>8} {'budget':>7} {'L':>7} {'total':>8} {'limit':>8} {'margin':>7}")
for group in ("in_data", "in_ready", "out_data", "crd_return_req", "cfg_wdata", "cfg_rdata"):
    members = [name for name in ports if name == group or name.startswith(group + "[")]
    worst = {}
    for name in members:
        if (name, "max") not in budgets or name not in library:
            miss(f"{name} has no budget in {sdc_files[0]} or no pin in {lib_file}")
            continue
        kind, clock, budget = budgets[(name, "max")]
        low, high = tree[clock]
        period = periods[clock]
        if kind == "input":
            setup = arc(library[name], "setup_rising", clock)
            hold = arc(library[name], "hold_rising", clock)
            if setup is None or hold is None:
                miss(f"{name} has no setup or hold arc to {clock} in {lib_file}")
                continue
            rows = [("setup_rising", setup, budget, high, high + budget + setup, period - uncertainty["setup"][clock]),
                    ("hold_rising", hold, budgets[(name, "min")][2], low,
                     hold + uncertainty["hold"][clock], low + budgets[(name, "min")][2])]
        else:
            output = arc(library[name], "rising_edge", clock, loads.get(name, 0.0))
            if output is None:
                miss(f"{name} has no clock-to-output arc from {clock} in {lib_file}")
                continue
            rows = [("rising_edge", output, budget, low, output + budget - low, period - uncertainty["setup"][clock])]
        for row in rows:
            margin = row[5] - row[4]
            if row[0] not in worst or margin < worst[row[0]][0]:
                worst[row[0]] = (margin, name, clock, row)
    for margin, name, clock, (kind, value, budget, latency, total, limit) in worst.values():
        note(f"{name:<16} {clock:<8} {kind:<14} {value:>8.1f} {budget:>7.1f} {latency:>7.1f} {total:>8.1f} {limit:>8.1f} {margin:>7.1f}")
        if margin < 0:
            miss(f"{name} {kind} {value:.1f} ps does not fit its budget of {budget:.1f} ps at SS")

#----------------------------------------------------------
# technology set-up alone
#----------------------------------------------------------

# The hand-off copy of the script is run by tclsh in an empty folder,
# with nothing in its environment but PATH and a copy of the kit LEF.
scratch = os.path.join(args.handoff, "check_tech")
shutil.rmtree(scratch, ignore_errors=True)
os.makedirs(scratch)
for source in (os.path.join(args.handoff, "setup_tech.tcl"), args.kit_lef):
    if not os.path.isfile(source):
        give_up(f"{source} does not exist")
shutil.copy(os.path.join(args.handoff, "setup_tech.tcl"), scratch)
shutil.copy(args.kit_lef, os.path.join(scratch, "kit.lef"))
run = subprocess.run(["tclsh", "setup_tech.tcl", "-in", "kit.lef", "-out", "tech.lef"], cwd=scratch,
                     env={"PATH": os.environ.get("PATH", "/usr/bin:/bin")}, capture_output=True, text=True)
derived = os.path.join(scratch, "tech.lef")
if run.returncode != 0 or not os.path.isfile(derived):
    reason = " ".join(line.strip() for line in (run.stderr or run.stdout).splitlines()[:2])
    miss(f"setup_tech.tcl run alone exits {run.returncode}: {reason or 'no output'}")
else:
    for built in (args.tech_lef, os.path.join(args.handoff, "asap7_tech_7m.lef")):
        if read(built) != read(derived):
            miss(f"setup_tech.tcl run alone derives a LEF that differs from {built}")
    note(f"setup_tech.tcl run alone: {derived} equals {args.tech_lef}")

#----------------------------------------------------------
# verdict
#----------------------------------------------------------

if misses:
    note(f"check_handoff FAIL: {len(misses)} misses, see {report_file}")
    write_report()
    sys.exit(1)
note(f"check_handoff PASS: {len(placed)} pins, supply pins, obstructions, {len(sdc_files)} SDC, Liberty at SS and the technology set-up")
write_report()
