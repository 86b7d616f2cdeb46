#!/usr/bin/env python3
#==========================================================
# report_spares.py : spare groups of release 1.2 against plan
#==========================================================

import argparse
import glob
import math
import os
import re
import subprocess
import sys
import time
import traceback

started = time.time()

parser = argparse.ArgumentParser()
layout_source = parser.add_mutually_exclusive_group()
layout_source.add_argument("--def", dest="def_file", default="build/eco2/flow/6_final.def")
layout_source.add_argument("--odb", help="database to write out as DEF in --out first")
parser.add_argument("--kit", default="eco/eco2_kit.txt")
parser.add_argument("--groups", default="eco/eco2_groups.txt")
parser.add_argument("--lef", action="append", help="cell or macro LEF, repeatable")
parser.add_argument("--out", default="build/checks/spares")
parser.add_argument("--map", help="write the spare map of the hand-off to this CSV file")
parser.add_argument("--release", default="1.2", help="release named in the spare map")
parser.add_argument("--mark-used", action="store_true", help="add a column that marks each spare used or free")
parser.add_argument("--spread-um", type=float, default=10.0, help="farthest cell from its start")
parser.add_argument("--bound-um", type=float, default=28.0)
parser.add_argument("--p95-um", type=float, default=18.0)
parser.add_argument("--flop-bound-um", type=float, default=36.0, help="worst reach of the spare flop")
parser.add_argument("--flop-p95-um", type=float, default=24.0)
parser.add_argument("--used-expect", type=int, default=0,
                    help="spare and tie cells that a fix has connected, exactly")
args = parser.parse_args()

lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
lef_files = args.lef or [os.path.join(lef_dir, "asap7sc7p5t_28_L_1x_220121a.lef"),
                         os.path.join(lef_dir, "asap7sc7p5t_28_SL_1x_220121a.lef")] \
                        + sorted(glob.glob(os.path.join(lef_dir, "fake*.lef")))


# Python exits with 1 on an uncaught exception, the code of a FAIL, so a
# crash is turned into an ERROR.
def report_crash(kind, value, trace):
    traceback.print_exception(kind, value, trace)
    print(f"check_spares ERROR: cannot run, {kind.__name__}: {value}", flush=True)
    os._exit(2)


sys.excepthook = report_crash


def give_up(text):
    print(f"check_spares ERROR: cannot run, {text}")
    sys.exit(2)


def read_lines(path):
    if not os.path.isfile(path):
        give_up(f"{path} does not exist")
    with open(path) as stream:
        return stream.read().split("\n")


