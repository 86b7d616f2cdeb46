#!/usr/bin/env python3
#==========================================================
# eco3_patch.py : correction of the 1.3 fix at its pins
#==========================================================
"""Writes the release 1.3 fix as a correction of the layout's own logic.

Copying the changed cones from the reference netlist gives deep logic
(eco/eco1_cones.py), so the fix keeps each changed register's old data net
and corrects it. A sector that aborts a flit by a class change no longer
cancels the pending first half of its own class (Lumajang-HTE port
interface, section 9.3), so with drop that sector and class the sector's
class:

    pending_valid[c] D = old D | (pending_valid[c] & ~reset & class[c] & drop)
    parse_resolve_force[c] D = old D & ~(class[c] & drop & ~stall)

The probe copy of the RTL names drop, class, stall and reset. Their nets in
the layout are found by value on random patterns of the layout's own
netlist, and a probe net that the
layout lacks is copied as a cone. The corrected pins are then simulated
against the reference netlist of 1.3, and every pattern must agree. The
equivalence check of sign-off proves the result.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco1_cones as cones  # noqa: E402

PROBE = "u_parser.eco3_probe_"
CLASSES = (0, 1)
PENDING = "u_parser.pending_valid[{c}]$_SDFFE_PP0P_"
RESOLVE = "u_parser.parse_resolve_force[{c}]$_SDFFE_PP0N_"


def fail(text):
    print(f"check_eco3_patch FAIL: {text}")
    sys.exit(1)


class Patch:
    def __init__(self, probe, layout, probe_values, layout_values):
        self.probe = probe
        self.layout = layout
        self.probe_values = probe_values
        self.held = {}
        for net in layout.driver:
            if layout.leaf(net) is None and not net.startswith("spare_"):
                ones = bin(layout_values[net]).count("1")
                if cones.PATTERNS // 64 < ones < cones.PATTERNS - cones.PATTERNS // 64:
                    self.held.setdefault(layout_values[net], net)
        self.gates = []
        self.copied = {}

    def gate(self, master, pins):
        name = f"eco3_{len(self.gates) + 1}"
        output = f"eco3_net_{len(self.gates) + 1}"
        self.gates.append((name, master, dict(pins, Y=("new", output))))
        return ("new", output)

    def invert(self, net):
        return self.gate("INVx1_ASAP7_75t_L", {"A": net})

    # A probe net as a layout net: a leaf by name, a held net by value or
    # by its complement, else a copy of its cone.
    def net(self, name):
        leaf = self.probe.leaf(name)
        if leaf is not None:
            if leaf[0] == "port":
                return ("old", name)
            if leaf[0] in ("sequential", "macro"):
                cell = self.layout.cells.get(leaf[1])
                if cell is None or leaf[2] not in cell[1]:
                    fail(f"{leaf[1]}/{leaf[2]} is not in the layout")
                return ("old", cell[1][leaf[2]])
            if leaf[0] == "tie":
                return self.copy(name)
            fail(f"probe net {name} has no driver")
        value = self.probe_values[name]
        if value in self.held:
            return ("old", self.held[value])
        if value ^ cones.MASK in self.held:
            return self.invert(("old", self.held[value ^ cones.MASK]))
        return self.copy(name)

    def copy(self, name):
        if name in self.copied:
            return self.copied[name]
        cell, out_pin = self.probe.driver[name]
        master, connections = self.probe.cells[cell]
        if master.startswith("BUF"):
            return self.net(connections["A"])
        if out_pin != "Y":
            fail(f"probe net {name} is driven by {master}/{out_pin}")
        pins = {pin: self.net(net) for pin, net in connections.items() if not cones.is_output(master, pin)}
        self.copied[name] = self.gate(master, pins)
        return self.copied[name]


def layout_pin(layout, cell, pin):
    found = layout.cells.get(cell)
    if found is None or pin not in found[1]:
        fail(f"{cell}/{pin} is not in the layout")
    return found[1][pin]


def evaluate(gates, layout_values, functions):
    values = {}

    def value(net):
        kind, name = net
        if kind == "old":
            return layout_values[name]
        return values[name]

    for name, master, pins in gates:
        inputs = {pin: value(net) for pin, net in pins.items() if pin != "Y"}
        values[pins["Y"][1]] = eval(functions[master]["Y"], {}, {"v": inputs}) & cones.MASK
    return values


def main():
    parser = argparse.ArgumentParser(description="correction of the 1.3 fix at its pins")
    parser.add_argument("--new", required=True, help="reference netlist of release 1.3")
    parser.add_argument("--probe", required=True, help="probe copy of 1.3, synthesized")
    parser.add_argument("--layout", required=True, help="netlist of the routed 1.2 layout")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="edit list to write")
    args = parser.parse_args()

    functions = cones.liberty_functions(args.liberty)
    new = cones.Netlist(args.new)
    probe = cones.Netlist(args.probe)
    layout = cones.Netlist(args.layout)
    new_values = cones.simulate(new, functions)
    probe_values = cones.simulate(probe, functions)
    layout_values = cones.simulate(layout, functions)
    for name in ("drop", "stall", "reset", "class[0]", "class[1]"):
        if PROBE + name not in probe_values:
            fail(f"the probe netlist lacks {PROBE}{name}")

    # Correction
    patch = Patch(probe, layout, probe_values, layout_values)
    drop = patch.net(PROBE + "drop")
    reset_low = patch.invert(patch.net(PROBE + "reset"))
    stall_low = patch.invert(patch.net(PROBE + "stall"))
    connects = []
    for c in CLASSES:
        sector_class = patch.net(f"{PROBE}class[{c}]")
        pending = PENDING.format(c=c)
        held = patch.invert(("old", layout_pin(layout, pending, "QN")))
        keep = patch.gate("AND4x1_ASAP7_75t_L", {"A": held, "B": reset_low, "C": sector_class, "D": drop})
        data = patch.gate("OR2x2_ASAP7_75t_L", {"A": ("old", layout_pin(layout, pending, "D")), "B": keep})
        connects.append((pending, "D", data))

        resolve = RESOLVE.format(c=c)
        kept = patch.gate("NAND3xp33_ASAP7_75t_L", {"A": sector_class, "B": drop, "C": stall_low})
        data = patch.gate("AND2x2_ASAP7_75t_L", {"A": ("old", layout_pin(layout, resolve, "D")), "B": kept})
        connects.append((resolve, "D", data))

    # Every pattern of the corrected pins must equal the reference of 1.3.
    values = evaluate(patch.gates, layout_values, functions)
    new_sinks = new.sinks()
    for cell, pin, (kind, net) in connects:
        if (cell, pin) not in new_sinks:
            fail(f"{cell}/{pin} is not in the reference netlist of 1.3")
        expected = new_values[new_sinks[(cell, pin)]]
        if values[net] != expected:
            wrong = bin(values[net] ^ expected).count("1")
            fail(f"{cell}/{pin} differs from the reference on {wrong} of {cones.PATTERNS} patterns")

    with open(args.out, "w") as out:
        out.write("# Generated by eco/eco3_patch.py, the correction of release 1.3\n")
        for name, master, pins in patch.gates:
            items = " ".join(f"{pin} {{{kind}:{net}}}" for pin, (kind, net) in sorted(pins.items()))
            out.write(f"eco_add_gate {name} {master} {{{items}}}\n")
        for cell, pin, (kind, net) in connects:
            out.write(f"eco_connect {{{cell}}} {pin} {{{kind}:{net}}}\n")
    copied = len(patch.copied)
    print(f"check_eco3_patch PASS: {len(connects)} pins corrected with {len(patch.gates)} gates "
          f"({copied} copied from the probe netlist), equal to the reference of 1.3 on "
          f"{cones.PATTERNS} patterns")
    for name, master, pins in patch.gates:
        print(f"  {name:8} {master:24} " + " ".join(f"{p}={k}:{n}" for p, (k, n) in sorted(pins.items())))


if __name__ == "__main__":
    main()
