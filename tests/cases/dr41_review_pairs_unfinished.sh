#!/bin/sh
#==========================================================
# dr41_review_pairs_unfinished.sh : a cut-off run must fail
#==========================================================
# expect: holds no closing line of review13_faults.py
work=build/dr41/checks/pairs_unfinished
mkdir -p $work
printf '%s\n' "credits wrong: 40 cases" "1000 pairs of faults run, 40 listed" > $work/old.txt
printf '%s\n' "classes (0, 0, 0) F0.s0 index 1: credits [3, 2] for flits [4, 1] (malformed 0, flags 0/0)" \
    "Traceback (most recent call last):" > $work/new.txt
exec ${PYTHON_EXE:-python3} eco/dr41_review.py pairs --base $work/old.txt --old $work/old.txt --new $work/new.txt
