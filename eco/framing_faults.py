#!/usr/bin/env python3
#==========================================================
# framing_faults.py : credits and pending halves under framing faults
#==========================================================
"""Credits and straddled headers of the framing rules for one and two faults.

Streams of three flits of any classes are sent with every fault or pair
of faults: a wrong index (any of the three other values), a flipped class
bit, or a flit cut short after 1 to 3 sectors. A well-formed flit follows,
so that a cut flit is ended, and no half is full. Credits and cancelling
follow the Lumajang-HTE port interface, sections 9.1 and 9.3, by release
(1.1 also stands for 1.2, which has its function). Rule run-credit is the
withdrawn cancelling in which a dropped run cancels only at the sector that
returns its credit, kept as a bad input for the test cases. Rule
deferred-cancel is the 1.3 rule with the candidate mend of DR-41, which no
release has: a flit that starts while a run of a sector 1 class abort is
still uncredited cancels the pending half of the other class than the
aborted flit's, the class of the sector that aborted it.

Every flit starts with the second half of a header that the previous flit
of its class opened in its last slot, and ends with the first half of the
next one. Before the stream each class has a first half pending from a
fault-free flit, and after it each class would go on with a fault-free
flit. A straddle whose two flits carry no fault must be joined.

The exit status is 1 when a single fault returns wrong credits, when the
credits of the rule differ from those of release 1.1 in any case, when a
single fault other than a class bit flipped in sector 0 leaves a fault-free
straddle unjoined, or when the rule stores a join of two headers in more
cases than release 1.1 in any row of the tables.
"""

import argparse
import itertools
from collections import Counter


def frame(sectors, rule, classes):
    """Credits, flits stored from two flits, and the fate of every header."""
    active = False
    next_index = 0
    flit_class = 0
    restarted = False
    run_aborted = False
    returned = Counter()
    mixed = 0
    origins = []

    # header h is opened by flit h, and -1 and -2 by the flits before the stream
    closes = {}
    last = {0: -1, 1: -2}
    for number, sent_class in enumerate(classes):
        closes[number] = last[sent_class]
        last[sent_class] = number
    pending = {0: -1, 1: -2}
    fate = {}
    joins = []
    stored_two_headers = 0

    for index, sector_class, origin, position in sectors:
        in_sequence = active and index == next_index and sector_class == flit_class
        abort = active and not in_sequence
        start = not in_sequence and index == 0
        drop = not in_sequence and index != 0
        class_abort = abort and sector_class != flit_class
        deferred = rule != "1.0" and class_abort and next_index == 1 and index == 1
        run_credit = drop and index == 3 and not run_aborted and not abort

        # credits
        if abort and not (rule != "1.0" and (restarted or deferred)):
            returned[flit_class] += 1
        if run_credit:
            returned[sector_class] += 1
            if rule != "1.0":
                run_aborted = True

        # cancelling
        cancelled = set()
        if abort:
            cancelled.add(flit_class)
            for half in joins:
                fate[half] = "aborted"
            joins = []
        if rule == "run-credit":
            cancels_own = run_credit
        else:
            cancels_own = drop and not (rule in ("1.3", "deferred-cancel") and class_abort)
        if cancels_own:
            cancelled.add(sector_class)
        if rule == "deferred-cancel" and start and not active and not run_aborted and next_index == 1:
            # a deferred run that ended without its index 3 sector: cancel the
            # class of the sector that aborted its flit, the other class
            cancelled.add(1 - flit_class)
        for cancelled_class in cancelled:
            if pending[cancelled_class] is not None:
                fate[(pending[cancelled_class], 1)] = "cancelled"
                pending[cancelled_class] = None

        # framing
        if start:
            origins = [origin]
            joins = []
            active, run_aborted, flit_class, next_index = True, False, sector_class, 1
            restarted = rule != "1.0" and abort and not restarted
        elif in_sequence:
            origins.append(origin)
            next_index += 1
        elif abort:
            active = False
            run_aborted = rule == "1.0" or not deferred or restarted
        if not (start or in_sequence):
            continue

        # halves of a parsed sector
        if position == 0:
            opened = pending[sector_class]
            pending[sector_class] = None
            if opened is None:
                fate[(closes[origin], 2)] = "unpaired"
            elif opened == closes[origin]:
                fate[(opened, 1)] = fate[(opened, 2)] = "joined"
                joins += [(opened, 1), (opened, 2)]
            else:
                fate[(opened, 1)] = f"joined to {closes[origin]}"
                fate[(closes[origin], 2)] = f"joined to {opened}"
                joins += [(opened, 1), (closes[origin], 2)]
        elif pending[sector_class] is not None:
            fate[(pending[sector_class], 1)] = "unpaired"
            pending[sector_class] = None
        if position == 3:
            pending[sector_class] = origin

        if in_sequence and index == 3:
            active = False
            returned[flit_class] += 1
            mixed += len(set(origins)) > 1
            stored_two_headers += any(fate[half].startswith("joined to") for half in joins)
            joins = []

    for header in pending.values():
        if header is not None:
            fate[(header, 1)] = "open at the end"
    return returned, mixed, fate, stored_two_headers


