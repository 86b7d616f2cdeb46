#!/usr/bin/env python3
#==========================================================
# eco3_splice.py : held wiring of the 1.3 route against its input
#==========================================================

import argparse
import os
import re
import sys
import traceback

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True, help="DEF of the route's input")
parser.add_argument("--after", required=True, help="DEF of the route's output")
parser.add_argument("--nets", required=True, help="the changed nets, one a line")
parser.add_argument("--layers", default="M2-M3", help="routing layers of the new wiring")
parser.add_argument("--start", action="store_true",
                    help="--before is the released layout, ahead of the connection edits")
args = parser.parse_args()


# Python exits with 1 on an uncaught exception, the code of a FAIL, so a
# crash is turned into an ERROR.
def report_crash(kind, value, trace):
    traceback.print_exception(kind, value, trace)
    print(f"check_eco3_splice ERROR: cannot run, {kind.__name__}: {value}", flush=True)
    os._exit(2)


sys.excepthook = report_crash


def give_up(text):
    print(f"check_eco3_splice ERROR: cannot run, {text}")
    sys.exit(2)


def fail(text):
    print(f"check_eco3_splice FAIL: {text}")
    sys.exit(1)


#----------------------------------------------------------
# DEF sections and nets
#----------------------------------------------------------

# Every line outside the NETS section goes to the frame, every net
# statement whole to its name.
def read_def(path):
    if not os.path.isfile(path):
        give_up(f"{path} does not exist")
    frame = []
    nets = {}
    order = []
    vias = {}
    declared = None
    with open(path) as stream:
        section = None
        statement = []
        for line in stream:
            if section == "NETS":
                if line.startswith("END NETS"):
                    section = None
                    frame.append(line)
                    continue
                statement.append(line)
                if line.rstrip().endswith(";"):
                    text = "".join(statement)
                    statement = []
                    fields = text.split()
                    if len(fields) < 2 or fields[0] != "-":
                        give_up(f"{path}: net statement not understood: {text[:80]}")
                    nets[fields[1]] = text
                    order.append(fields[1])
                continue
            if line.startswith("NETS "):
                section = "NETS"
                declared = int(line.split()[1])
            elif line.startswith("VIAS "):
                section = "VIAS"
            elif line.startswith("END VIAS"):
                section = None
            elif section == "VIAS" and line.strip().startswith("- "):
                fields = line.split()
                layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", line)
                if layers:
                    vias[fields[1]] = {layers.group(1), layers.group(2), layers.group(3)}
                else:
                    vias[fields[1]] = set(re.findall(r"\+ RECT (\S+)", line))
            frame.append(line)
    if declared is None:
        give_up(f"{path} has no NETS section")
    if statement:
        give_up(f"{path}: the last net statement has no end")
    if len(nets) != declared:
        give_up(f"{path} declares {declared} nets and holds {len(nets)}")
    return frame, nets, order, vias


# Connections and attributes ahead of the wiring, and the wiring as one
# path a line
def split_net(text):
    found = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) ", text)
    if not found:
        return text.strip().rstrip(";").strip(), []
    head = text[:found.start()].strip()
    paths = []
    for line in text[found.start():].split("\n"):
        line = line.strip().rstrip(";").strip()
        line = re.sub(r"^(\+ (ROUTED|FIXED|COVER|NOSHIELD)|NEW) ", "", line)
        if line:
            paths.append(line)
    return head, paths


frame_before, nets_before, order_before, vias_before = read_def(args.before)
frame_after, nets_after, order_after, vias_after = read_def(args.after)
vias = dict(vias_before)
vias.update(vias_after)

if not os.path.isfile(args.nets):
    give_up(f"{args.nets} does not exist")
listed = set()
with open(args.nets) as stream:
    for line in stream:
        line = line.split("#", 1)[0].strip()
        if line:
            listed.add(line.split()[0])
if not listed:
    give_up(f"{args.nets} lists no net")
for name in sorted(listed):
    if name not in nets_after:
        give_up(f"{name} of {args.nets} is not a net of {args.after}")
    if name not in nets_before and not args.start:
        give_up(f"{name} of {args.nets} is not a net of {args.before}")

bounds = re.fullmatch(r"M(\d)-M(\d)", args.layers)
if not bounds:
    give_up(f"layers {args.layers} not understood, give them as M2-M3")
