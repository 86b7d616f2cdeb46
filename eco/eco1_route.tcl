#==========================================================
# eco1_route.tcl : route the cleared nets and extract
#==========================================================
# openroad -exit eco/eco1_route.tcl, with ECO1_IN and ECO1_OUT naming the
# databases, from the project root

set eco_step route
source eco/eco1_common.tcl

set in_odb  [file join $eco_dir $::env(ECO1_IN).odb]
set out_odb [file join $eco_dir $::env(ECO1_OUT).odb]
set resume  [expr {[info exists ::env(ECO1_RESUME)] && $::env(ECO1_RESUME)}]
if {$resume} { set in_odb [file join $eco_dir $::env(ECO1_OUT)_stopped.odb] }
eco_read $in_odb ""
set block [ord::get_db_block]
set summary [open [file join $eco_dir eco1_summary.rpt] a]

set rule_nets [rule_nets]
set cleared 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr cleared
    }
}
puts $summary "route   $::env(ECO1_OUT): $cleared nets to route, [llength $rule_nets] clock nets keep their rule"

# A hold round that added nothing leaves nothing to route.
if {$cleared > 0} {
    # The router can stop on a pin without an access point (DRT-1231) of a
    # cell whose nets were all routed. A second route in the same session
    # then ends in markers that it never works on, so this session clears that
    # pin's net and exits with 3, and make routes again in a new session.
    set drc_report [file join $eco_dir $::env(ECO1_OUT)_drc.rpt]
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -drc_report_iter_step 10 -verbose 1} message]
    set output [utl::teeStringEnd]
    if {$failed} {
        if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin_name]} {
            error "eco1: detailed route stopped: $message"
        }
        set pin_net [[$block findITerm $pin_name] getNet]
        puts $summary "route   stopped at $pin_name (DRT-1231), net [$pin_net getName] cleared for the next session"
        close $summary
        if {[$pin_net getWire] ne "NULL"} { odb::dbWire_destroy [$pin_net getWire] }
        write_db [file join $eco_dir $::env(ECO1_OUT)_stopped.odb]
        exit 3
    }
    set channel [open $drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    puts $summary "route   $::env(ECO1_OUT): $violations routing violations"
    if {$violations > 0} { error "eco1: $violations routing violations" }
}

# The rows are full, so a diode would have no site. The technology has no
# antenna rules, and a marker stops the stage.
if {[check_antennas]} { error "eco1: antenna violations after the incremental route" }
check_placement -verbose

set kept 0
set final_rule_nets [rule_nets]
foreach name $rule_nets {
    if {[lsearch -exact $final_rule_nets $name] >= 0} { incr kept }
}
puts $summary "rule    $kept of [llength $rule_nets] clock nets with the double-spacing rule keep it"
if {$kept != [llength $rule_nets]} { error "eco1: a clock net lost its routing rule" }

# Written ahead of extraction, which drops the router's patches.
write_db $out_odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $eco_dir $::env(ECO1_OUT).spef]
read_spef -corner ss [file join $eco_dir $::env(ECO1_OUT).spef]
read_spef -corner ff [file join $eco_dir $::env(ECO1_OUT).spef]
puts $summary [timing_line routed]
set_case_analysis 0 [get_ports scan_en]
puts $summary [timing_line func]
close $summary
