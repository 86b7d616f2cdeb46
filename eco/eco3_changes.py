#!/usr/bin/env python3
#==========================================================
# eco3_changes.py : change list of a metal-only release
#==========================================================

import argparse
import re
import sys

TOKEN = re.compile(r"\(|\)|[^\s()]+")


def fail(kind, text, code):
    print(f"check_eco3_changes {kind}: {text}")
    sys.exit(code)


#----------------------------------------------------------
# DEF reading
#----------------------------------------------------------

def read_def(path):
    components = {}
    nets = {}
    vias = {}
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS", "VIAS", "SPECIALNETS") and len(words) > 1:
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                statement = []
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            tokens = TOKEN.findall(text)
            if tokens[0] != "-":
                continue
            if section == "COMPONENTS":
                components[tokens[1]] = " ".join(tokens[2:])
            elif section == "VIAS":
                layers = re.findall(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
                cuts = layers[0][1:2] if layers else sorted(set(re.findall(r"RECT (V\d)", text)))
                vias[tokens[1]] = set(cuts)
            elif section in ("NETS", "SPECIALNETS"):
                nets[(section, tokens[1])] = tokens[2:]
    if not components or not nets:
        fail("ERROR", f"{path} has no COMPONENTS or NETS section", 2)
    return components, nets, vias


def pins_of(tokens):
    pins = set()
    index = 0
    while index < len(tokens) and tokens[index] == "(":
        pins.add((tokens[index + 1], tokens[index + 2]))
        index += 4
    return pins


def routing_of(tokens):
    start = next((i for i, t in enumerate(tokens) if t == "+" and i + 1 < len(tokens)
                  and tokens[i + 1] in ("ROUTED", "FIXED", "COVER")), None)
    return tokens[start:] if start is not None else []


def layers_of(routing, vias):
    layers = set()
    for index, token in enumerate(routing):
        if index > 0 and routing[index - 1] in ("ROUTED", "FIXED", "COVER", "NEW"):
            layers.add(token)
        elif token in vias:
            layers |= vias[token]
        elif re.match(r"^VIA\d\d", token):
            layers.add("V" + token[3])
    return {layer for layer in layers if re.match(r"^[MV]\d$", layer)}


#----------------------------------------------------------
# comparison
#----------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="change list between two routed DEFs")
    parser.add_argument("--before", required=True, help="DEF of the released layout")
    parser.add_argument("--after", required=True, help="DEF of the fixed layout")
    parser.add_argument("--out", required=True, help="change list to write (CSV)")
    parser.add_argument("--layers", required=True, help="layers the fix may change, e.g. M2,V1")
    args = parser.parse_args()
    allowed = set(args.layers.split(","))

    components_before, nets_before, vias = read_def(args.before)
    components_after, nets_after, vias_after = read_def(args.after)
    vias.update(vias_after)

    # Every cell, filler, decap and tap stays as it was.
    moved = [name for name in components_before if components_after.get(name) != components_before[name]]
    added = [name for name in components_after if name not in components_before]
    if moved or added:
        fail("FAIL", f"{len(moved)} cells changed or removed, {len(added)} added "
                     f"(first {(moved + added)[0]})", 1)

    rows = []
    layers_changed = set()
    for key in sorted(set(nets_before) | set(nets_after)):
        section, name = key
        before = nets_before.get(key, [])
        after = nets_after.get(key, [])
        if before == after:
            continue
        if section == "SPECIALNETS":
            fail("FAIL", f"supply net {name} changed", 1)
        pins_before, pins_after = pins_of(before), pins_of(after)
        for inst, pin in sorted(pins_after - pins_before):
            rows.append(("connect", name, f"{inst}/{pin}", ""))
        for inst, pin in sorted(pins_before - pins_after):
            rows.append(("cut", name, f"{inst}/{pin}", ""))
        routing_before, routing_after = routing_of(before), routing_of(after)
        if routing_before != routing_after:
            touched = layers_of(routing_before, vias) | layers_of(routing_after, vias)
            layers_changed |= touched
            state = "new" if not before else ("removed" if not after else "rerouted")
            rows.append(("wire", name, state, " ".join(sorted(touched))))

    outside = sorted(layers_changed - allowed)
    with open(args.out, "w") as out:
        out.write("# Generated by eco/eco3_changes.py: connections, cuts and wires of the fix\n")
        out.write("change,net,pin_or_state,layers\n")
        for row in rows:
            out.write(",".join(row) + "\n")
    connects = sum(1 for row in rows if row[0] == "connect")
    cuts = sum(1 for row in rows if row[0] == "cut")
    wires = sum(1 for row in rows if row[0] == "wire")
    masks = " ".join(sorted(layers_changed, key=lambda l: (int(l[1:]), l[0] == "V")))
    summary = (f"{connects} pins connected, {cuts} cut, {wires} nets with new wiring; "
               f"layers changed {masks or 'none'} ({len(layers_changed)} masks)")
    if outside:
        fail("FAIL", f"{summary}; outside the fix's layers: {' '.join(outside)}", 1)
    print(f"check_eco3_changes PASS: {summary}")


if __name__ == "__main__":
    main()