allowed = {f"M{level}" for level in range(int(bounds.group(1)), int(bounds.group(2)) + 1)}

#----------------------------------------------------------
# held
#----------------------------------------------------------

# Against the released layout the listed nets may be new and may have
# other pins, so they are left out of the order and the net count.
held_before = [name for name in order_before if name not in listed]
held_after = [name for name in order_after if name not in listed]
if held_before != held_after:
    first = next((a, b) for a, b in zip(held_before + [None], held_after + [None]) if a != b)
    fail(f"the nets outside the list differ: {len(held_before)} before, {len(held_after)} after, "
         f"first difference at {first}")

# The router may add a via of its own to the VIAS section, and nothing
# else outside the nets may change.
added_vias = sorted(set(vias_after) - set(vias_before))
frame_after_kept = [line for line in frame_after
                    if not (line.strip().startswith("- ") and line.split()[1] in added_vias)
                    and not line.startswith("VIAS ")]
frame_before_kept = [line for line in frame_before if not line.startswith("VIAS ")]
if args.start:
    frame_before_kept = [line for line in frame_before_kept if not line.startswith("NETS ")]
    frame_after_kept = [line for line in frame_after_kept if not line.startswith("NETS ")]
if frame_before_kept != frame_after_kept:
    for number, (before, after) in enumerate(zip(frame_before_kept + [""], frame_after_kept + [""])):
        if before != after:
            fail(f"outside the nets, line {number + 1} of the frame changed: {before.strip()[:60]} / {after.strip()[:60]}")

held = 0
rules = 0
for name in order_after:
    before = nets_before.get(name, "")
    after = nets_after[name]
    if "+ NONDEFAULTRULE" in after:
        rules += 1
    elif "+ NONDEFAULTRULE" in before:
        fail(f"net {name} lost its non-default rule")
    if name in listed:
        if not args.start and split_net(before)[0] != split_net(after)[0]:
            fail(f"listed net {name} changed its connections or attributes")
        continue
    if before != after:
        fail(f"net {name} is not listed and its statement changed")
    held += 1
if held == 0:
    fail("no net outside the list to compare")

#----------------------------------------------------------
# new wiring
#----------------------------------------------------------

def path_layers(path):
    fields = path.split()
    layers = {fields[0]}
    via = [field for field in fields[1:] if re.fullmatch(r"[A-Za-z]\w*", field) and field not in ("RECT", "TAPER", "MASK")]
    for name in via:
        if name in vias:
            layers |= vias[name]
        elif re.fullmatch(r"VIA(\d)(\d)", name):
            low, high = name[3], name[4]
            layers |= {f"M{low}", f"V{low}", f"M{high}"}
        else:
            give_up(f"via {name} has no layers in either DEF")
    return layers, bool(via)


added = set()
removed = set()
rewired = 0
counts = {"kept": 0, "added": 0, "removed": 0}
for name in sorted(listed):
    paths_before = split_net(nets_before[name])[1] if name in nets_before else []
    paths_after = split_net(nets_after[name])[1]
    remaining = list(paths_before)
    new_paths = []
    for path in paths_after:
        if path in remaining:
            remaining.remove(path)
        else:
            new_paths.append(path)
    if new_paths or remaining:
        rewired += 1
    counts["kept"] += len(paths_before) - len(remaining)
    counts["added"] += len(new_paths)
    counts["removed"] += len(remaining)
    for path in remaining:
        removed |= path_layers(path)[0]
    for path in new_paths:
        layers, is_via = path_layers(path)
        added |= layers
        metals = {layer for layer in layers if layer.startswith("M")}
        if is_via and metals == {"M1", "M2"} and "M2" in allowed:
            continue
        if not metals <= allowed:
            fail(f"net {name} has new wiring on {' '.join(sorted(metals - allowed))}, outside {args.layers}: {path}")

print(f"check_eco3_splice PASS: {held} nets outside the list and the frame unchanged, "
      f"{rules} nets with a non-default rule, {rewired} of {len(listed)} listed nets rewired "
      f"({counts['kept']} paths kept, {counts['added']} added, {counts['removed']} removed), "
      f"new wiring on {' '.join(sorted(added)) or 'nothing'}, removed wiring on {' '.join(sorted(removed)) or 'nothing'}"
      f"{', new vias ' + ' '.join(added_vias) if added_vias else ''}")
