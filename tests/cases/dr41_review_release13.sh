#!/bin/sh
#==========================================================
# dr41_review_release13.sh : DR-41 case must differ on 1.3
#==========================================================
# expect: cases differ that should not: sector0_flip_cut_misroutes.txt
# The 1.3 copy lacks the candidate, so its DR-41 case joins two headers.
exec ${PYTHON_EXE:-python3} eco/dr41_review.py cases --copy build/eco3/src --work build/dr41/checks/eco3_cases \
    --differ sector0_flip_check_fails.txt sector0_flip_joins_headers.txt sector0_flip_cut0_misroutes.txt
