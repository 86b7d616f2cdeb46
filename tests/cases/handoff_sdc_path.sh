#!/bin/sh
#==========================================================
# handoff_sdc_path.sh : a sourced machine file must fail
#==========================================================
# expect: check_handoff FAIL: .*line [0-9]+ depends on the build machine: source /opt/signoff/sdc.tcl
set -e
handoff=${HANDOFF_DIR:-build/handoff}
mkdir -p "$handoff/cases"

{ cat "$handoff/lumajang_hte_func.sdc"; echo "source /opt/signoff/sdc.tcl"; } > "$handoff/cases/sdc_path.sdc"

exec "${PYTHON_EXE:-python3}" scripts/check_handoff.py --handoff "$handoff" \
    --sdc "$handoff/cases/sdc_path.sdc" --report "$handoff/cases/sdc_path.rpt"
