#!/bin/sh
#==========================================================
# report_spares_used_count.sh : an unplanned spare use must fail
#==========================================================
# expect: check_spares FAIL: 3 spare and tie cells are used, 2 expected
set -e
case_dir=build/checks/cases/report_spares_used_count
layout=${SPARES_DEF:-build/eco2/flow/6_final.def}
mkdir -p $case_dir

# One spare used through an input, one through its output alone and the
# flop through its D pin. The fix expects only two of them.
"${PYTHON_EXE:-python3}" tests/cases/connect_spares.py "$layout" $case_dir/6_final.def \
    --move spare_g17_nand2_0 A _00000_ \
    --move spare_g17_inv_0 Y case_net_1 --move spare_g17_nand2_0 B case_net_1 \
    --move spare_g17_nand2_0 Y case_net_2 --move spare_g17_sdfh_0 D case_net_2

exec "${PYTHON_EXE:-python3}" scripts/report_spares.py --def $case_dir/6_final.def --out $case_dir --used-expect 2
