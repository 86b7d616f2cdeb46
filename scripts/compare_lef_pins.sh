#!/bin/sh
#==========================================================
# compare_lef_pins.sh : pins of two LEF abstracts are equal
#==========================================================
# sh scripts/compare_lef_pins.sh REFERENCE.lef CANDIDATE.lef

reference=$1
candidate=$2
for lef in "$reference" "$candidate"; do
    if [ ! -s "$lef" ]; then
        echo "compare_lef_pins ERROR: cannot run, $lef does not exist"
        exit 2
    fi
done
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# pin sections, from PIN to its END
sed -n '/^  PIN /,/^  END /p' "$reference" > "$work/reference"
sed -n '/^  PIN /,/^  END /p' "$candidate" > "$work/candidate"
count=$(grep -c '^  PIN ' "$work/reference")
if [ "$count" -eq 0 ]; then
    echo "compare_lef_pins ERROR: cannot run, no pin in $reference"
    exit 2
fi
if cmp -s "$work/reference" "$work/candidate"; then
    echo "compare_lef_pins PASS: $count pins of $candidate equal those of $reference"
    exit 0
fi
line=$(diff "$work/reference" "$work/candidate" | sed -n 's/^[0-9,]*[acd]\([0-9]*\).*/\1/p' | head -1)
pin=$(head -n "${line:-1}" "$work/candidate" | grep '^  PIN ' | tail -1 | awk '{print $2}')
echo "compare_lef_pins FAIL: pin ${pin:-list} of $candidate differs from $reference"
exit 1
