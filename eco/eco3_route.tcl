#==========================================================
# eco3_route.tcl : antenna check of the 1.3 route
#==========================================================
# openroad -exit eco/eco3_route.tcl, from the project root, with ECO3_OUT
# naming the output of eco/eco3_route.py without its extension

source flow/settings.tcl
set_thread_count $thread_count
read_db $::env(ECO3_OUT).odb

# The kit's LEFs carry no antenna rules, so the count stays at zero until a
# rule is added. The check runs all the same, as in releases 1.1 and 1.2.
set started [clock milliseconds]
set violations [check_antennas -report_file $::env(ECO3_OUT)_antennas.rpt]
set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
set summary [open $::env(ECO3_OUT)_summary.rpt a]
puts $summary [format "antenna %d violations (check_antennas, %.1f s)" $violations $seconds]
close $summary
puts [format "antenna %d violations (check_antennas, %.1f s)" $violations $seconds]
if {$violations > 0} { error "eco3: antenna violations after the route" }
