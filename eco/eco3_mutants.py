#!/usr/bin/env python3
#==========================================================
# eco3_mutants.py : mutants of the release 1.3 cancel logic
#==========================================================

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
import traceback
from concurrent.futures import ThreadPoolExecutor
from string import Template

started = time.time()

parser = argparse.ArgumentParser()
parser.add_argument("--src", default="build/eco3/src", help="patched copy of release 1.3")
parser.add_argument("--out", default="build/eco3/mutants")
parser.add_argument("--jobs", type=int, default=4, help="mutants built and run at once")
parser.add_argument("--build-jobs", type=int, default=2, help="compile jobs of one build")
parser.add_argument("--flags", required=True, help="Verilator switches of make sim")
parser.add_argument("--timeout", type=int, default=300, help="seconds before a run counts as hung")
parser.add_argument("--mutant", action="append", default=[],
                    help="NAME=EXPRESSION, run only these in place of the list")
args = parser.parse_args()


# Python exits with 1 on an uncaught exception, the code of a FAIL, so a
# crash is turned into an ERROR.
def report_crash(kind, value, trace):
    traceback.print_exception(kind, value, trace)
    print(f"check_eco3_mutants ERROR: cannot run, {kind.__name__}: {value}", flush=True)
    os._exit(2)


sys.excepthook = report_crash


def give_up(text):
    print(f"check_eco3_mutants ERROR: cannot run, {text}", flush=True)
    sys.exit(2)


#----------------------------------------------------------
# the changed expression in the copy
#----------------------------------------------------------

parser_file = os.path.join(args.src, "rtl", "hte_parser.v")
design_file = os.path.join(args.src, "design.json")
for path in (parser_file, design_file):
    if not os.path.isfile(path):
        give_up(f"{path} does not exist (make eco3-src)")

with open(parser_file) as stream:
    parser_text = stream.read()

CANCEL = re.compile(r"^(  wire \[1:0\] cancel\s+= )(.*);$", re.M)
CLASS_ABORT = "wire class_abort = abort_flit & (sector_class != flit_class);"
ORIGINAL = "({2{(framing_drop & ~class_abort) | full_drop}} & class_hot) | ({2{abort_flit}} & flit_hot)"

found = CANCEL.findall(parser_text)
if len(found) != 1 or found[0][1] != ORIGINAL:
    give_up(f"{parser_file} does not hold the cancel wire of release 1.3 once")
if parser_text.count(CLASS_ABORT) != 1:
    give_up(f"{parser_file} does not hold the class_abort wire of release 1.3 once")

# class_abort is written out inside the cancel wire, so that a mutant of its
# terms changes the cancellation alone. Every operator has its own
# parentheses, so that swapping one keeps the grouping of the original.
TEMPLATE = Template("({2{($A $o1 ~$K) $o3 $E}} $o4 $C) $o5 ({2{$G}} $o6 $H)")
CLASS_TEMPLATE = Template("($D $o2 ($S $compare $F))")

OPERANDS = {
    "A": ("framing_drop", 1),
    "K": ("class_abort", 1),
    "D": ("abort_flit", 1),
    "S": ("sector_class", 1),
    "F": ("flit_class", 1),
    "E": ("full_drop", 1),
    "C": ("class_hot", 2),
    "G": ("abort_flit", 1),
    "H": ("flit_hot", 2),
}
OPERATORS = {"o1": "&", "o2": "&", "o3": "|", "o4": "&", "o5": "|", "o6": "&"}
PLACES = {"D": " in class_abort", "S": " in class_abort", "F": " in class_abort", "G": " in the abort term"}
CLASS_KEYS = ("D", "S", "F", "o2", "compare")
CLASS_TEXT = "(abort_flit & (sector_class != flit_class))"


def expression(**changes):
    values = {key: text for key, (text, width) in OPERANDS.items()}
    values.update(OPERATORS)
    values["compare"] = "!="
    values.update(changes)
    if "K" not in changes:
        values["K"] = CLASS_TEMPLATE.substitute({key: values[key] for key in CLASS_KEYS})
    return TEMPLATE.substitute(values)


#----------------------------------------------------------
# mutant list
#----------------------------------------------------------

# Each entry is (name, expression, reason). A reason marks a mutant as
# equivalent: it is still run, and it must survive.
mutants = []

