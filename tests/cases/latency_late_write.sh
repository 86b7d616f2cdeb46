#!/bin/sh
#==========================================================
# latency_late_write.sh : a 10-edge write must fail the check
#==========================================================
# expect: sectors over 9 edges, worst 10
RTL_FILES="$(ls rtl/*.v | grep -v hte_rf_64x64.v) tests/cases/latency_late_write.v" \
    exec sh scripts/check_latency.sh
