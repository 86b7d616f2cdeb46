#!/bin/sh
#==========================================================
# vt_slvt_swap.sh : SLVT above 25% must fail the Vt check
#==========================================================
# expect: SLVT 3[0-9.]+% of
set -e
mkdir -p build/checks/cases
CASE_DESIGN=build/checks/cases/vt_slvt_swap.odb openroad -no_init -exit tests/cases/vt_slvt_swap.tcl
CHECK_DESIGN=build/checks/cases/vt_slvt_swap.odb exec openroad -no_init -exit scripts/check_vt_mix.tcl
