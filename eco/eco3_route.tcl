#==========================================================
# eco3_route.tcl : checks and extraction of the 1.3 route
#==========================================================
# openroad -exit eco/eco3_route.tcl, from the project root, with ECO3_OUT
# naming the output of eco/eco3_route.py without its extension

set eco_step route
source eco/eco1_common.tcl
eco_read $::env(ECO3_OUT).odb ""
set summary [open $::env(ECO3_OUT)_summary.rpt a]

# The kit's LEFs carry no antenna rules, so the count stays at zero until a
# rule is added. The check runs all the same, as in releases 1.1 and 1.2.
set started [clock milliseconds]
set violations [check_antennas -report_file $::env(ECO3_OUT)_antennas.rpt]
set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
puts $summary [format "antenna %d violations (check_antennas, %.1f s)" $violations $seconds]
if {$violations > 0} { error "eco3: antenna violations after the route" }
check_placement -verbose
puts $summary "rule    [llength [rule_nets]] clock nets with the double-spacing rule"

# The database is not written again, since extraction drops the router's
# patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef $::env(ECO3_OUT).spef
read_spef -corner ss $::env(ECO3_OUT).spef
read_spef -corner ff $::env(ECO3_OUT).spef
puts $summary [timing_line routed]
set_case_analysis 0 [get_ports scan_en]
puts $summary [timing_line func]
close $summary
