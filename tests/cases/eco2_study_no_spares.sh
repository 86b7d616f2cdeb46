#!/bin/sh
#==========================================================
# eco2_study_no_spares.sh : a layout without spares must fail
#==========================================================
# expect: fit 1 finds no spare for [0-9]+ of [0-9]+ gates
set -e
eco1_flow=${ECO1_FLOW:-build/eco1/flow}
export TECH_LEF=${TECH_LEF:-build/tech/asap7_tech_7m.lef}
exec ${PYTHON_EXE:-python3} eco/eco2_study.py $eco1_flow/edits.tcl $eco1_flow/6_final.odb \
    $eco1_flow/6_final.spef build/checks/cases/eco2_study_no_spares ${THREADS:-4}
