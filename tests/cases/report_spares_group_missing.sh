#!/bin/sh
#==========================================================
# report_spares_group_missing.sh : a lost spare group must fail
#==========================================================
# expect: check_spares FAIL: group g17 is missing
set -e
case_dir=build/checks/cases/report_spares_group_missing
layout=${SPARES_DEF:-build/eco2/flow/6_final.def}
mkdir -p $case_dir

# g17 loses its cells, its tie nets and its flop's clock pin, and the
# section counts follow, so the file stays a readable DEF
awk -v prefix=spare_g17_ '
    FNR == 1               { pass++ }
    /^COMPONENTS /         { section = "components" }
    /^NETS /               { section = "nets" }
    /^END (COMPONENTS|NETS)/ { section = ""; skip = 0 }
    section == "components" && $1 == "-" && index($2, prefix) == 1 { if (pass == 1) cells++; next }
    section == "nets" && $1 == "-" { skip = index($2, prefix) == 1; if (skip && pass == 1) nets++ }
    skip                   { next }
    pass == 1              { next }
    /^COMPONENTS /         { $2 = $2 - cells }
    /^NETS /               { $2 = $2 - nets }
    section == "nets" && !/^ *NEW / { gsub("[(] " prefix "[^ ]* [^ ]* [)] ?", "") }
    { print }
' "$layout" "$layout" > $case_dir/6_final.def
! grep -q "spare_g17_" $case_dir/6_final.def

exec "${PYTHON_EXE:-python3}" scripts/report_spares.py --def $case_dir/6_final.def --out $case_dir
