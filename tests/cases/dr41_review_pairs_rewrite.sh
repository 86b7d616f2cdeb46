#!/bin/sh
#==========================================================
# dr41_review_pairs_rewrite.sh : misrouted halves must fail
#==========================================================
# expect: 3 pairs leave a second half rewritten from another header
work=build/dr41/checks/pairs_rewrite
mkdir -p $work
printf '%s\n' "credits wrong: 40 cases" "mixed joins: 9 cases" "wrong rewrites: 5 cases" \
    "1000 pairs of faults run, 45 listed" > $work/old.txt
printf '%s\n' "credits wrong: 40 cases" "mixed joins: 7 cases" "wrong rewrites: 3 cases" \
    "1000 pairs of faults run, 43 listed" > $work/new.txt
exec ${PYTHON_EXE:-python3} eco/dr41_review.py pairs --old $work/old.txt --new $work/new.txt
