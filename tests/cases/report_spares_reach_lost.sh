#!/bin/sh
#==========================================================
# report_spares_reach_lost.sh : used spares past the bound must fail
#==========================================================
# expect: check_spares FAIL: (registers|gates): nearest free nand2 up to [0-9.]+ um .*reach lost around g(16|17|21|22) 
set -e
case_dir=build/checks/cases/report_spares_reach_lost
layout=${SPARES_DEF:-build/eco2/flow/6_final.def}
mkdir -p $case_dir

# A fix takes every NAND2 of the four parser groups around (50, 105) um,
# so the logic between them is left with the NAND2 of groups 17 um away.
moves=""
for group in g16 g17 g21 g22; do
    for index in 0 1 2 3 4 5 6; do
        moves="$moves --move spare_${group}_nand2_$index A _00000_"
    done
done
"${PYTHON_EXE:-python3}" tests/cases/connect_spares.py "$layout" $case_dir/6_final.def $moves

exec "${PYTHON_EXE:-python3}" scripts/report_spares.py --def $case_dir/6_final.def --out $case_dir --used-expect 28
