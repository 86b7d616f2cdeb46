#!/usr/bin/env python3
#==========================================================
# eco1_cones.py : netlist patch of the functional ECO
#==========================================================
"""Finds the logic of the reference netlist that the layout lacks.

Both synthesized netlists are simulated on the same random values of every
register output, macro output and input port, 8192 patterns at once. A flop
data pin, clock gate enable or macro input whose value differs from the
same pin of release 1.0's netlist is changed. Its cone is taken from the
new netlist and joined to the routed layout: a gate whose output equals a
net of 1.0's netlist that the layout still holds is read from that net, and
every other gate is copied. The matches rest on simulation, so the
equivalence check of sign-off is what proves the result.
"""

import argparse
import glob
import gzip
import os
import random
import re
import sys
from collections import defaultdict

CELL = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)")
ITEM = re.compile(r"\\\S+\s|[^,\s{}]+")
PORT = re.compile(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", re.M)

PATTERNS = 8192
MASK = (1 << PATTERNS) - 1
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL", "ICG")


def is_output(master, pin):
    base = pin.split("[")[0]
    return base in OUTPUT_PINS or (master.startswith("fake") and base.endswith("_out"))


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def liberty_functions(paths):
    """Output pin functions of each cell, as Python expressions."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as channel:
            text = channel.read()
        for cell in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            end = text.find("\n  cell (", cell.end())
            body = text[cell.end(): end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?function\s*:\s*\"([^\"]+)\"", body):
                expression = pin.group(2)
                expression = re.sub(r"!", " ~", expression)
                expression = expression.replace("*", "&").replace("+", "|")
                expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
                pins[pin.group(1)] = compile(expression.strip(), cell.group(1), "eval")
            if pins:
                functions[cell.group(1)] = pins
    return functions


def leaf_value(key):
    return random.Random(repr(key)).getrandbits(PATTERNS)


class Netlist:
    def __init__(self, path):
        source = open(path).read()
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = set()
        self.outputs = set()
        for match in PORT.finditer(source):
            kind, _, high, low, name = match.groups()
            name = net_name(name)
            bits = [name] if high is None else [f"{name}[{i}]" for i in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
            (self.inputs if kind == "input" else self.outputs).update(bits)
        body = source[source.index(");") + 2:]
        for match in CELL.finditer(body):
            master, name, pins = match.groups()
            if master in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            name = net_name(name)
            connections = {}
            for pin, net in PIN.findall(pins):
                if net.startswith("{"):
                    items = ITEM.findall(net[1:-1])
                    for index, item in enumerate(items):
                        connections[f"{pin}[{len(items) - 1 - index}]"] = net_name(item)
                elif net:
                    connections[pin] = net_name(net)
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                if is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.memo = {}

    def kind(self, name):
        master = self.cells[name][0]
        if master.startswith("fake"):
            return "macro"
        if master.startswith(SEQUENTIAL):
            return "sequential"
        if master.startswith("TIE"):
            return "tie"
        return "gate"

    def leaf(self, net):
        """Key of a net that a cone starts from, or None for a gate output."""
        if net in self.inputs:
            return ("port", net)
        if net not in self.driver:
            return ("undriven", net)
        name, pin = self.driver[net]
        kind = self.kind(name)
        if kind in ("sequential", "macro"):
            return (kind, name, pin)
        if kind == "tie":
            return ("tie", self.cells[name][0])
        return None

    def shape(self, net):
        """Structural key of a net, iterative to avoid deep recursion."""
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(top)
            if leaf is not None:
                self.memo[top] = leaf
                stack.pop()
                continue
            name, out_pin = self.driver[top]
            master, connections = self.cells[name]
            pending = [n for p, n in connections.items() if not is_output(master, p) and n not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            inputs = tuple(sorted((p, self.memo[n]) for p, n in connections.items() if not is_output(master, p)))
            self.memo[top] = hash(("gate", master, out_pin, inputs))
            stack.pop()
        return self.memo[net]

    def sinks(self):
        """Pins whose cone is compared: data, enables and macro inputs."""
        result = {}
        for name, (master, connections) in self.cells.items():
            kind = self.kind(name)
            if kind == "gate" or kind == "tie":
                continue
            for pin, net in connections.items():
                if is_output(master, pin) or pin in ("CLK", "clk", "rclk", "wclk"):
                    continue
                result[(name, pin)] = net
        for port in self.outputs:
            result[("port", port)] = port
        return result


def simulate(netlist, functions):
    """Value of every net on the shared random patterns."""
    values = {}
    for net in list(netlist.driver) + list(netlist.inputs) + [n for n in netlist.loads]:
        if net in values:
            continue
        stack = [net]
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            leaf = netlist.leaf(top)
            if leaf is not None:
                if leaf[0] == "tie":
                    values[top] = MASK if leaf[1].startswith("TIEHI") else 0
                elif leaf[0] == "undriven":
                    values[top] = 0
                else:
                    values[top] = leaf_value(leaf)
                stack.pop()
                continue
            name, out_pin = netlist.driver[top]
            master, connections = netlist.cells[name]
            pending = [n for p, n in connections.items() if not is_output(master, p) and n not in values]
            if pending:
                stack.extend(pending)
                continue
            inputs = {p: values[n] for p, n in connections.items() if not is_output(master, p)}
            if master not in functions or out_pin not in functions[master]:
                sys.exit(f"eco1_cones: no function for {master}/{out_pin}")
            values[top] = eval(functions[master][out_pin], {}, {"v": inputs}) & MASK
            stack.pop()
    return values


def layout_nets(path):
    """Nets of the routed layout's netlist, with the pins on them."""
    layout = Netlist(path)
    return layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="1.0 synthesized netlist")
    parser.add_argument("--new", required=True, help="reference netlist of the change")
    parser.add_argument("--layout", required=True, help="netlist of the routed 1.0 layout")
    parser.add_argument("--out", required=True, help="Tcl file of edits")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell libraries")
    args = parser.parse_args()

    functions = liberty_functions(args.liberty)
    old = Netlist(args.old)
    new = Netlist(args.new)
    layout = layout_nets(args.layout)
    old_values = simulate(old, functions)
    new_values = simulate(new, functions)

    # Nets of 1.0 that the layout still holds, by value. A value that is
    # nearly constant on the patterns says little, so those gates are copied.
    held = {}
    for net in old.driver:
        if net in layout.driver and old.leaf(net) is None:
            ones = bin(old_values[net]).count("1")
            if PATTERNS // 64 < ones < PATTERNS - PATTERNS // 64:
                held.setdefault(old_values[net], net)

    old_sinks = old.sinks()
    new_sinks = new.sinks()
    changed = []
    added_cells = sorted(n for n in new.cells if n not in old.cells and new.kind(n) == "sequential")
    for key, net in sorted(new_sinks.items()):
        if key[0] in added_cells:
            changed.append(key)
            continue
        if key not in old_sinks:
            sys.exit(f"eco1_cones: pin {key} of the new netlist is not in 1.0's")
        if new_values[net] != old_values[old_sinks[key]]:
            changed.append(key)
    for key in old_sinks:
        if key not in new_sinks and key[0] in new.cells:
            sys.exit(f"eco1_cones: pin {key} of 1.0's netlist is gone")
    removed_cells = sorted(n for n in old.cells if n not in new.cells and old.kind(n) != "gate")
    if removed_cells:
        sys.exit(f"eco1_cones: registers or macros removed: {removed_cells}")

    # the cone of each changed pin, down to held nets and leaves
    copies = {}
    new_nets = {}
    count = [0]

    def layout_net(net):
        leaf = new.leaf(net)
        if leaf is not None:
            if leaf[0] == "port":
                return ("old", net)
            if leaf[0] in ("sequential", "macro"):
                name, pin = leaf[1], leaf[2]
                if name in added_cells:
                    return ("new", f"{args.prefix}" + re.sub(r"\W+", "_", name).strip("_") + f"_{pin}")
                found = layout.cells.get(name)
                if found is None or pin not in found[1]:
                    sys.exit(f"eco1_cones: {name}/{pin} is not in the layout")
                return ("old", found[1][pin])
            if leaf[0] == "tie":
                return copy_gate(net)
            sys.exit(f"eco1_cones: net {net} has no driver")
        if new_values[net] in held:
            return ("old", held[new_values[net]])
        return copy_gate(net)

    def copy_gate(net):
        if net in new_nets:
            return new_nets[net]
        name, out_pin = new.driver[net]
        master, connections = new.cells[name]
        if master.startswith("BUF"):
            return layout_net(connections["A"])
        count[0] += 1
        cell_name = f"{args.prefix}{count[0]}"
        target = ("new", f"{args.prefix}net_{count[0]}")
        new_nets[net] = target
        pins = {}
        for pin, pin_net in connections.items():
            if is_output(master, pin):
                pins[pin] = target if pin == out_pin else ("new", f"{args.prefix}net_{count[0]}_{pin}")
            else:
                pins[pin] = None
        copies[cell_name] = (master, pins, connections)
        for pin, pin_net in connections.items():
            if not is_output(master, pin):
                pins[pin] = layout_net(pin_net)
        return target

    connects = []
    for key in changed:
        name, pin = key
        if name == "port":
            sys.exit(f"eco1_cones: output port {pin} changed, which the stage does not edit")
        connects.append((name, pin, layout_net(new_sinks[key])))

    with open(args.out, "w") as out:
        out.write("# Generated by eco/eco1_cones.py from the reference netlist of the change\n")
        for name in added_cells:
            master, connections = new.cells[name]
            net = f"{args.prefix}" + re.sub(r"\W+", "_", name).strip("_") + "_QN"
            out.write(f"eco_add_register {{{name}}} {master} {{{net}}}\n")
        for cell_name, (master, pins, _) in copies.items():
            items = " ".join(f"{pin} {{{kind}:{net}}}" for pin, (kind, net) in sorted(pins.items()))
            out.write(f"eco_add_gate {cell_name} {master} {{{items}}}\n")
        for name, pin, (kind, net) in connects:
            out.write(f"eco_connect {{{name}}} {pin} {{{kind}:{net}}}\n")
    gates = len(copies)
    held_used = sum(1 for c in copies.values() for v in c[1].values() if v[0] == "old")
    print(f"eco1_cones: {len(changed)} pins changed, {len(added_cells)} registers added, "
          f"{gates} gates copied, {held_used} gate inputs read from held nets")
    for key in changed:
        print(f"eco1_cones: changed {key[0]}/{key[1]}")


if __name__ == "__main__":
    main()
