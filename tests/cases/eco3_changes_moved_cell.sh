#!/bin/sh
#==========================================================
# eco3_changes_moved_cell.sh : a moved cell fails the change list
#==========================================================
# expect: check_eco3_changes FAIL: 1 cells changed or removed
set -e
eco2_flow=${ECO2_FLOW:-build/eco2/flow}
work=build/checks/cases/eco3_changes_moved_cell
mkdir -p $work

# One spare moved by one site
awk '!done && /^ *- spare_g01_inv_0 / { sub(/PLACED \( [0-9]+/, "&0"); done = 1 } { print }' \
    $eco2_flow/6_final.def > $work/moved.def
exec ${PYTHON_EXE:-python3} eco/eco3_changes.py --before $eco2_flow/6_final.def --after $work/moved.def \
    --out $work/changes.csv --layers M2,M3,V1,V2