for key, (text, width) in OPERANDS.items():
    low = "1'b0" if width == 1 else "2'b00"
    high = "1'b1" if width == 1 else "2'b11"
    where = PLACES.get(key, "")
    written = CLASS_TEXT if key == "K" else text
    mutants.append((f"{text} inverted{where}", expression(**{key: f"(~({written}))"}), None))
    mutants.append((f"{text} stuck at 0{where}{' (release 1.2 rule)' if key == 'K' else ''}",
                    expression(**{key: low}), None))
    mutants.append((f"{text} stuck at 1{where}", expression(**{key: high}), None))

for key, operator in OPERATORS.items():
    other = "|" if operator == "&" else "&"
    mutants.append((f"operator {key[1]} {operator} made {other}", expression(**{key: other}), None))
mutants.append(("!= made == in class_abort", expression(compare="=="), None))

mutants.append(("run_credit for framing_drop & ~class_abort (withdrawn rule)",
                "({2{run_credit | full_drop}} & class_hot) | ({2{abort_flit}} & flit_hot)", None))
mutants.append(("class_deferred in place of class_abort", expression(K="class_deferred"), None))
mutants.append(("abort_stored in place of abort_flit in class_abort", expression(D="abort_stored"), None))
mutants.append(("class_hot and flit_hot swapped", expression(C="flit_hot", H="class_hot"), None))
mutants.append(("flit_hot in place of class_hot", expression(C="flit_hot"), None))
mutants.append(("class_hot in place of flit_hot", expression(H="class_hot"), None))

# abort_flit and abort_stored differ only at the abort of a flit dropped
# because its half is full. Such a flit cancelled the pending half of its
# class at its sector 0 (full_drop), accepts no sector that could load that
# half again, and sets join_open to join_cross, which is 0 when nothing is
# accepted. At its abort, pending_valid and open_here of its class are
# therefore 0, so cancel_resolve, pending_here and the pending registers do
# not depend on the abort term. The invariant (flit_active & flit_full
# implies neither pending_valid[flit_class] nor join_open) holds at reset and
# is kept by each transition of the framing state: a continued full flit
# accepts nothing, a new flit with a full half cancels its class in the
# same cycle, and an abort clears flit_active.
mutants.append(("abort_stored in place of abort_flit in the abort term", expression(G="abort_stored"),
                "equal to the original in every reachable state: a full flit has no pending "
                "half and no open join of its class when it is aborted"))

if args.mutant:
    mutants = []
    for entry in args.mutant:
        if "=" not in entry:
            give_up(f"--mutant {entry} is not NAME=EXPRESSION")
        name, text = entry.split("=", 1)
        mutants.append((name.strip(), text.strip(), None))

names = [name for name, text, reason in mutants]
if len(set(names)) != len(names):
    give_up("two mutants share a name")

#----------------------------------------------------------
# build and run
#----------------------------------------------------------

with open(design_file) as stream:
    design = json.load(stream)
runs = design["bench"]["plusargs"]
period = design["clocks"][0]["period_ns"]
if not runs:
    give_up(f"{design_file} lists no bench run")

rtl_files = [path for path in design["files"]]
bench_files = design["bench"]["files"]
model_dir = os.path.join(args.src, "tb", "models")
model_files = sorted(os.path.join(model_dir, name) for name in os.listdir(model_dir) if name.endswith(".v"))

flags = shlex.split(args.flags)
if "--build-jobs" in flags:
    at = flags.index("--build-jobs")
    del flags[at:at + 2]
flags += ["--build-jobs", str(args.build_jobs)]


def run_name(plusargs):
    return plusargs.lstrip("+").replace(" +", ",").replace("=", "_")


def verdict_of(log_path, status):
    with open(log_path, errors="replace") as stream:
        lines = stream.read().split("\n")
    spoken = [line for line in lines if line.strip() and not line.startswith("- ") and not line.startswith("FIGURE ")]
    if status != 0 or not spoken or spoken[-1] != "BENCH PASS" or "BENCH FAIL" in lines:
        return False
    return True


