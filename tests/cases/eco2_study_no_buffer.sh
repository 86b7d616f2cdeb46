#!/bin/sh
#==========================================================
# eco2_study_no_buffer.sh : no free spare buffer must fail
#==========================================================
# expect: check_eco2_study FAIL: fit [12] finds no spare buffer to isolate [^ ]+ near its driver
set -e
eco1_flow=${ECO1_FLOW:-build/eco1/flow}
eco2_flow=${ECO2_FLOW:-build/eco2/flow}
export TECH_LEF=${TECH_LEF:-build/tech/asap7_tech_7m.lef}
work=build/checks/cases/eco2_study_no_buffer
mkdir -p $work

# A fix has taken the BUFx2 of every group, each fed by its group's first
# inverter, so the low-slack nets of the change find no buffer to isolate
# their far spare inputs.
cat > $work/use_buffers.tcl <<'TCL'
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set count 0
foreach buffer [$block getInsts] {
    if {![regexp {^spare_(g\d+)_buf_0$} [$buffer getName] -> group]} continue
    set net [odb::dbNet_create $block case_net_$group]
    [[$block findInst spare_${group}_inv_0] findITerm Y] connect $net
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $net
    incr count
}
puts "use_buffers: $count spare buffers taken"
write_db $::env(CASE_OUT)
TCL
CASE_ODB=$eco2_flow/6_final.odb CASE_OUT=$work/6_final.odb openroad -no_init -no_splash -exit $work/use_buffers.tcl

exec ${PYTHON_EXE:-python3} eco/eco2_study.py $eco1_flow/edits.tcl $work/6_final.odb \
    $eco2_flow/6_final.spef $work ${THREADS:-4}
