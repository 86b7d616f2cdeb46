#!/bin/sh
#==========================================================
# integration_spef_missing.sh : no parasitics must stop the report
#==========================================================
# expect: cannot report, .*/6_final.spef is missing
set -e
case_dir=build/checks/cases/integration_spef_missing
flow_dir=$(cd "${OUT_DIR:-build/flow}" && pwd)
mkdir -p $case_dir
rm -f $case_dir/6_final.spef
ln -sf "$flow_dir/6_final.odb" "$flow_dir/synth_stat.rpt" $case_dir/
OUT_DIR=$case_dir REPORT_CORNER=ss REPORT_FILE=$case_dir/integration.rpt \
    exec openroad -no_init -no_splash -exit scripts/report_integration.tcl
