#!/bin/sh
#==========================================================
# scan_cut_si.sh : an open scan input must fail the flush
#==========================================================
# expect: is open at pin SI
set -e
mkdir -p build/checks/cases
netlist=${SCAN_NETLIST:-build/flow/6_final.v}
"$PYTHON_EXE" tests/cases/scan_break.py cut "$netlist" build/checks/cases/scan_cut_si.v
exec "$PYTHON_EXE" scripts/check_scan.py --netlist build/checks/cases/scan_cut_si.v \
    --report "${SCAN_REPORT:-build/flow/scan_chains.txt}" --out build/checks/cases/scan_cut_si
