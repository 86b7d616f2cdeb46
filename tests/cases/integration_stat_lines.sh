#!/bin/sh
#==========================================================
# integration_stat_lines.sh : a lost cell line must stop the report
#==========================================================
# expect: cannot report, .*synth_stat.rpt gives [0-9]+ cells, its cell lines [0-9]+
set -e
case_dir=build/checks/cases/integration_stat_lines
flow_dir=$(cd "${OUT_DIR:-build/flow}" && pwd)
mkdir -p $case_dir
ln -sf "$flow_dir/6_final.odb" "$flow_dir/6_final.spef" $case_dir/
grep -v " XNOR2x2_ASAP7_75t_L$" "$flow_dir/synth_stat.rpt" > $case_dir/synth_stat.rpt
OUT_DIR=$case_dir REPORT_FILE=$case_dir/integration.rpt \
    exec openroad -no_init -no_splash -exit scripts/report_integration.tcl
