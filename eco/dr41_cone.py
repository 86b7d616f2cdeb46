#!/usr/bin/env python3
#==========================================================
# dr41_cone.py : registers that a changed copy alters
#==========================================================
"""Changed registers of a copy against a reference netlist.

Synthesis merges registers of equal function, such as aw_ready and w_ready
of the configuration slave, and the name that it keeps can differ from one
run to the next. Such a register would get new random values in
eco/eco1_cones.py and change every pin that it feeds, so a register found
in one netlist alone is renamed after the one left over in the other
netlist with the same cell type. Then eco/eco1_cones.py compares both
netlists and copies the changed cones, with the reference netlist in place
of the layout, and the changed pins are listed by register.

Random patterns can miss a change that needs several framing bits at once,
so the parser's registers are also compared at RTL: Yosys matches every
register of the two parser sources by name and proves each next-state
function equal by SAT. The run fails unless both lists name the same
registers.
"""

import argparse
import collections
import contextlib
import io
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco1_cones as cones  # noqa: E402


def fail(text):
    print(f"check_dr41_cone FAIL: {text}")
    sys.exit(1)


# Only register outputs and ports keep their names, so each proof stops at
# the registers.
EQUIV = """
read_verilog -sv {old}/rtl/hte_clock_gate.v
read_verilog -sv {old}/rtl/hte_parser.v
rename hte_parser gold
read_verilog -sv {new}/rtl/hte_parser.v
rename hte_parser gate
proc
opt_clean
rename -hide gold/w:* gold/x:* %d gold/t:$*dff* %x:+[Q] gold/w:* %i %d
rename -hide gate/w:* gate/x:* %d gate/t:$*dff* %x:+[Q] gate/w:* %i %d
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple
equiv_status
"""


def rtl_changes(old, new, work):
    """Parser registers whose next-state function differs, by SAT."""
    script = os.path.join(work, "equiv.ys")
    with open(script, "w") as out:
        out.write(EQUIV.format(old=os.path.abspath(old), new=os.path.abspath(new)))
    log = os.path.join(work, "equiv.log")
    result = subprocess.run(["yosys", "-q", "-l", log, "-s", script], capture_output=True, text=True)
    text = open(log).read() if os.path.exists(log) else ""
    total = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", text)
    if result.returncode != 0 or total is None:
        fail(f"the RTL proof did not run, see {log}")
    ports = set(re.findall(r"^\s*(?:input|output)\s+(?:wire|reg)?\s*(?:\[[^\]]+\])?\s*(\w+)",
                           open(os.path.join(new, "rtl", "hte_parser.v")).read(), re.M))
    changed = set()
    for name, bit in re.findall(r"Unproven \$equiv \S+ \\(\w+)_gold(?: \[(\d+)\])?", text):
        if name not in ports:
            changed.add(f"{name}[{bit}]" if bit else name)
    return changed, int(total.group(1)) + int(total.group(2))


def registers(path):
    netlist = cones.Netlist(path)
    return {name: master for name, (master, _) in netlist.cells.items() if netlist.kind(name) in ("sequential", "macro")}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="reference netlist")
    parser.add_argument("--new", required=True, help="netlist of the changed copy")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--patterns", type=int, default=cones.PATTERNS)
    parser.add_argument("--old-copy", required=True, help="copy whose parser the reference netlist holds")
    parser.add_argument("--new-copy", required=True, help="copy whose parser the changed netlist holds")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    # registers merged under another name
    old = registers(args.old)
    new = registers(args.new)
    old_only = collections.defaultdict(list)
    new_only = collections.defaultdict(list)
    for name in sorted(set(old) - set(new)):
        old_only[old[name]].append(name)
    for name in sorted(set(new) - set(old)):
        new_only[new[name]].append(name)
    if sorted(old_only) != sorted(new_only) or any(len(old_only[m]) != 1 or len(new_only[m]) != 1 for m in old_only):
        fail(f"registers differ beyond one renamed register per cell type: "
             f"reference only {sorted(n for v in old_only.values() for n in v)}, "
             f"copy only {sorted(n for v in new_only.values() for n in v)}")
    text = open(args.new).read()
    for master in sorted(old_only):
        before, after = new_only[master][0], old_only[master][0]
        pattern = re.compile(r"(\s)" + re.escape("\\" + before) + r"(\s)")
        text, count = pattern.subn(lambda m: m.group(1) + "\\" + after + m.group(2), text)
        if count != 1:
            fail(f"{before} found {count} times in {args.new}")
        print(f"dr41_cone: {before} renamed {after}")
    renamed = os.path.join(args.work, "renamed.v")
    with open(renamed, "w") as out:
        out.write(text)

    # Changed pins and their cones. A change that needs several framing
    # bits at once is hit by few of eco1_cones.py's 8,192 patterns, so the
    # run may be given more.
    cones.PATTERNS = args.patterns
    cones.MASK = (1 << args.patterns) - 1
    sys.argv = ["eco1_cones.py", "--old", args.old, "--new", renamed, "--layout", args.old, "--prefix", "dr41_",
                "--out", os.path.join(args.work, "cones.tcl"), "--liberty"] + args.liberty
    output = io.StringIO()
    status = 0
    try:
        with contextlib.redirect_stdout(output):
            cones.main()
    except SystemExit as stop:
        status = stop.code
    text = output.getvalue()
    print(text, end="")
    summary = [line for line in text.splitlines() if re.match(r"eco1_cones: \d+ pins changed", line)]
    if status or not summary:
        fail(f"eco/eco1_cones.py did not finish: {status}")
    changed = collections.defaultdict(list)
    for line in text.splitlines():
        match = re.match(r"eco1_cones: changed (\S+)/(\S+)$", line)
        if match:
            changed[match.group(1)].append(match.group(2))
    gates = re.search(r"(\d+) gates copied", summary[0]).group(1)
    print(f"dr41_cone: {len(changed)} registers, clock gates or macros change on {args.patterns} patterns, "
          f"{gates} gates in the cone copy")
    for cell in sorted(changed):
        print(f"  {cell:50} {' '.join(sorted(changed[cell]))}")

    # the same registers by SAT on the parser's RTL
    proven, matched = rtl_changes(args.old_copy, args.new_copy, args.work)
    netlist = set()
    for cell in changed:
        match = re.fullmatch(r"u_parser\.(.+?)\$_\w+_", cell)
        netlist.add(match.group(1) if match else cell)
    print(f"dr41_cone: {len(proven)} parser registers differ at RTL, of {matched} signals matched")
    if netlist != proven:
        fail(f"netlist and RTL disagree: netlist only {sorted(netlist - proven)}, RTL only {sorted(proven - netlist)}")
    print(f"check_dr41_cone PASS: {len(proven)} registers change, the same in the netlists and at RTL, "
          f"with {gates} gates in the cone copy")


if __name__ == "__main__":
    main()