def unjoined(fate, classes, touched):
    """Straddles of two fault-free flits that are not joined."""
    result = []
    last = {0: -1, 1: -2}
    for number, sent_class in enumerate(classes):
        opened = last[sent_class]
        if opened not in touched and number not in touched and fate.get((opened, 1)) != "joined":
            result.append(opened)
        last[sent_class] = number
    for opened in last.values():
        if opened not in touched and fate.get((opened, 1)) != "open at the end":
            result.append(opened)
    return sorted(result)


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
    flits = [[[index, flit_class, number, index] for index in range(4)] for number, flit_class in enumerate(classes)]
    for kind, flit, where, value in edits:
        if kind == "index":
            flits[flit][where][0] = value
        elif kind == "class":
            flits[flit][where][1] ^= 1
    for kind, flit, where, value in edits:
        if kind == "cut":
            flits[flit] = flits[flit][:where]
    tail = [(index, classes[-1], len(classes), index) for index in range(4)]
    return [tuple(sector) for flit in flits for sector in flit] + tail


def kind_of(edit):
    kind, _, where, _ = edit
    return "cut" if kind == "cut" else f"sector {where} {kind}"


def header_name(header):
    return {-1: "P0", -2: "P1"}.get(header, f"F{header}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rule", choices=["1.0", "1.1", "1.3", "deferred-cancel", "run-credit"], default="1.3")
    parser.add_argument("--flits", type=int, default=3)
    args = parser.parse_args()

    single = faults(args.flits)
    tally = Counter()
    shown = set()
    lines = []
    credit_changes = []
    single_rows = {}
    double_rows = {}
    damage_lines = []
    fatal_damage = []
    two_header_lines = []
    for classes in itertools.product((0, 1), repeat=args.flits):
        sent = Counter(classes)
        sent[classes[-1]] += 1
        every_class = classes + (classes[-1],)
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
                sectors = stream(classes, kinds)
                label = " + ".join(name for name, _ in chosen)
                returned, mixed, fate, two_headers = frame(sectors, args.rule, every_class)
                reference, _, reference_fate, reference_two_headers = frame(sectors, "1.1", every_class)
                damaged = unjoined(fate, every_class, set(flits_hit))
                damaged_reference = unjoined(reference_fate, every_class, set(flits_hit))
                if returned != reference:
                    credit_changes.append(f"classes {classes}  {label}")

                # credits
                if mixed:
                    tally[("stores a flit of two", 0, 0)] += 1
                    if ("mixed", label.split(" ")[1]) not in shown:
                        shown.add(("mixed", label.split(" ")[1]))
                        lines.append(f"{'stores a flit of two':27} classes {classes}  {label}")
                place = "one fault" if count == 1 else ("two in one flit" if len(flits_hit) == 1 else "two in neighbouring flits")
                if returned == sent:
                    row = "stores a flit of two" if mixed else "exact credits"
                else:
                    lost = sum(max(0, sent[c] - returned[c]) for c in (0, 1))
                    extra = sum(max(0, returned[c] - sent[c]) for c in (0, 1))
                    key = (place, lost, extra)
                    tally[key] += 1
                    row = f"{place}, lost {lost} extra {extra}"
                    if (key, label.split(" ")[1]) not in shown:
                        shown.add((key, label.split(" ")[1]))
                        lines.append(f"{place:27} lost {lost} extra {extra}  classes {classes}  {label}")

                # pending halves
                changed = fate != reference_fate
                group = single_rows.setdefault(kind_of(kinds[0]), Counter()) if count == 1 else double_rows.setdefault(row, Counter())
                group["cases"] += 1
                group["changed"] += changed
                group["damaged 1.1"] += bool(damaged_reference)
                group["damaged rule"] += bool(damaged)
                group["two headers 1.1"] += reference_two_headers > 0
                group["two headers rule"] += two_headers > 0
                if two_headers and not reference_two_headers and len(two_header_lines) < 8:
                    two_header_lines.append(f"classes {classes}  {label}")
                if damaged and count == 1:
                    names = ", ".join(header_name(header) for header in damaged)
                    key = ("damage", kind_of(kinds[0]))
                    if key not in shown:
                        shown.add(key)
                        damage_lines.append(f"{kind_of(kinds[0]):18} classes {classes}  {label}: straddle of {names} not joined")
                    if kinds[0][0] != "class" or kinds[0][2] != 0:
                        fatal_damage.append(label)

    print(f"rule {args.rule} against 1.1, {args.flits} flits and a closing flit")
    print()
    print("Credits")
    for (place, lost, extra), number in sorted(tally.items()):
        print(f"{place:27} lost {lost} extra {extra}: {number} cases")
    print()
    for line in lines:
        print(line)

    print()
    print(f"Pending halves, 1.1 against {args.rule}")
    print("changed: any half ends otherwise, unjoined: a straddle of two fault-free flits is not joined,")
    print("two headers: a stored flit holds a header joined from halves of two headers")
    columns = ["cases", "changed", "unjoined 1.1", f"unjoined {args.rule}", "two headers 1.1", f"two headers {args.rule}"]
    keys = ["cases", "changed", "damaged 1.1", "damaged rule", "two headers 1.1", "two headers rule"]
    order = ["sector 0 index", "sector 0 class", "sector 1 index", "sector 1 class", "sector 2 index",
             "sector 2 class", "sector 3 index", "sector 3 class", "cut"]
    tables = [("Single fault", order, single_rows),
              ("Two faults", sorted(double_rows, key=lambda row: (row == "exact credits", row)), double_rows)]
    widths = [max(6, len(column)) for column in columns]
    for title, names, rows in tables:
        print(f"{title:41}" + "".join(f"  {column:>{width}}" for column, width in zip(columns, widths)))
        for name in names:
            group = rows.get(name, Counter())
            print(f"{name:41}" + "".join(f"  {group[key]:{width}}" for key, width in zip(keys, widths)))
    print()
    for line in damage_lines:
        print(line)
    for line in two_header_lines:
        print(f"joins two headers, 1.1 not    {line}")

    failures = []
    if any(place == "one fault" for place, _, _ in tally):
        failures.append(f"{sum(n for (place, _, _), n in tally.items() if place == 'one fault')} single faults return wrong credits")
    if credit_changes:
        failures.append(f"credits differ from release 1.1 in {len(credit_changes)} cases, first {credit_changes[0]}")
    if fatal_damage:
        failures.append(f"{len(fatal_damage)} single faults other than a flipped sector 0 class bit leave a "
                        f"fault-free straddle unjoined, first {fatal_damage[0]}")
    worse = [(title, name, group) for title, names, rows in tables for name in names
             for group in [rows.get(name, Counter())] if group["two headers rule"] > group["two headers 1.1"]]
    if worse:
        title, name, group = worse[0]
        failures.append(f"rule {args.rule} joins two headers more often than release 1.1 in {len(worse)} of the table rows, "
                        f"first {title.lower()}, {name}: {group['two headers rule']} against {group['two headers 1.1']}")
    if failures:
        print()
    for failure in failures:
        print(f"framing_faults FAIL: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    raise SystemExit(main())
