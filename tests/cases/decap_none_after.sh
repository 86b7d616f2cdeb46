#!/bin/sh
#==========================================================
# decap_none_after.sh : a layout without decap must fail
#==========================================================
# expect: check_decap FAIL: .* holds no cell matching DECAP
set -e
case_dir=build/checks/cases/decap_none_after
before=${DECAP_BEFORE:-build/eco1/flow/6_final.def}
mkdir -p $case_dir

# every decap of the layout becomes a filler
sed '/^COMPONENTS /,/^END COMPONENTS/ s/DECAPx[0-9]*_ASAP7_75t_L/FILLER_ASAP7_75t_L/' $before > $case_dir/no_decap.def
exec ${PYTHON_EXE:-python3} scripts/report_decap.py --before $before --after $case_dir/no_decap.def --lef "$DECAP_LEF"
