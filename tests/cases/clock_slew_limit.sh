#!/bin/sh
#==========================================================
# clock_slew_limit.sh : a 5 ps clock slew limit must fail
#==========================================================
CHECK_LIMIT=5 exec openroad -no_init -no_splash -exit scripts/check_clock_slew.tcl
