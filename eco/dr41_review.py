#!/usr/bin/env python3
#==========================================================
# dr41_review.py : review cases and fault pairs of DR-41
#==========================================================
"""Review cases and fault pairs of a patched copy against release 1.3.

Mode cases runs tests/cases/review13/review13.py on a copy with every case
file and prints each outcome as seen. It fails unless exactly the cases
given with --differ differ from their expectation.

Mode pairs reads the tallies that review13_faults.py --pairs --quiet wrote
for the 1.3 copy (--old) and for the copy under trial (--new). It fails when
either run did not finish, when the copy under trial lists more cases than
1.3 under any heading, or when any of its second halves leaves rewritten
from another header.
"""

import argparse
import pathlib
import re
import subprocess
import sys

REVIEW = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases" / "review13" / "review13.py"
OUTCOME = re.compile(r"^(AS EXPECTED|DIFFERS) (\S+): (.*)$")
CLOSING = re.compile(r"^(\d+) of (\d+) cases differ from their expectation$")
TALLY = re.compile(r"^(.+): (\d+) cases$")
TOTAL = re.compile(r"^(\d+) pairs of faults run, (\d+) listed$")


def fail(text):
    print(f"check_dr41_review FAIL: {text}")
    sys.exit(1)


def run_cases(args):
    command = [sys.executable, str(REVIEW), "--copy", args.copy, "--work", args.work]
    result = subprocess.run(command, capture_output=True, text=True)
    lines = result.stdout.splitlines()
    closing = [CLOSING.match(line) for line in lines if CLOSING.match(line)]
    if not closing:
        print(result.stdout[-3000:] + result.stderr[-3000:])
        fail(f"review13.py did not finish on {args.copy}")

    differ = []
    seen = 0
    for line in lines:
        match = OUTCOME.match(line)
        if match:
            seen += 1
            print(f"{match.group(1):12} {match.group(2)}: {match.group(3)}")
            if match.group(1) == "DIFFERS":
                differ.append(match.group(2))
        elif line.startswith("    "):
            print(f"{'':12} {line.strip()}")
    if seen == 0 or seen != int(closing[0].group(2)):
        fail(f"{seen} outcomes read, review13.py ran {closing[0].group(2)} cases")

    expected = set(args.differ)
    unexpected = sorted(set(differ) - expected)
    missing = sorted(expected - set(differ))
    if unexpected:
        fail(f"{len(unexpected)} cases differ that should not: {' '.join(unexpected)}")
    if missing:
        fail(f"{len(missing)} listed cases no longer differ: {' '.join(missing)}")
    print(f"check_dr41_review PASS: {seen} cases on {args.copy}, exactly the {len(differ)} listed ones differ")


def read_tally(path):
    text = pathlib.Path(path).read_text() if pathlib.Path(path).exists() else ""
    tally = {}
    total = None
    for line in text.splitlines():
        if TOTAL.match(line):
            total = TOTAL.match(line).groups()
        elif TALLY.match(line):
            tally[TALLY.match(line).group(1)] = int(TALLY.match(line).group(2))
    if total is None:
        fail(f"{path} holds no closing line of review13_faults.py")
    return int(total[0]), int(total[1]), tally


def compare_pairs(args):
    old_runs, old_listed, old = read_tally(args.old)
    new_runs, new_listed, new = read_tally(args.new)
    if old_runs != new_runs:
        fail(f"{old_runs} pairs run on the 1.3 copy against {new_runs} on the copy under trial")

    print(f"{'Listed for':24} {'1.3 copy':>9} {'trial':>9}")
    for name in sorted(set(old) | set(new)):
        print(f"{name:24} {old.get(name, 0):9} {new.get(name, 0):9}")
    print(f"{'cases listed':24} {old_listed:9} {new_listed:9}")
    print(f"{'pairs run':24} {old_runs:9} {new_runs:9}")

    worse = [name for name in new if new[name] > old.get(name, 0)]
    if worse:
        fail(f"the copy under trial lists more cases than 1.3 for {', '.join(sorted(worse))}")
    if new.get("wrong rewrites", 0):
        fail(f"{new['wrong rewrites']} pairs leave a second half rewritten from another header")
    print(f"check_dr41_review PASS: {new_listed} of {new_runs} pairs listed against {old_listed} on 1.3, "
          f"none rewritten from another header")


def main():
    parser = argparse.ArgumentParser()
    modes = parser.add_subparsers(dest="mode", required=True)
    cases = modes.add_parser("cases", help="every review13 case on a copy")
    cases.add_argument("--copy", required=True)
    cases.add_argument("--work", required=True)
    cases.add_argument("--differ", nargs="*", default=[], help="case files expected to differ")
    pairs = modes.add_parser("pairs", help="fault pair tallies of 1.3 and of the copy under trial")
    pairs.add_argument("--old", required=True)
    pairs.add_argument("--new", required=True)
    args = parser.parse_args()
    if args.mode == "cases":
        run_cases(args)
    else:
        compare_pairs(args)


if __name__ == "__main__":
    main()
