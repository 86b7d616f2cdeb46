#!/bin/sh
#==========================================================
# xprop_reset_open.sh : unreset control state must fail the check
#==========================================================
# expect: unknown control output samples
RTL_FILES="$(ls rtl/*.v | grep -v hte_reset_sync.v) tests/cases/xprop_reset_open.v" \
    exec sh scripts/check_xprop.sh
