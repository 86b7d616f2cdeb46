#!/bin/sh
#==========================================================
# eco2_check_slow_wires.sh : slow wires must fail the timing check
#==========================================================
# expect: check_eco2_timing FAIL: func ss setup -[0-9.]+
set -e
eco2_flow=${ECO2_FLOW:-build/eco2/flow}
work=build/checks/cases/eco2_check_slow_wires
mkdir -p $work
ln -sf $(pwd)/$eco2_flow/6_final.odb $work/6_final.odb

# Wire capacitance of every net times four
awk '/^\*CAP/ { cap = 1; print; next }
     /^\*/    { cap = 0 }
     cap && NF >= 3 { $NF = $NF * 4 }
     { print }' $eco2_flow/6_final.spef > $work/6_final.spef

OUT_DIR=$work ECO1_DIR=$work MODE=func THREADS=${THREADS:-8} \
    TECH_LEF=${TECH_LEF:-build/tech/asap7_tech_7m.lef} \
    exec openroad -no_init -no_splash -exit eco/eco2_check.tcl
