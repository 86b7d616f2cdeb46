#!/bin/sh
#==========================================================
# floorplan_pin_order.sh : swapped west pins must fail the check
#==========================================================
export CHECK_SETTINGS=tests/cases/floorplan_pin_order.tcl

if result=$(openroad -no_init -exit scripts/check_floorplan.tcl 2>&1); then
    echo "$result"
    echo "the check passed a west order that the layout does not have"
    exit 1
fi
echo "$result"
echo "$result" | grep -q "FAIL pins/west_order: position 544 holds in_valid, not in_ready"
