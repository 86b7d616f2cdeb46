#!/usr/bin/env python3
#==========================================================
# eco3_map.py : fix cones mapped onto free spare cells
#==========================================================

import argparse
import os
import re
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco2_study as study  # noqa: E402

RESULT = "check_eco3_map"


def fail(kind, text, code):
    print(f"{RESULT} {kind}: {text}")
    sys.exit(code)


#----------------------------------------------------------
# step 1: the change on the spare types
#----------------------------------------------------------

def map_change(edits, work, mapping):
    gates_new, register, connects = study.read_edits(edits)
    if register:
        raise study.StudyError("the change adds a register, which this stage does not map")
    libraries = []
    lib_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    for group in study.LIBERTY_GROUPS:
        found = sorted(f for f in os.listdir(lib_dir)
                       if f.startswith(f"asap7sc7p5t_{group}_LVT_SS_nldm_") and ".lib" in f)
        if not found:
            raise study.StudyError(f"no {group} LVT SS Liberty in {lib_dir}")
        libraries.append(os.path.join(lib_dir, found[0]))
    cone_lib = os.path.join(work, "cone_cells.lib")
    spare_lib = os.path.join(work, "spare_cells.lib")
    study.write_liberty(libraries, {master for _, master, _ in gates_new}, cone_lib)
    study.write_liberty(libraries, set(study.SPARE_TYPES.values()), spare_lib)
    cone_verilog = os.path.join(work, "cone.v")
    port_nets, inputs, _ = study.write_cone(gates_new, None, connects, cone_verilog)
    module = study.synthesize(work, cone_lib, spare_lib, cone_verilog, mapping)
    gates, bit_net, outputs = study.mapped_gates(module, port_nets)
    if not study.same_function(work, cone_lib, spare_lib, cone_verilog):
        raise study.StudyError("the mapped cone differs from the edit list (SAT miter)")
    return {"cells": gates_new, "connects": connects, "gates": gates, "bit_net": bit_net,
            "outputs": outputs, "port_nets": port_nets, "inputs": inputs}


#----------------------------------------------------------
# step 2: spares, pins and slacks of the layout
#----------------------------------------------------------

