#==========================================================
# eco2_check.tcl : timing of release 1.2 in one mode
#==========================================================
# openroad -exit eco/eco2_check.tcl, from the project root, with MODE set
# to func or shift

source flow/settings.tcl
set_thread_count $thread_count
suppress_message STA 1212

set eco_dir $::env(ECO1_DIR)
set mode    $::env(MODE)

define_corners ss tt ff
foreach corner {ss tt ff} {
    set flavor [string toupper $corner]
    foreach lib $slow_libs {
        read_liberty -corner $corner [string map [list _SS_ _${flavor}_] $lib]
    }
    foreach lib $macro_libs {
        read_liberty -corner $corner $lib
    }
}
read_db [file join $eco_dir 6_final.odb]
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
foreach corner {ss tt ff} {
    read_spef -corner $corner [file join $eco_dir 6_final.spef]
}

# Every limit of release 1.0 holds, and hold at FF keeps the 10 ps of
# the chip top's flat timing in func.
set failed {}
set report [open [file join $eco_dir check_$mode.rpt] w]
foreach corner {ss tt ff} {
    set setup [worst_slack -corner $corner -max]
    set hold  [worst_slack -corner $corner -min]
    set line [format "eco2_check %-5s %s  setup %7.1f  hold %7.1f" $mode $corner $setup $hold]
    puts $report $line
    puts $line
    if {$setup < 0} { lappend failed "$corner setup $setup" }
    if {$hold < 0}  { lappend failed "$corner hold $hold" }
    if {$mode eq "func" && $corner eq "ff" && $hold < 10.0} { lappend failed "ff hold $hold below 10 ps" }
}
# Neither Liberty nor the SDC limits fanout, and OpenSTA's fanout count
# crashes without a limit, so only slew and load are counted.
set slew [sta::max_slew_violation_count]
set cap  [sta::max_capacitance_violation_count]
puts $report "eco2_check $mode  slew $slew  cap $cap"
puts "eco2_check $mode  slew $slew  cap $cap"
if {$slew + $cap > 0} { lappend failed "slew $slew cap $cap" }
close $report
if {[llength $failed] > 0} {
    puts "check_eco2_timing FAIL: $mode [join $failed {, }]"
    exit 1
}
puts "check_eco2_timing PASS: $mode"
