#!/bin/sh
#==========================================================
# eco3_changes_layers.sh : wires beyond the allowed layers fail
#==========================================================
# expect: check_eco3_changes FAIL: .*outside the fix's layers: M1 M3 V1 V2
set -e
work=build/checks/cases/eco3_changes_layers
mkdir -p $work

# The real fix, with only M2 allowed
exec ${PYTHON_EXE:-python3} eco/eco3_changes.py --before ${ECO2_FLOW:-build/eco2/flow}/6_final.def \
    --after ${ECO3_FLOW:-build/eco3/flow}/6_final.def --out $work/changes.csv --layers M2
