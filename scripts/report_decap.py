#!/usr/bin/env python3
#==========================================================
# report_decap.py : decap cells lost between two layouts
#==========================================================
"""Counts the decap cells of two DEFs and the area that the second lost.

ASAP7's Liberty gives decap cells no capacitance, so the loss is stated
in cells and area. The exit status is 1 when a DEF holds no decap cell or
a decap master is missing from the cell LEF.
"""

import argparse
import re
import sys
from collections import Counter

COMPONENT = re.compile(r"^\s*-\s+\S+\s+(\S+)")


def fail(message):
    print(f"check_decap FAIL: {message}")
    sys.exit(1)


def decaps(def_path, pattern):
    counts = Counter()
    inside = False
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match and re.match(pattern, match.group(1)):
                    counts[match.group(1)] += 1
    if not counts:
        fail(f"{def_path} holds no cell matching {pattern}")
    return counts


def sizes(lef_path):
    result = {}
    macro = None
    with open(lef_path) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                result[macro] = float(words[1]) * float(words[3])
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="DEF of the earlier layout")
    parser.add_argument("--after", required=True, help="DEF of the later layout")
    parser.add_argument("--lef", required=True, help="cell LEF with the decap masters")
    parser.add_argument("--pattern", default=r"DECAP")
    args = parser.parse_args()

    before = decaps(args.before, args.pattern)
    after = decaps(args.after, args.pattern)
    area = sizes(args.lef)
    missing = sorted((set(before) | set(after)) - set(area))
    if missing:
        fail(f"no size in {args.lef} for {' '.join(missing)}")

    print(f"{'master':24} {'before':>8} {'after':>8} {'lost':>8} {'area lost um2':>14}")
    for master in sorted(set(before) | set(after)):
        lost = before[master] - after[master]
        print(f"{master:24} {before[master]:8} {after[master]:8} {lost:8} {lost * area[master]:14.1f}")
    area_before = sum(count * area[master] for master, count in before.items())
    area_after = sum(count * area[master] for master, count in after.items())
    cells_lost = sum(before.values()) - sum(after.values())
    print(f"check_decap PASS: {cells_lost} of {sum(before.values())} decap cells lost, "
          f"{area_before - area_after:.1f} of {area_before:.1f} um2 ({100 * (area_before - area_after) / area_before:.2f}%)")


if __name__ == "__main__":
    main()
