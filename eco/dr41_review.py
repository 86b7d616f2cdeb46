#!/usr/bin/env python3
#==========================================================
# dr41_review.py : review cases and fault pairs of DR-41
#==========================================================
"""Review cases and fault pairs of a patched copy against release 1.3.

Mode cases runs tests/cases/review13/review13.py on a copy with every case
file and prints each outcome as seen. It fails unless exactly the cases
given with --differ differ from their expectation.

Mode pairs reads what review13_faults.py --pairs printed for the 1.2 copy
(--base), the 1.3 copy (--old) and the copy under trial (--new). It fails
when a run did not finish, when the copy under trial lists more cases than
1.3 under any heading, or when it leaves a second half rewritten from
another header in a case where 1.2 does not.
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
CASE = re.compile(r"^(classes \(.*?\) .+?): (.*)$")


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


def read_pairs(path):
    """Runs, cases listed, tally by heading, and the cases with wrong rewrites."""
    text = pathlib.Path(path).read_text() if pathlib.Path(path).exists() else ""
    tally = {}
    total = None
    rewrites = set()
    for line in text.splitlines():
        if TOTAL.match(line):
            total = TOTAL.match(line).groups()
        elif CASE.match(line):
            if "wrong rewrites" in CASE.match(line).group(2):
                rewrites.add(CASE.match(line).group(1))
        elif TALLY.match(line):
            tally[TALLY.match(line).group(1)] = int(TALLY.match(line).group(2))
    if total is None:
        fail(f"{path} holds no closing line of review13_faults.py")
    if tally.get("wrong rewrites", 0) != len(rewrites):
        fail(f"{path} tallies {tally.get('wrong rewrites', 0)} wrong rewrites but lists {len(rewrites)}")
    return int(total[0]), int(total[1]), tally, rewrites


def compare_pairs(args):
    runs = {}
    for name, path in (("1.2 copy", args.base), ("1.3 copy", args.old), ("trial", args.new)):
        runs[name] = read_pairs(path)
    if len({run[0] for run in runs.values()}) != 1:
        fail(f"the runs differ in pairs run: {', '.join(f'{n} {r[0]}' for n, r in runs.items())}")
    base_rewrites = runs["1.2 copy"][3]

    headings = sorted({name for run in runs.values() for name in run[2]})
    print(f"{'Listed for':30}" + "".join(f"{name:>10}" for name in runs))
    for heading in headings:
        print(f"{heading:30}" + "".join(f"{run[2].get(heading, 0):10}" for run in runs.values()))
    print(f"{'wrong rewrites beyond 1.2':30}" + "".join(f"{len(run[3] - base_rewrites):10}" for run in runs.values()))
    print(f"{'cases listed':30}" + "".join(f"{run[1]:10}" for run in runs.values()))
    print(f"{'pairs run':30}" + "".join(f"{run[0]:10}" for run in runs.values()))

    _, old_listed, old, _ = runs["1.3 copy"]
    new_runs, new_listed, new, new_rewrites = runs["trial"]
    worse = [name for name in new if new[name] > old.get(name, 0)]
    if worse:
        fail(f"the copy under trial lists more cases than 1.3 for {', '.join(sorted(worse))}")
    beyond = sorted(new_rewrites - base_rewrites)
    if beyond:
        fail(f"{len(beyond)} pairs rewrite a second half from another header where 1.2 does not, first {beyond[0]}")
    print(f"check_dr41_review PASS: {new_listed} of {new_runs} pairs listed against {old_listed} on 1.3, "
          f"every wrong rewrite also on 1.2")


def main():
    parser = argparse.ArgumentParser()
    modes = parser.add_subparsers(dest="mode", required=True)
    cases = modes.add_parser("cases", help="every review13 case on a copy")
    cases.add_argument("--copy", required=True)
    cases.add_argument("--work", required=True)
    cases.add_argument("--differ", nargs="*", default=[], help="case files expected to differ")
    pairs = modes.add_parser("pairs", help="fault pairs of 1.2, 1.3 and the copy under trial")
    pairs.add_argument("--base", required=True)
    pairs.add_argument("--old", required=True)
    pairs.add_argument("--new", required=True)
    args = parser.parse_args()
    if args.mode == "cases":
        run_cases(args)
    else:
        compare_pairs(args)


if __name__ == "__main__":
    main()
