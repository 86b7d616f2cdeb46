#!/bin/sh
#==========================================================
# clock_slew_limit.sh : a 5 ps clock slew limit must fail
#==========================================================
# expect: check_clock_slew: func +ss +pins +[0-9]+ .*limit 5.0 ps +over [1-9]
CHECK_LIMIT=5 exec openroad -no_init -no_splash -exit scripts/check_clock_slew.tcl
