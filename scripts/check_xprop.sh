#!/bin/sh
#==========================================================
# check_xprop.sh : four-state reset run of the RTL
#==========================================================

out_dir=build/checks/xprop
rtl_files=${RTL_FILES:-$(ls rtl/*.v)}
mkdir -p $out_dir

# Icarus keeps every register unknown until reset or a load sets it.
if ! iverilog -g2012 -o $out_dir/xprop.vvp -s xprop_tb \
        tests/xprop_tb.v tb/models/*.v $rtl_files > $out_dir/compile.log 2>&1; then
    tail -20 $out_dir/compile.log
    echo "check_xprop ERROR: cannot run, the testbench does not compile"
    exit 2
fi
timeout 600 vvp -n $out_dir/xprop.vvp > $out_dir/run.log 2>&1
grep "^xprop:" $out_dir/run.log | head -30

verdict=$(grep "^check_xprop " $out_dir/run.log | tail -1)
case "$verdict" in
    "check_xprop PASS:"*) echo "$verdict"; exit 0 ;;
    "check_xprop FAIL:"*) echo "$verdict"; exit 1 ;;
    "check_xprop ERROR:"*) echo "$verdict"; exit 2 ;;
    *) tail -5 $out_dir/run.log
       echo "check_xprop ERROR: cannot run, the testbench ended without a verdict"
       exit 2 ;;
esac