def read_layout(args, work, change):
    request = os.path.join(work, "request.txt")
    with open(request, "w") as handle:
        for net in change["inputs"]:
            handle.write(f"net\t{net}\n")
        for inst, pin, kind, net in change["connects"]:
            handle.write(f"register\t{inst}\t{pin}\n")
    dump = os.path.join(work, "layout.txt")
    half = max(1, args.threads // 2)
    dump_run, dump_log = study.run_openroad(args, work, {"ECO2_STUDY_MODE": "dump",
                                                         "ECO2_STUDY_ODB": args.odb,
                                                         "ECO2_STUDY_REQUEST": request,
                                                         "ECO2_STUDY_DUMP": dump}, "layout.log", half)

    base_fit = os.path.join(work, "base.tcl")
    base_result = os.path.join(work, "base_timing.txt")
    study.write_baseline(base_fit, change["connects"], change["inputs"])
    if os.path.exists(base_result):
        os.remove(base_result)
    base_run, base_log = study.run_openroad(args, work, {"ECO2_STUDY_MODE": "time",
                                                         "ECO2_STUDY_ODB": args.odb,
                                                         "ECO2_STUDY_FIT": base_fit,
                                                         "ECO2_STUDY_SPEF": args.spef,
                                                         "ECO2_STUDY_RESULT": base_result},
                                            "base_timing.log", half)
    if dump_run.wait() != 0 or not os.path.exists(dump):
        base_run.kill()
        raise study.StudyError(f"OpenROAD could not read {args.odb}, see {dump_log}")
    if base_run.wait() != 0 or not os.path.exists(base_result):
        raise study.StudyError(f"the base timing session stopped, see {base_log}")
    spares, pins, registers, _ = study.read_dump(dump)
    base = study.read_result(base_result)
    return {"spares": spares, "pins": pins, "registers": registers, "endpoints": base[0],
            "net_slack": base[3], "design": base[2], "result": base_result}


#----------------------------------------------------------
# step 3: one cone per changed register, least slack first
#----------------------------------------------------------

def order_cones(change, layout):
    gates = change["gates"]
    output_bit = {change["port_nets"][port]: bit for port, bit in change["outputs"].items()}

    def slack(connect):
        value = layout["endpoints"].get(connect[0], (None, None))[0]
        return (value is None, value or 0.0, connect[0])

    cones = []
    owner = {}
    for inst, pin, kind, net in sorted(change["connects"], key=slack):
        own = [index for index in study.cone_order(gates, output_bit[net]) if index not in owner]
        for index in own:
            owner[index] = inst
        cones.append({"register": inst, "gates": own, "levels": study.levels(gates, output_bit[net])})
    stray = [index for index in range(len(gates)) if index not in owner]
    if stray:
        raise study.StudyError(f"{len(stray)} mapped gates drive no register of the change")
    return cones


#----------------------------------------------------------
# step 4: spares near the logic of each cone
#----------------------------------------------------------

def assign(change, layout, cones, groups):
    gates = change["gates"]
    connect_of = {}
    for inst, pin, kind, net in change["connects"]:
        connect_of.setdefault(net, []).append(inst)
    places = study.gate_targets(gates, change["bit_net"], change["outputs"], change["port_nets"],
                                layout["pins"], layout["registers"], connect_of)
    driver = {pins["Y"]: index for index, (kind, pins) in enumerate(gates)}
    depth = [study.levels(gates, pins["Y"]) for kind, pins in gates]
    choice = {}
    for cone in cones:
        register = layout["registers"][cone["register"]]
        point = study.cone_anchor(cone["gates"], gates, change["bit_net"], None, layout["pins"],
                                  (register["x"], register["y"]), "centroid")
        if cone["gates"]:
            study.place_by_subtree(cone["gates"][0], set(cone["gates"]), gates, driver, depth, places,
                                   groups, point, point, choice)
    missing = [index for index in range(len(gates)) if index not in choice]
    if missing:
        kinds = sorted({gates[index][0] for index in missing})
        raise study.StudyError(f"no free spare for {len(missing)} of {len(gates)} gates ({', '.join(kinds)})")
    return choice, connect_of


#----------------------------------------------------------
# step 5: spare buffers on old nets of low slack and long new nets
#----------------------------------------------------------

def add_buffers(args, change, layout, groups, choice, connect_of):
    gates = [[kind, dict(pins)] for kind, pins in change["gates"]]
    outputs = dict(change["outputs"])
    spare_at = {s["name"]: (s["x"], s["y"]) for s in layout["spares"]}
    added = []
    problems = []

    def stage(name, only=None):
        return study.add_buffers(name, 1, added, gates, outputs, choice, None, change["bit_net"], None,
                                 spare_at, groups, layout["registers"], connect_of, change["port_nets"],
                                 None, layout["net_slack"], args.low_slack, args.reach, layout["pins"],
                                 args.isolate, only)

    stage("share")
    net_slack = layout["net_slack"]
    low = sorted({bit for kind, pins in gates for pin, bit in pins.items()
                  if pin != "Y" and bit in change["bit_net"]
                  and net_slack.get(change["bit_net"][bit][1]) is not None
                  and net_slack[change["bit_net"][bit][1]] < args.low_slack},
                 key=lambda bit: (net_slack[change["bit_net"][bit][1]], change["bit_net"][bit][1]))
    for bit in low:
        for net in stage("isolate", [bit]):
            problems.append(f"no free spare buffer to isolate {net} near its driver")
    stage("new")
    if problems:
        raise study.StudyError("; ".join(problems))
    return gates, outputs, added


#----------------------------------------------------------
# step 6: connection list and its timing
#----------------------------------------------------------

def write_connections(path, change, gates, outputs, choice):
    study.write_fit(path, gates, choice, None, change["bit_net"], outputs, None, change["connects"], None,
                    change["port_nets"])
    with open(path) as handle:
        text = handle.read().replace("eco2_study_net_", "eco3_net_")
    with open(path, "w") as handle:
        handle.write(text.replace("# Written by eco/eco2_study.py", "# Written by eco/eco3_map.py"))


def time_fit(args, work, change, layout, gates, choice, fit_file):
    used = {name for name, _ in choice.values()}
    dropped = {change["bit_net"][bit][1] for kind, pins in gates for bit in pins.values()
               if bit in change["bit_net"]}
    dropped |= {layout["registers"][inst]["net"] for inst in layout["registers"]}
    dropped |= {f"spare_{study.group_of(name)}_{level}" for name in used for level in ("lo", "hi")}
    spef = os.path.join(work, "fit.spef")
    study.spef_without(args.spef, spef, dropped)
    result = os.path.join(work, "fit_timing.txt")
    if os.path.exists(result):
        os.remove(result)
    process, log = study.run_openroad(args, work, {"ECO2_STUDY_MODE": "time", "ECO2_STUDY_ODB": args.odb,
                                                   "ECO2_STUDY_FIT": fit_file, "ECO2_STUDY_SPEF": spef,
                                                   "ECO2_STUDY_RESULT": result}, "fit_timing.log",
                                      args.threads)
    if process.wait() != 0 or not os.path.exists(result):
        raise study.StudyError(f"the timing session of the fit stopped, see {log}")
    os.remove(spef)
    return study.read_result(result)


#----------------------------------------------------------
# report
#----------------------------------------------------------

def report(args, change, layout, cones, gates, choice, added, timing):
    spare_at = {s["name"]: (s["x"], s["y"]) for s in layout["spares"]}
    master_of = {s["name"]: s["master"] for s in layout["spares"]}
    lines = [f"Edit list    {args.edits}", f"Database     {args.odb}", f"Parasitics   {args.spef}", "",
             f"Change: {len(change['cells'])} gates on {len(change['connects'])} register pins, "
             f"mapped onto {len(change['gates'])} spare gates and {len(added)} spare buffers, "
             f"equal to the edit list by a SAT miter.", ""]
    lines.append(f"{'spare':24} {'type':6} {'from its cone':>13}  pins")
    for index, (kind, pins) in enumerate(gates):
        name, far = choice[index]
        bound = " ".join(f"{pin}={change['bit_net'][bit][1] if bit in change['bit_net'] else 'new'}"
                         for pin, bit in sorted(pins.items()))
        lines.append(f"{name:24} {kind:6} {far:11.2f} um  {bound}")
    groups_used = sorted({study.group_of(name) for name, _ in choice.values()})
    lines.append("")
    lines.append(f"Spares used: {len(choice)} in groups {' '.join(groups_used)}.")
    lines.append("")
    lines.append(f"{'register pin':58} {'base setup':>10} {'base hold':>9} {'fit setup':>9} {'fit hold':>8}")
    problems = []
    for inst, pin, kind, net in change["connects"]:
        setup, hold = timing[0].get(inst, (None, None))
        base_setup, base_hold = layout["endpoints"].get(inst, (None, None))
        lines.append(f"{(inst + '/' + pin)[-58:]:58} {study.show(base_setup):>10} {study.show(base_hold):>9} "
                     f"{study.show(setup):>9} {study.show(hold):>8}")
        if setup is None or hold is None:
            problems.append(f"{inst} is untimed")
    through, design = timing[1], timing[2]
    lines.append("")
    lines.append(f"Through the spares: setup {study.show(through[0])} ps at SS, hold {study.show(through[1])} ps "
                 f"at FF. Design: setup {study.show(design[0])} ps, hold {study.show(design[1])} ps "
                 f"(before: {study.show(layout['design'][0])}, {study.show(layout['design'][1])}).")
    if None in through or None in design:
        problems.append("no timed path through the spares or no worst slack")
    else:
        if min(through[0], design[0]) < 0:
            problems.append(f"setup at SS misses, {min(through[0], design[0]):.1f} ps")
        if min(through[1], design[1]) < args.hold_goal:
            problems.append(f"hold at FF {min(through[1], design[1]):.1f} ps is below {args.hold_goal:.1f} ps")
    del spare_at, master_of
    return lines, problems


def main():
    parser = argparse.ArgumentParser(description="maps a fix onto the free spares of a layout")
    parser.add_argument("edits", help="edit list of the fix (eco/eco1_cones.py)")
    parser.add_argument("odb", help="routed database with the spare groups")
    parser.add_argument("spef", help="parasitics of that database")
    parser.add_argument("out", help="connection list to write (Tcl)")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--mapping", choices=sorted(study.ABC_COMMANDS), default="area")
    parser.add_argument("--reach", type=float, default=20.0)
    parser.add_argument("--low-slack", type=float, default=150.0)
    parser.add_argument("--isolate", type=float, default=5.0)
    parser.add_argument("--hold-goal", type=float, default=10.0)
    args = parser.parse_args()
    args.project = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    args.edits, args.odb, args.spef = (os.path.abspath(p) for p in (args.edits, args.odb, args.spef))
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    for tool in ("yosys", "openroad"):
        if shutil.which(tool) is None:
            raise study.StudyError(f"{tool} is not on PATH")
    for path in (args.edits, args.odb, args.spef):
        if not os.path.isfile(path):
            raise study.StudyError(f"{path} is missing")

    change = map_change(args.edits, work, args.mapping)
    layout = read_layout(args, work, change)
    groups = study.spare_groups(layout["spares"])
    if not groups:
        raise study.StudyError("the layout holds no spare cells")
    cones = order_cones(change, layout)
    choice, connect_of = assign(change, layout, cones, groups)
    gates, outputs, added = add_buffers(args, change, layout, groups, choice, connect_of)
    write_connections(args.out, change, gates, outputs, choice)
    timing = time_fit(args, work, change, layout, gates, choice, args.out)
    lines, problems = report(args, change, layout, cones, gates, choice, added, timing)
    verdict = "FAIL" if problems else "PASS"
    text = "; ".join(problems) if problems else (f"{len(choice)} spares, setup {timing[1][0]:.1f} ps at SS and "
                                                 f"hold {timing[1][1]:.1f} ps at FF through them")
    lines.append(f"{RESULT} {verdict}: {text}")
    with open(os.path.join(work, "eco3_map.rpt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    try:
        main()
    except study.StudyError as error:
        fail("ERROR", f"cannot run, {error}", 2)
