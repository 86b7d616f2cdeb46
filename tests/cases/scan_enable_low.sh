#!/bin/sh
#==========================================================
# scan_enable_low.sh : a flop out of shift must fail the flush
#==========================================================
# expect: 1 of 16 chains do not flush
set -e
mkdir -p build/checks/cases
netlist=${SCAN_NETLIST:-build/flow/6_final.v}
"$PYTHON_EXE" tests/cases/scan_break.py hold "$netlist" build/checks/cases/scan_enable_low.v
exec "$PYTHON_EXE" scripts/check_scan.py --netlist build/checks/cases/scan_enable_low.v \
    --report "${SCAN_REPORT:-build/flow/scan_chains.txt}" --out build/checks/cases/scan_enable_low
