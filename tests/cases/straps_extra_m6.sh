#!/bin/sh
#==========================================================
# straps_extra_m6.sh : too many M6 straps must fail the check
#==========================================================
# expect: M6 straps take
set -e
mkdir -p build/checks/cases
CASE_DESIGN=build/checks/cases/straps_extra_m6.odb openroad -no_init -exit tests/cases/straps_extra_m6.tcl
CHECK_DESIGN=build/checks/cases/straps_extra_m6.odb exec openroad -no_init -exit scripts/check_straps.tcl
