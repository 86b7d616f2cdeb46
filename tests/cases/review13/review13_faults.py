#!/usr/bin/env python3
#==========================================================
# review13_faults.py : every single framing fault on the RTL
#==========================================================
"""Sends every single fault of three flits of any classes through a copy.

Each flit closes the straddled header left by the previous flit of its
class, holds one header straddled between sectors 1 and 2, and opens one
into the next flit of its class. One whole flit of each class follows. A
fault is a wrong index, a flipped class bit or a flit cut after 1 to 3
sectors. A case is listed when two halves of different headers are looked
up together, when a second half leaves rewritten from another header, or
when the credits per class differ from the flits sent. With --pairs, two
faults are sent in one flit or in two neighbouring flits. The exit status is
1 when a case is listed or a run cannot be read.
"""

import argparse
import collections
import itertools
import pathlib
import sys

import review13

NAMES = {0: "request", 1: "response"}


def base_flits(classes):
    flits = []
    seen = set()
    for number, flit_class in enumerate(classes):
        first = "3010" if flit_class in seen else "0010"
        seen.add(flit_class)
        flits.append((f"F{number}", flit_class, [[int(t) for t in w] for w in (first, "0002", "3000", "0102")]))
    for flit_class in (0, 1):
        first = "3000" if flit_class in seen else "0000"
        flits.append((f"T{flit_class}", flit_class, [[int(t) for t in w] for w in (first, "0000", "0000", "0000")]))
    return flits


def single_faults(count):
    for flit in range(count):
        name = f"F{flit}"
        for sector in range(4):
            for value in range(4):
                if value != sector:
                    yield f"{name}.s{sector} index {value}", {name: [("index", [sector, value])]}
            yield f"{name}.s{sector} class", {name: [("flip", [sector])]}
        for length in range(1, 4):
            yield f"{name} cut to {length}", {name: [("cut", [length])]}


def fault_pairs(count):
    """Two faults, in one flit or in neighbouring flits, none beyond a cut."""
    singles = list(single_faults(count))
    for (label_a, faults_a), (label_b, faults_b) in itertools.combinations(singles, 2):
        (flit_a, [(kind_a, values_a)]), = faults_a.items()
        (flit_b, [(kind_b, values_b)]), = faults_b.items()
        if abs(int(flit_a[1:]) - int(flit_b[1:])) > 1:
            continue
        if flit_a == flit_b:
            if kind_a == "cut" and kind_b == "cut":
                continue
            if kind_a == "cut" and values_b[0] >= values_a[0] or kind_b == "cut" and values_a[0] >= values_b[0]:
                continue
            if kind_a == "index" and kind_b == "index" and values_a[0] == values_b[0]:
                continue
            faults = {flit_a: faults_a[flit_a] + faults_b[flit_b]}
        else:
            faults = {flit_a: faults_a[flit_a], flit_b: faults_b[flit_b]}
        yield f"{label_a} + {label_b}", faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--copy", default="build/eco3/src")
    parser.add_argument("--work", default="build/review13/eco3")
    parser.add_argument("--flits", type=int, default=3)
    parser.add_argument("--pairs", action="store_true", help="pairs of faults in one flit or two neighbouring flits")
    parser.add_argument("--quiet", action="store_true", help="print the tally only")
    args = parser.parse_args()
    work = pathlib.Path(args.work).resolve()
    program = review13.build(pathlib.Path(args.copy).resolve(), work)
    case_file = work / "fault_case.txt"

    listed = 0
    runs = 0
    tally = collections.Counter()
    for classes in itertools.product((0, 1), repeat=args.flits):
        flits = base_flits(classes)
        for label, faults in (fault_pairs(args.flits) if args.pairs else single_faults(args.flits)):
            lines = [f"flit {name} {NAMES[c]} " + " ".join("".join(str(t) for t in s) for s in types)
                     for name, c, types in flits]
            lines += [f"fault {name} {kind} " + " ".join(str(v) for v in values)
                      for name, edits in faults.items() for kind, values in edits]
            lines.append("expect mixed_joins 0")
            case_file.write_text("\n".join(lines) + "\n")
            seen, _ = review13.run_case(program, case_file, work)
            runs += 1
            sent = [sum(1 for _, c, _ in flits if c == k) for k in (0, 1)]
            returned = [seen["credits_request"] + seen["departed_request"],
                        seen["credits_response"] + seen["departed_response"]]
            problems = []
            if seen["mixed_joins"]:
                problems.append(f"mixed joins {seen['mixed_joins']}")
            if seen["rewritten_wrong"]:
                problems.append(f"wrong rewrites {seen['rewritten_wrong']}")
            if returned != sent:
                problems.append(f"credits {returned} for flits {sent}")
            for problem in problems:
                tally["credits wrong" if problem.startswith("credits") else " ".join(problem.split()[:2])] += 1
            if problems:
                listed += 1
                if not args.quiet:
                    print(f"classes {classes} {label}: " + ", ".join(problems)
                      + f" (malformed {seen['malformed']}, flags {seen['flagged_request']}/{seen['flagged_response']})")
    for name, number in sorted(tally.items()):
        print(f"{name}: {number} cases")
    print(f"{runs} {'pairs of faults' if args.pairs else 'single faults'} run, {listed} listed")
    return 1 if listed else 0


if __name__ == "__main__":
    sys.exit(main())
