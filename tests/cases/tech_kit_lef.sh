#!/bin/sh
#==========================================================
# tech_kit_lef.sh : kit nine-layer LEF must fail the check
#==========================================================
kit_lef="$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef"

if result=$(tclsh scripts/setup_tech.tcl -check "$kit_lef" 2>&1); then
    echo "$result"
    echo "the check passed the nine-layer LEF"
    exit 1
fi
echo "$result"
echo "$result" | grep -q "FAIL .*top routing layer is Pad, not M7"
