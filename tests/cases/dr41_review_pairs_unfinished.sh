#!/bin/sh
#==========================================================
# dr41_review_pairs_unfinished.sh : a cut-off tally must fail
#==========================================================
# expect: holds no closing line of review13_faults.py
work=build/dr41/checks/pairs_unfinished
mkdir -p $work
printf '%s\n' "credits wrong: 40 cases" "1000 pairs of faults run, 40 listed" > $work/old.txt
printf '%s\n' "credits wrong: 40 cases" "Traceback (most recent call last):" > $work/new.txt
exec ${PYTHON_EXE:-python3} eco/dr41_review.py pairs --old $work/old.txt --new $work/new.txt
