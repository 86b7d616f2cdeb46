#!/usr/bin/env python3
#==========================================================
# framing_faults.py : credits of the framing rules under faults
#==========================================================
"""Lists the credit errors of the framing rules for one and two faults.

Streams of three flits of any classes are sent with every fault or pair
of faults: a wrong index (any of the three other values), a flipped class
bit, or a flit cut short after 1 to 3 sectors. The rule returns credits by
the Lumajang-HTE port interface, section 9.1 (release 1.1, or release 1.0
with --rule 1.0). A well-formed flit follows, so that a cut flit is ended.
A case is listed when the credits per class differ from the flits sent.
No half is full. A stored flit whose sectors come from two flits is listed
too. The exit status is 1 when a single fault is listed.
"""

import argparse
import itertools
from collections import Counter


def credits(sectors, rule):
    active = False
    next_index = 0
    flit_class = 0
    restarted = False
    run_aborted = False
    returned = Counter()
    mixed = 0
    origins = []
    for index, sector_class, origin in sectors:
        in_sequence = active and index == next_index and sector_class == flit_class
        abort = active and not in_sequence
        start = not in_sequence and index == 0
        drop = not in_sequence and index != 0
        deferred = rule == "1.1" and abort and next_index == 1 and index == 1 and sector_class != flit_class
        if abort and not (rule == "1.1" and (restarted or deferred)):
            returned[flit_class] += 1
        if drop and index == 3 and not run_aborted and not abort:
            returned[sector_class] += 1
            if rule == "1.1":
                run_aborted = True
        if start:
            origins = [origin]
            active, run_aborted, flit_class, next_index = True, False, sector_class, 1
            restarted = rule == "1.1" and abort and not restarted
        elif in_sequence:
            origins.append(origin)
            next_index += 1
            if index == 3:
                active = False
                returned[flit_class] += 1
                mixed += len(set(origins)) > 1
        elif abort:
            active = False
            run_aborted = rule == "1.0" or not deferred or restarted
    return returned, mixed


def faults(flits):
    """Every single fault of a stream of flits, as (label, edit)."""
    result = []
    for flit in range(flits):
        for sector in range(4):
            for value in range(4):
                if value != sector:
                    result.append((f"F{flit}.s{sector} index {value}", ("index", flit, sector, value)))
            result.append((f"F{flit}.s{sector} class", ("class", flit, sector, None)))
        for length in range(1, 4):
            result.append((f"F{flit} cut to {length}", ("cut", flit, length, None)))
    return result


def stream(classes, edits):
    flits = [[[index, flit_class, number] for index in range(4)] for number, flit_class in enumerate(classes)]
    for kind, flit, where, value in edits:
        if kind == "index":
            flits[flit][where][0] = value
        elif kind == "class":
            flits[flit][where][1] ^= 1
    for kind, flit, where, value in edits:
        if kind == "cut":
            flits[flit] = flits[flit][:where]
    tail = [(index, classes[-1], len(classes)) for index in range(4)]
    return [tuple(sector) for flit in flits for sector in flit] + tail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rule", choices=["1.0", "1.1"], default="1.1")
    parser.add_argument("--flits", type=int, default=3)
    args = parser.parse_args()

    single = faults(args.flits)
    tally = Counter()
    shown = set()
    lines = []
    for classes in itertools.product((0, 1), repeat=args.flits):
        sent = Counter(classes)
        sent[classes[-1]] += 1
        for count in (1, 2):
            for chosen in itertools.combinations(single, count):
                kinds = [edit for _, edit in chosen]
                if sum(1 for edit in kinds if edit[0] == "cut" and edit[1] == kinds[0][1]) > 1:
                    continue
                if any(a[0] == "cut" and b[1] == a[1] and b[0] != "cut" and b[2] >= a[2]
                       for a in kinds for b in kinds):
                    continue
                flits_hit = sorted({edit[1] for edit in kinds})
                if count == 2 and flits_hit[-1] - flits_hit[0] > 1:
                    continue
                returned, mixed = credits(stream(classes, kinds), args.rule)
                if mixed:
                    label = " + ".join(name for name, _ in chosen)
                    tally[("stores a flit of two", 0, 0)] += 1
                    if ("mixed", label.split(" ")[1]) not in shown:
                        shown.add(("mixed", label.split(" ")[1]))
                        lines.append(f"{'stores a flit of two':27} classes {classes}  {label}")
                if returned == sent:
                    continue
                lost = sum(max(0, sent[c] - returned[c]) for c in (0, 1))
                extra = sum(max(0, returned[c] - sent[c]) for c in (0, 1))
                place = "one fault" if count == 1 else ("two in one flit" if len(flits_hit) == 1 else "two in neighbouring flits")
                key = (place, lost, extra)
                tally[key] += 1
                label = " + ".join(name for name, _ in chosen)
                if (key, label.split(" ")[1]) not in shown:
                    shown.add((key, label.split(" ")[1]))
                    lines.append(f"{place:27} lost {lost} extra {extra}  classes {classes}  {label}")
    print(f"rule {args.rule}, {args.flits} flits")
    for (place, lost, extra), number in sorted(tally.items()):
        print(f"{place:27} lost {lost} extra {extra}: {number} cases")
    print()
    for line in lines:
        print(line)
    return 1 if any(place == "one fault" for place, _, _ in tally) else 0


if __name__ == "__main__":
    raise SystemExit(main())
