#!/bin/sh
#==========================================================
# check_latency.sh : ingress to buffer write within 9 edges
#==========================================================

out_dir=build/checks/latency
rtl_files=${RTL_FILES:-$(ls rtl/*.v)}
mkdir -p $out_dir

# Icarus
if ! iverilog -g2012 -o $out_dir/latency.vvp -s latency_tb \
        tests/latency_tb.v tb/models/*.v $rtl_files > $out_dir/compile.log 2>&1; then
    tail -20 $out_dir/compile.log
    echo "check_latency ERROR: cannot run, the harness does not compile"
    exit 2
fi
timeout 1200 vvp -n $out_dir/latency.vvp > $out_dir/run.log 2>&1
grep "^latency:" $out_dir/run.log | head -40

# verdict from the last line of the harness
verdict=$(grep "^check_latency " $out_dir/run.log | tail -1)
case "$verdict" in
    "check_latency PASS:"*) echo "$verdict"; exit 0 ;;
    "check_latency FAIL:"*) echo "$verdict"; exit 1 ;;
    "check_latency ERROR:"*) echo "$verdict"; exit 2 ;;
    *) tail -5 $out_dir/run.log
       echo "check_latency ERROR: cannot run, the harness ended without a verdict"
       exit 2 ;;
esac
