#!/bin/sh
#==========================================================
# handoff_lef_pins.sh : a moved pin must differ between LEFs
#==========================================================
# expect: compare_lef_pins FAIL: pin in_valid
set -e
handoff=${HANDOFF_DIR:-build/handoff}
mkdir -p "$handoff/cases"

# in_valid keeps its layer and width but moves one track
awk '
    /^  PIN in_valid$/ { pin = 1 }
    pin && /^ *RECT /  { $1 = "        RECT"; $3 = $3 + 0.144; $5 = $5 + 0.144; pin = 0 }
    { print }
' "$handoff/lumajang_hte.lef" > "$handoff/cases/lef_pins.lef"

exec sh scripts/compare_lef_pins.sh "$handoff/lumajang_hte.lef" "$handoff/cases/lef_pins.lef"
