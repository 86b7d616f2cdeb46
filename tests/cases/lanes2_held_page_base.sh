#!/bin/sh
#==========================================================
# lanes2_held_page_base.sh : a page base held from the first lane pass
# that is never loaded must fail the bench at LANES = 2
#==========================================================
# The line below becomes an empty statement in a copy of
# rtl/hte_slot_xbar.v, so a header looked up in the first of two lane
# passes leaves with a page base of zero (slot bits 127:76, the first 13
# hex digits) in place of its table's.
# expect: ^FAIL workload .* slot [0-3]: data 0{13}[0-9a-f]{19}, expected [0-9a-f]{32}$
dir=build/cases/lanes2_held_page_base
mkdir -p $dir
awk '$0 == "            held_page_base[52*k +: 52]  <= lane_page_base[52*lane +: 52];" { print "            ;"; n++; next }
     { print }
     END { exit n != 1 }' rtl/hte_slot_xbar.v > $dir/hte_slot_xbar.v ||
    { echo "lanes2_held_page_base ERROR: cannot run, the line to change is not in rtl/hte_slot_xbar.v once"; exit 2; }
exec make --no-print-directory sim-lanes2 LANES2_BUILD=$dir/bench \
    LANES2_RTL="$(ls rtl/*.v | grep -v '/hte_slot_xbar.v$') $dir/hte_slot_xbar.v"
