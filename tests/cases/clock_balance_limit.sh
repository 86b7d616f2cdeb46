#!/bin/sh
#==========================================================
# clock_balance_limit.sh : a zero balance limit must fail
#==========================================================
# expect: check_clock_balance: clk_core mean .*limit 0.0 ps
CHECK_LIMIT=0 exec openroad -no_init -no_splash -exit scripts/check_clock_balance.tcl
