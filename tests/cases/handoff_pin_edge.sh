#!/bin/sh
#==========================================================
# handoff_pin_edge.sh : a west pin moved north must fail
#==========================================================
# expect: check_handoff FAIL: in_valid is on the north edge
set -e
handoff=${HANDOFF_DIR:-build/handoff}
mkdir -p "$handoff/cases"

# in_valid keeps its layer and width but sits on the north edge
awk '
    /^  PIN in_valid$/ { pin = 1 }
    pin && /^ *RECT /  { $0 = "        RECT  30.0 209.59 30.024 209.79 ;"; pin = 0 }
    { print }
' "$handoff/lumajang_hte.lef" > "$handoff/cases/pin_edge.lef"

exec "${PYTHON_EXE:-python3}" scripts/check_handoff.py --handoff "$handoff" \
    --lef "$handoff/cases/pin_edge.lef" --report "$handoff/cases/pin_edge.rpt"