def judge(number, name, text):
    folder = os.path.join(args.out, f"{number:02d}")
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    with open(os.path.join(folder, "mutant.txt"), "w") as stream:
        stream.write(f"{name}\ncancel = {text}\n")

    # the copy's parser with the one changed line
    mutated = CANCEL.sub(lambda match: match.group(1) + text + ";", parser_text)
    parser_path = os.path.join(folder, "hte_parser.v")
    with open(parser_path, "w") as stream:
        stream.write(mutated)
    sources = [parser_path if os.path.basename(path) == "hte_parser.v" else path for path in rtl_files]

    begin = time.time()
    command = ["verilator"] + flags + ["--Mdir", os.path.join(folder, "obj")] + model_files + sources + bench_files
    with open(os.path.join(folder, "build.log"), "w") as log:
        status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT)
    if status != 0:
        return {"number": number, "name": name, "built": False, "failed": [], "seconds": time.time() - begin}

    # every run, so that the record lists all that catch the mutant
    failed = []
    program = os.path.join(folder, "obj", "Vhte_tb")
    for plusargs in runs:
        log_path = os.path.join(folder, run_name(plusargs) + ".log")
        command = [program, "+verilator+seed+1"] + plusargs.split() + [f"+period_ns={period}"]
        with open(log_path, "w") as log:
            try:
                status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
            except subprocess.TimeoutExpired:
                status = -1
        if not verdict_of(log_path, status):
            failed.append(run_name(plusargs) + (" (hung)" if status == -1 else ""))
    return {"number": number, "name": name, "built": True, "failed": failed, "seconds": time.time() - begin}


os.makedirs(args.out, exist_ok=True)
if not shutil.which("verilator"):
    give_up("verilator is not on PATH")

# Number 0 is the copy as it is, which every run must pass.
work = [(0, "original", ORIGINAL)] + [(number + 1, name, text) for number, (name, text, reason) in enumerate(mutants)]
with ThreadPoolExecutor(max_workers=args.jobs) as pool:
    results = list(pool.map(lambda item: judge(*item), work))

#----------------------------------------------------------
# verdicts
#----------------------------------------------------------

baseline = results[0]
if not baseline["built"]:
    give_up(f"the unchanged copy does not build, see {args.out}/00/build.log")
if baseline["failed"]:
    give_up(f"the unchanged copy fails {', '.join(baseline['failed'])}, so no mutant can be judged")

killed = []
survivors = []
equivalent = []
wrong_claims = []
unbuilt = []
rows = []
for result, (name, text, reason) in zip(results[1:], mutants):
    if not result["built"]:
        verdict = "does not build"
        unbuilt.append(name)
    elif result["failed"] and reason:
        verdict = "killed, claimed equivalent"
        wrong_claims.append(name)
    elif result["failed"]:
        verdict = "killed"
        killed.append(name)
    elif reason:
        verdict = "equivalent"
        equivalent.append(name)
    else:
        verdict = "survived"
        survivors.append(name)
    rows.append((result["number"], name, verdict, ", ".join(result["failed"]) or "-", reason or "", text,
                 result["seconds"]))

table = os.path.join(args.out, "mutants.txt")
with open(table, "w") as stream:
    stream.write(f"{'No':<4}{'Verdict':<28}{'Seconds':>8}  {'Mutant':<60}Runs failed\n")
    for number, name, verdict, failed, reason, text, seconds in rows:
        stream.write(f"{number:<4}{verdict:<28}{seconds:>8.0f}  {name:<60}{failed}\n")
    stream.write("\nExpressions of the cancel wire\n")
    for number, name, verdict, failed, reason, text, seconds in rows:
        stream.write(f"{number:<4}{text}\n")
        if reason:
            stream.write(f"    equivalent: {reason}\n")

with open(table) as stream:
    print(stream.read().split("\nExpressions")[0])

total = len(mutants)
minutes = (time.time() - started) / 60
summary = f"{len(killed)} of {total} mutants killed, {len(equivalent)} equivalent, {minutes:.1f} min"
if unbuilt:
    give_up(f"{len(unbuilt)} mutants do not build: {'; '.join(unbuilt)}")
if survivors or wrong_claims:
    text = f"{len(survivors)} of {total} mutants survived: {'; '.join(survivors)}"
    if wrong_claims:
        text += f"; killed although claimed equivalent: {'; '.join(wrong_claims)}"
    print(f"check_eco3_mutants FAIL: {text} ({summary})")
    sys.exit(1)
print(f"check_eco3_mutants PASS: {summary}")
