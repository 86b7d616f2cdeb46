#!/bin/sh
#==========================================================
# eco2_study_slow_wires.sh : slow old wires must fail
#==========================================================
# expect: fit [12] takes the design's worst setup at SS to -[0-9.]+ ps
set -e
eco1_flow=${ECO1_FLOW:-build/eco1/flow}
eco2_flow=${ECO2_FLOW:-build/eco2/flow}
export TECH_LEF=${TECH_LEF:-build/tech/asap7_tech_7m.lef}
work=build/checks/cases/eco2_study_slow_wires
mkdir -p $work

# Wire capacitance of every net times four
awk '/^\*CAP/ { cap = 1; print; next }
     /^\*/    { cap = 0 }
     cap && NF >= 3 { $NF = $NF * 4 }
     { print }' $eco1_flow/6_final.spef > $work/slow.spef

exec ${PYTHON_EXE:-python3} eco/eco2_study.py $eco1_flow/edits.tcl $eco2_flow/8_1_spares.odb \
    $work/slow.spef $work ${THREADS:-4}
