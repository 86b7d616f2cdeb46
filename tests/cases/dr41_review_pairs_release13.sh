#!/bin/sh
#==========================================================
# dr41_review_pairs_release13.sh : 1.3 pairs must fail
#==========================================================
# expect: 10 pairs rewrite a second half from another header where 1.2 does not
# The fault pairs of the 1.3 copy, given as the copy under trial, hold the
# DR-41 cases, in which a second half leaves with another header's route.
review=build/dr41/review
exec ${PYTHON_EXE:-python3} eco/dr41_review.py pairs --base $review/pairs_eco1.txt --old $review/pairs_eco3.txt \
    --new $review/pairs_eco3.txt
