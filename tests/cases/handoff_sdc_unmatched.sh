#!/bin/sh
#==========================================================
# handoff_sdc_unmatched.sh : an unknown reference pin must fail
#==========================================================
# expect: check_handoff FAIL: func ss .*(messages reading|does not read)
set -e
handoff=${HANDOFF_DIR:-build/handoff}
mkdir -p "$handoff/cases"

# the first reference pin names a register the netlist does not hold
sed '0,/-reference_pin \[get_pins {[^}]*}\]/s//-reference_pin [get_pins {u_no_such_register\/CLK}]/' \
    "$handoff/lumajang_hte_func.sdc" > "$handoff/cases/sdc_unmatched.sdc"
grep -q u_no_such_register "$handoff/cases/sdc_unmatched.sdc"

CHECK_SDC="$handoff/cases/sdc_unmatched.sdc" MODE=func CORNER=SS \
    exec sta -no_init -no_splash -exit scripts/check_handoff.tcl