def table_rows(path, width):
    rows = []
    for number, line in enumerate(read_lines(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) < width:
            give_up(f"{path} line {number} is not understood: {line}")
        rows.append(fields)
    return rows


#----------------------------------------------------------
# plan
#----------------------------------------------------------

kit = []
tie_masters = {}
for fields in table_rows(args.kit, 4):
    kind, master, count, level = fields[:4]
    if not count.isdigit() or level not in ("lo", "hi", "-"):
        give_up(f"{args.kit} has a row that is not understood: {' '.join(fields)}")
    if level == "-":
        if kind not in ("tielo", "tiehi"):
            give_up(f"{args.kit} gives {kind} no tie level")
        tie_masters[kind[3:]] = master
    else:
        kit.append((kind, master, int(count), level))
if set(tie_masters) != {"lo", "hi"} or not kit:
    give_up(f"{args.kit} does not give the spare types and both tie cells")
spare_types = [kind for kind, _, _, _ in kit]

# The sixth column names the register that the spare flop stands beside
# and whose clock leaf it shares. A group without one ("-") has no flop.
groups = {}
for fields in table_rows(args.groups, 4):
    name, region, x_um, y_um = fields[:4]
    try:
        point = (float(x_um), float(y_um))
    except ValueError:
        give_up(f"{args.groups} gives group {name} no point: {' '.join(fields)}")
    if name in groups:
        give_up(f"{args.groups} gives group {name} twice")
    neighbour = fields[5] if len(fields) > 5 and fields[5] != "-" else None
    groups[name] = (region, point, neighbour, len(fields) > 5)
if not groups:
    give_up(f"{args.groups} lists no group")

register_prefixes = ("SDFH", "DFF", "DLL")

# Every planned cell: name -> (group, type, master, tie level)
planned = {}
for group, (_, _, neighbour, named) in groups.items():
    for kind, master, count, level in kit:
        if master.startswith(register_prefixes) and named and neighbour is None:
            continue
        for index in range(count):
            planned[f"spare_{group}_{kind}_{index}"] = (group, kind, master, level)
    for level, master in tie_masters.items():
        planned[f"spare_{group}_tie{level}"] = (group, f"tie{level}", master, level)

#----------------------------------------------------------
# cell views
#----------------------------------------------------------

# master -> (class, width, height, {pin: direction}) for signal pins only
masters = {}
for path in lef_files:
    master = None
    pin = None
    for line in read_lines(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "MACRO" and len(fields) > 1:
            master = fields[1]
            masters[master] = ["", 0.0, 0.0, {}]
            pin = None
        elif master is None:
            continue
        elif fields[0] == "CLASS" and pin is None:
            masters[master][0] = " ".join(fields[1:]).rstrip(" ;")
        elif fields[0] == "SIZE" and len(fields) >= 4:
            masters[master][1] = float(fields[1])
            masters[master][2] = float(fields[3])
        elif fields[0] == "PIN" and len(fields) > 1:
            pin = fields[1]
            masters[master][3][pin] = "INOUT"
        elif fields[0] == "DIRECTION" and pin is not None:
            masters[master][3][pin] = fields[1]
        elif fields[0] == "USE" and pin is not None and fields[1] in ("POWER", "GROUND"):
            masters[master][3].pop(pin, None)
        elif fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
            pin = None
        elif fields[0] == "END" and len(fields) > 1 and fields[1] == master:
            master = None
if not masters:
    give_up("no MACRO in " + " ".join(lef_files))

#----------------------------------------------------------
# layout
#----------------------------------------------------------

source = args.odb or args.def_file
if not os.path.isfile(source):
    give_up(f"{source} does not exist")
layout = source
if args.odb:
    os.makedirs(args.out, exist_ok=True)
    layout = os.path.join(args.out, os.path.splitext(os.path.basename(args.odb))[0] + ".def")
    script = os.path.join(args.out, "write_def.tcl")
    with open(script, "w") as stream:
        stream.write(f"read_db {{{os.path.abspath(args.odb)}}}\nwrite_def {{{os.path.abspath(layout)}}}\n")
    if os.path.exists(layout):
        os.remove(layout)
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0 or not os.path.isfile(layout):
        give_up(f"openroad did not write {layout} from {args.odb}: {result.stdout.strip()[-300:]}")


# DEF escapes the brackets of a name.
def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


component_pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
unplaced_pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s")
connection_pattern = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
spare_pattern = re.compile(r"spare_(g\d+)_")

dbu = None
section = None
statement = ""
components = {}   # name -> (master, status, x, y, orient)
declared = {}
pin_net = {}      # (spare cell, pin) -> net
net_pins = {}     # net -> [(cell, pin)]
neighbours = {escaped(neighbour) for _, _, neighbour, _ in groups.values() if neighbour}
neighbour_clock = {}
net_name = None
nets_read = 0
in_connections = False

with open(layout) as stream:
    for line in stream:
        stripped = line.strip()
        if section is None:
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(stripped.split()[3])
            elif stripped.startswith("COMPONENTS ") or stripped.startswith("NETS "):
                section = stripped.split()[0]
                declared[section] = int(stripped.split()[1])
            continue
        if stripped == f"END {section}":
            section = None
            continue

        if section == "COMPONENTS":
            statement = f"{statement} {stripped}" if statement else stripped
            if not statement.endswith(";"):
                continue
            match = component_pattern.match(statement)
            if match:
                name, master, status, x, y, orient = match.groups()
                components[name] = (master, status, int(x), int(y), orient)
            else:
                match = unplaced_pattern.match(statement)
                if not match or re.search(r"\+\s*(PLACED|FIXED|COVER)", statement):
                    give_up(f"{layout}: component not understood: {statement[:200]}")
                components[match.group(1)] = (match.group(2), "UNPLACED", 0, 0, "N")
            statement = ""
            continue

        # Only the connection list of a net, ahead of its first "+", is read.
        if stripped.startswith("- "):
            net_name = stripped.split()[1]
            nets_read += 1
            in_connections = True
        elif not in_connections:
            continue
        text = stripped.split(" + ", 1)[0].split(";", 1)[0]
        for cell, pin in connection_pattern.findall(text):
            if cell.startswith("spare_"):
                pin_net[(cell, pin)] = net_name
            elif pin == "CLK" and cell in neighbours:
                neighbour_clock[cell] = net_name
            net_pins.setdefault(net_name, []).append((cell, pin))
        if " + " in stripped or stripped.startswith("+") or stripped.endswith(";"):
            in_connections = False

if dbu is None or "COMPONENTS" not in declared or "NETS" not in declared:
    give_up(f"{layout} is not a DEF with UNITS, COMPONENTS and NETS")
if section is not None:
    give_up(f"{layout} ends inside {section}")
if len(components) != declared["COMPONENTS"]:
    give_up(f"{layout} declares {declared['COMPONENTS']} components, {len(components)} were read")
if nets_read != declared["NETS"]:
    give_up(f"{layout} declares {declared['NETS']} nets, {nets_read} were read")
unknown = sorted({master for master, _, _, _, _ in components.values() if master not in masters})
if unknown:
    give_up(f"no LEF view of {len(unknown)} masters, for example {unknown[0]}")

print(f"layout   {source}")
print(f"cells    {len(components)} components, {declared['NETS']} nets")

#----------------------------------------------------------
# spares against the plan
#----------------------------------------------------------

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL     {text}")


def centre(name):
    master, _, x, y, orient = components[name]
    width, height = masters[master][1], masters[master][2]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / dbu + width / 2, y / dbu + height / 2


present = {name for name in components if spare_pattern.match(name)}
for group in groups:
    cells = [name for name, plan in planned.items() if plan[0] == group]
    found = [name for name in cells if name in present]
    if not found:
        fail(f"group {group} is missing, none of its {len(cells)} cells is in the layout")
    elif len(found) < len(cells):
        lost = [name for name in cells if name not in present]
        fail(f"group {group} lacks {len(lost)} of its {len(cells)} cells, first {lost[0]}")

for name in sorted(present - set(planned)):
    fail(f"{name} ({components[name][0]}) is not in the plan")

for group, (_, _, neighbour, _) in groups.items():
    if neighbour and escaped(neighbour) not in components:
        fail(f"register {neighbour}, beside the spare flop of {group}, is not in the layout")

# A fix uses a spare by taking one of its inputs off the group's ties or by
# giving its output a load, and a tie cell by feeding a cell outside its
# group. The clock pin of a spare flop is on a leaf from the start.
used = {}
for name in sorted(present & set(planned)):
    group, kind, master, level = planned[name]
    if components[name][0] != master:
        continue
    if kind.startswith("tie"):
        tie_net = f"spare_{group}_{level}"
        outside = [f"{cell} {pin}" for cell, pin in net_pins.get(tie_net, [])
                   if not cell.startswith(f"spare_{group}_")]
        if outside:
            used[name] = [f"{tie_net} to {len(outside)} pins outside {group}, first {outside[0]}"]
        continue
    ties = (f"spare_{group}_lo", f"spare_{group}_hi")
    joined = []
    for pin, direction in sorted(masters[master][3].items()):
        net = pin_net.get((name, pin))
        if net is None or pin == "CLK":
            continue
        if direction == "OUTPUT":
            if any(connection != (name, pin) for connection in net_pins.get(net, [])):
                joined.append(f"{pin} {net}")
        elif net not in ties:
            joined.append(f"{pin} {net}")
    if joined:
        used[name] = joined

# A spare starts at its group's point, the flop at the register beside it.
clock_pattern = re.compile(r"clknet_leaf_\S+$")
for name in sorted(present & set(planned)):
    group, kind, master, level = planned[name]
    placed_master, status, x, y, _ = components[name]
    neighbour = groups[group][2]
    if placed_master != master:
        fail(f"{name} is {placed_master}, the kit gives {master}")
        continue
    start, start_name = groups[group][1], f"the point of {group}"
    if "CLK" in masters[master][3] and neighbour and escaped(neighbour) in components:
        _, _, nx, ny, _ = components[escaped(neighbour)]
        start, start_name = (nx / dbu, ny / dbu), neighbour
    if status not in ("PLACED", "FIXED"):
        fail(f"{name} is {status}")
    else:
        distance = abs(x / dbu - start[0]) + abs(y / dbu - start[1])
        if distance > args.spread_um:
            fail(f"{name} is {distance:.2f} um from {start_name}, more than {args.spread_um:g} um")
    tie_net = f"spare_{group}_{level}"
    for pin, direction in sorted(masters[master][3].items()):
        net = pin_net.get((name, pin))
        if kind.startswith("tie"):
            if net != tie_net:
                fail(f"{name} {pin} drives {net or 'nothing'}, not {tie_net}")
        elif direction == "OUTPUT":
            if net is not None and name not in used:
                fail(f"{name} output {pin} is on {net}, it must be unconnected")
        elif pin == "CLK":
            if net is None or not clock_pattern.match(net):
                fail(f"{name} CLK is on {net or 'nothing'}, not a clknet_leaf_* net")
            elif start_name == neighbour and neighbour_clock.get(escaped(neighbour)) != net:
                fail(f"{name} CLK is on {net}, {neighbour} on {neighbour_clock.get(escaped(neighbour), 'nothing')}")
        elif name in used:
            if net is None:
                fail(f"{name} is used and its input {pin} is on nothing")
        elif net != tie_net:
            fail(f"{name} {pin} is on {net or 'nothing'}, not {tie_net}")

planned_ties = {f"spare_{group}_{level}" for group in groups for level in tie_masters}
for net in sorted(net for net in net_pins if net.startswith("spare_") and net not in planned_ties):
    fail(f"{net} is not a tie net of the plan")

#----------------------------------------------------------
# counts by type and region
#----------------------------------------------------------

def tally(names, key):
    counts = {}
    for name in names:
        counts[key(name)] = counts.get(key(name), 0) + 1
    return counts


placed_spares = present & set(planned)
planned_types = tally(planned, lambda name: planned[name][1])
found_types = tally(placed_spares, lambda name: planned[name][1])
planned_regions = tally(planned, lambda name: groups[planned[name][0]][0])
found_regions = tally(placed_spares, lambda name: groups[planned[name][0]][0])
region_groups = tally(groups, lambda group: groups[group][0])
found_groups = tally({planned[name][0] for name in placed_spares}, lambda group: groups[group][0])

print()
print(f"{'type':<8} {'master':<22} {'per group':>9} {'planned':>8} {'found':>6}")
for kind, master, count, _ in kit + [(f"tie{level}", master, 1, level) for level, master in tie_masters.items()]:
    print(f"{kind:<8} {master:<22} {count:>9} {planned_types.get(kind, 0):>8} {found_types.get(kind, 0):>6}")
print(f"{'all':<8} {'':<22} {'':>9} {len(planned):>8} {len(placed_spares):>6}")

print()
print(f"{'region':<14} {'groups':>7} {'found':>6} {'planned':>8} {'found':>6}")
print(f"{'':<14} {'':>7} {'':>6} {'cells':>8} {'cells':>6}")
for region in sorted(region_groups):
    print(f"{region:<14} {region_groups[region]:>7} {found_groups.get(region, 0):>6} "
          f"{planned_regions.get(region, 0):>8} {found_regions.get(region, 0):>6}")

#----------------------------------------------------------
# spares used by a fix
#----------------------------------------------------------

if used:
    print()
    print(f"used     {len(used)} spare and tie cells, {args.used_expect} expected")
    print(f"{'spare':<20} {'type':<8} {'group':<6} nets")
    for name in sorted(used):
        group, kind, _, _ = planned[name]
        print(f"{name:<20} {kind:<8} {group:<6} {', '.join(used[name])}")
if len(used) != args.used_expect:
    fail(f"{len(used)} spare and tie cells are used, {args.used_expect} expected")

#----------------------------------------------------------
# reach of every register and gate
#----------------------------------------------------------

skipped_classes = ("CORE SPACER", "CORE WELLTAP", "CORE TIEHIGH", "CORE TIELOW", "BLOCK")
kinds = {"registers": [], "gates": []}
for name, (master, status, _, _, _) in components.items():
    if spare_pattern.match(name) or status == "UNPLACED":
        continue
    cell_class = masters[master][0]
    if cell_class.startswith(skipped_classes) or not cell_class.startswith("CORE") or master.startswith("DECAP"):
        continue
    kinds["registers" if master.startswith(register_prefixes) else "gates"].append(centre(name))
if not kinds["registers"] or not kinds["gates"]:
    give_up(f"{layout} has {len(kinds['registers'])} registers and {len(kinds['gates'])} gates")

# The die is cut into square bins. Each bin keeps only the spares that can
# be nearest to some point in it: those whose least distance to the bin is
# within the smallest greatest distance of any spare.
BIN_UM = 5.0
all_centres = kinds["registers"] + kinds["gates"]
die_x = max(x for x, _ in all_centres) + BIN_UM
die_y = max(y for _, y in all_centres) + BIN_UM


def bin_candidates(points):
    bins = {}
    for bx in range(int(die_x // BIN_UM) + 1):
        for by in range(int(die_y // BIN_UM) + 1):
            x0, y0 = bx * BIN_UM, by * BIN_UM
            x1, y1 = x0 + BIN_UM, y0 + BIN_UM
            least = [max(x0 - px, 0, px - x1) + max(y0 - py, 0, py - y1) for px, py in points]
            most = min(max(abs(px - x0), abs(px - x1)) + max(abs(py - y0), abs(py - y1)) for px, py in points)
            bins[(bx, by)] = [point for point, bound in zip(points, least) if bound <= most]
    return bins


def bounds(kind):
    if kind == "sdfh":
        return args.flop_bound_um, args.flop_p95_um
    return args.bound_um, args.p95_um


def nearest(points, centres):
    bins = bin_candidates(points)
    return [min(abs(cx - px) + abs(cy - py) for px, py in bins[(int(cx // BIN_UM), int(cy // BIN_UM))])
            for cx, cy in centres]


# Every register and gate is measured to the free spares. Where a type has
# used spares, it is measured to every placed spare of the type as well,
# so the cells that lost their reach to the fix can be named.
free_word = "free " if used else ""
reach = {}
before = {}
for kind in spare_types:
    placed = [centre(name) for name in placed_spares if planned[name][1] == kind]
    points = [centre(name) for name in placed_spares if planned[name][1] == kind and name not in used]
    if not points:
        fail(f"no {free_word}spare {kind} is in the layout, so no register or gate can reach one")
        continue
    for family, centres in kinds.items():
        distances = nearest(points, centres)
        ranked = sorted(zip(distances, centres))
        p95 = ranked[math.ceil(0.95 * len(ranked)) - 1][0]
        over = sum(1 for distance in distances if distance > bounds(kind)[0])
        reach[(family, kind)] = (ranked[-1][0], p95, ranked[-1][1], over, distances)
        if len(points) < len(placed):
            before[(family, kind)] = nearest(placed, centres)

print()
print(f"distance from cell centre to the nearest {free_word}spare centre (um), "
      f"{len(kinds['registers'])} registers, {len(kinds['gates'])} gates")
print(f"{'':<8} {'registers':-^38} {'gates':-^38}")
print(f"{'type':<8} " + f"{'worst':>8} {'p95':>7} {'worst at':>15} {'over':>5} " * 2)
for kind in spare_types:
    if ("registers", kind) not in reach:
        continue
    row = f"{kind:<8} "
    for family in kinds:
        worst, p95, (x, y), over, _ = reach[(family, kind)]
        row += f"{worst:>8.2f} {p95:>7.2f} {f'({x:.1f}, {y:.1f})':>15} {over:>5} "
    print(row.rstrip())
print(f"bounds: worst {args.bound_um:g} um (over: cells beyond it), p95 {args.p95_um:g} um; "
      f"spare flop {args.flop_bound_um:g} um, p95 {args.flop_p95_um:g} um")


# Cells within the bound of a spare as placed and beyond it from the free
# ones, counted by the group whose point is nearest
def reach_lost(family, kind, bound, rows):
    if (family, kind) not in before:
        return ""
    cells = {}
    for (cx, cy), was, now in zip(kinds[family], before[(family, kind)], reach[(family, kind)][4]):
        if was <= bound < now:
            home = min(groups, key=lambda group: (abs(groups[group][1][0] - cx) + abs(groups[group][1][1] - cy), group))
            cells.setdefault(home, []).append(now)
    if not cells:
        return ""
    ranked = sorted(cells, key=lambda group: (-len(cells[group]), group))
    for group in ranked:
        rows.append((family, kind, bound, group, groups[group][0], len(cells[group]), max(cells[group])))
    named = ", ".join(f"{group} ({groups[group][0]}, {len(cells[group])} cells)" for group in ranked[:4])
    if len(ranked) > 4:
        named += f" and {len(ranked) - 4} more groups"
    return f"; reach lost around {named}"


verdicts = []
lost_rows = []
for (family, kind), (worst, p95, (x, y), over, _) in reach.items():
    # A new register of a fix stands among the registers of its logic,
    # so the spare flop is held to the registers only.
    if kind == "sdfh" and family == "gates":
        continue
    worst_bound, p95_bound = bounds(kind)
    if worst > worst_bound:
        verdicts.append(f"{family}: nearest {free_word}{kind} up to {worst:.2f} um (cell at {x:.1f}, {y:.1f} um), "
                        f"{over} cells beyond {worst_bound:g} um" + reach_lost(family, kind, worst_bound, lost_rows))
    if p95 > p95_bound:
        verdicts.append(f"{family}: nearest {free_word}{kind} at p95 {p95:.2f} um, more than {p95_bound:g} um"
                        + reach_lost(family, kind, p95_bound, lost_rows))
if lost_rows:
    print()
    print("reach lost to the used spares: cells within the bound of a placed spare and beyond it")
    print("from the free ones, by the group whose point is nearest")
    print(f"{'family':<10} {'type':<8} {'bound':>6} {'group':<6} {'region':<14} {'cells':>6} {'worst':>7}")
    for family, kind, bound, group, region, count, worst in lost_rows:
        print(f"{family:<10} {kind:<8} {bound:>6g} {group:<6} {region:<14} {count:>6} {worst:>7.2f}")
for text in verdicts:
    fail(text)

#----------------------------------------------------------
# spare map of the hand-off
#----------------------------------------------------------

# The map is written even when the check fails, so a bad layout can be looked at.
if args.map:
    os.makedirs(os.path.dirname(args.map) or ".", exist_ok=True)
    with open(args.map, "w") as stream:
        stream.write(f"# Spare map of release {args.release}, generated by scripts/report_spares.py from {source}\n")
        stream.write("# x_um, y_um: lower-left corner of the placed cell\n")
        stream.write("cell,group,region,type,master,x_um,y_um,orient,input_net,clock_net,output_net"
                     + (",state" if args.mark_used else "") + "\n")
        order = {name: index for index, name in enumerate(planned)}
        for name in sorted(present & set(planned), key=order.get):
            group, kind, master, level = planned[name]
            _, _, x, y, orient = components[name]
            pins = masters[components[name][0]][3]
            input_net = clock_net = output_net = ""
            if kind.startswith("tie"):
                output_net = next((pin_net[(name, pin)] for pin in pins if (name, pin) in pin_net), "")
            else:
                input_net = next((pin_net.get((name, pin), "") for pin, direction in pins.items()
                                  if direction == "INPUT" and pin != "CLK"), "")
                clock_net = pin_net.get((name, "CLK"), "")
            state = ("," + ("used" if name in used else "free")) if args.mark_used else ""
            stream.write(f"{name},{group},{groups[group][0]},{kind},{master},{x / dbu:.3f},{y / dbu:.3f},"
                         f"{orient},{input_net},{clock_net},{output_net}{state}\n")
    print(f"map      {args.map}")

#----------------------------------------------------------
# verdict
#----------------------------------------------------------

print(f"time     {time.time() - started:.1f} s")
if failures:
    print(f"check_spares FAIL: {failures[0]}" + (f" ({len(failures) - 1} more)" if len(failures) > 1 else ""))
    sys.exit(1)
print(f"check_spares PASS: {len(groups)} groups, {len(present)} spare and tie cells as planned, "
      + (f"{len(used)} of them used as expected, " if used else "")
      + f"every register and gate within {args.bound_um:g} um (p95 {args.p95_um:g} um) of each {free_word}spare type, "
      f"every register within {args.flop_bound_um:g} um (p95 {args.flop_p95_um:g} um) of a {free_word}spare flop")
