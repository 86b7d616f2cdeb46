#==========================================================
# eco.tcl : routed repair, incremental route, final views
#==========================================================
# openroad -exit flow/eco.tcl, from the project root
#
# ECO_SPEF names parasitics of 6_1_finish.odb to repair against, for example
# sign-off's; the default is the finishing stage's own extraction. With
# ECO_RESUME=1 the stage routes 6_2_eco.odb, the repaired database that an
# earlier session left when the router stopped on a pin.

source flow/settings.tcl
set_thread_count $thread_count
suppress_message STA 1212

define_corners ss ff
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty -corner ss $lib
}
foreach lib [concat [string map {_SS_ _FF_} $slow_libs] $macro_libs] {
    read_liberty -corner ff $lib
}
set resume [expr {[info exists ::env(ECO_RESUME)] && $::env(ECO_RESUME)}]
if {$resume} {
    read_db [file join $out_dir 6_2_eco.odb]
} else {
    read_db [file join $out_dir 6_1_finish.odb]
}

set ::clock_tree_built 1
read_sdc constraints/func.sdc

# scan_en is left free so that shift paths are repaired with the
# functional ones. It changes only between shift and capture at the 10 ns
# tester period, so its paths get ten clk_core cycles instead of one.
unset_case_analysis [get_ports scan_en]
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold -end 9 -from [get_ports scan_en]
set_propagated_clock [all_clocks]

set_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} \
                   -clock  ${min_clock_layer}-${max_routing_layer}

set spef [file join $out_dir 6_1_finish.spef]
if {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""} {
    set spef $::env(ECO_SPEF)
}
read_spef -corner ss $spef
read_spef -corner ff $spef

set block [ord::get_db_block]

#----------------------------------------------------------
# what is left
#----------------------------------------------------------

proc timing_line {label} {
    set line [format "%-7s" $label]
    foreach corner {ss ff} {
        append line [format "  %s setup %7.1f hold %7.1f" $corner \
            [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
    }
    append line [format "  slew %d  cap %d" [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count]]
    return $line
}

set route_drc [file join $out_dir 5_3_route_drc.rpt]
set route_violations 0
if {[file exists $route_drc]} {
    set channel [open $route_drc]
    set route_violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}

set summary [open [file join $out_dir 6_eco_summary.rpt] [expr {$resume ? "a" : "w"}]]
if {!$resume} {
    puts $summary [timing_line before]
    puts $summary "before  routing violations $route_violations"
}

# Hold keeps a margin for the chip top, where flat timing reads hold
# inside a block a few picoseconds worse than the block alone.
set setup_margin 0
set hold_margin  12

set timing_misses [expr {!$resume && ([worst_slack -max] < 0 || [worst_slack -min] < $hold_margin
                                       || [sta::max_slew_violation_count] > 0
                                       || [sta::max_capacitance_violation_count] > 0)}]

#----------------------------------------------------------
# repair
#----------------------------------------------------------

# Fingerprint of each instance, so that new, resized, moved and removed
# cells can be told from the rest after repair.
proc instance_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { lappend nets [$net getName] }
        }
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] $nets]
    }
    return $states
}

if {$timing_misses} {
    # Decap and filler cells are taken out to make room, and put back after
    # legalization, ahead of the router.
    set spacers {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            lappend spacers [list [$inst getName] [[$inst getMaster] getName] \
                {*}[$inst getLocation] [$inst getOrient]]
        }
    }
    remove_fillers
    set before [instance_states]

    # The placement estimate comes ahead of the SPEF, so that every net the
    # repair changes is estimated again. Nets read only from SPEF kept the
    # parasitics of their old route after a buffer split them: in R10 a flop
    # output that reached one hold buffer still carried its 11.7 fF route to
    # a register file, and a path counted at +12 ps of hold read +2.3 ps.
    estimate_parasitics -placement
    read_spef -corner ss $spef
    read_spef -corner ff $spef

    # Slew and load are repaired with a margin, since the reroute below
    # lengthens some wires. In run R08 an INVx1 left at 321 ps on a
    # 100 um net against the 320 ps limit after it.
    global_route -start_incremental
    repair_design -slew_margin 20 -cap_margin 20
    repair_timing -setup -setup_margin $setup_margin
    unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
    repair_timing -hold -hold_margin $hold_margin

    # Only new and resized cells may move in legalization.
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]
            || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
            dict set changed $name 1
        }
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Nets on a new, resized, moved or removed cell lose their wires and are
    # routed again. Every other wire stays as it is.
    set after [instance_states]
    set touched {}
    dict for {name state} $before {
        if {![dict exists $after $name]} {
            foreach net_name [lindex $state 3] { dict set touched $net_name 1 }
        }
    }
    dict for {name state} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
        foreach net_name [lindex $state 3] { dict set touched $net_name 1 }
    }
    set rerouted 0
    dict for {name flag} $touched {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
    global_route -end_incremental

    # Each spacer goes back where it stood if its sites are still free.
    # The rest of its span is closed with plain fillers, which have no metal
    # but the rails. Refilling the rows with decaps instead put new M1
    # shapes beside unchanged flops, and the router then found no access to
    # one of their pins (DRT-1231). The placer's own fill pass can't be used
    # here, since its grid does not hold cells created after legalization.
    set occupied {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    foreach row [$block getRows] {
        set row_y [[$row getBBox] yMin]
        foreach inst $macros {
            set box [$inst getBBox]
            if {[$box yMin] < $row_y && [$box yMax] > $row_y} {
                dict lappend occupied $row_y [list [$box xMin] [$box xMax]]
            }
        }
    }
    set db [ord::get_db]
    set filler_wide   [$db findMaster FILLER_ASAP7_75t_L]
    set filler_narrow [$db findMaster FILLERxp5_ASAP7_75t_L]
    set restored 0
    set filled   0
    foreach spacer $spacers {
        lassign $spacer name master_name x y orient
        set master [$db findMaster $master_name]
        set x_end  [expr {$x + [$master getWidth]}]
        set spans  {}
        if {[dict exists $occupied $y]} {
            foreach span [dict get $occupied $y] {
                if {[lindex $span 0] < $x_end && [lindex $span 1] > $x} { lappend spans $span }
            }
        }
        if {[llength $spans] == 0} {
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            dict lappend occupied $y [list $x $x_end]
            incr restored
            continue
        }
        set cursor $x
        foreach span [concat [lsort -integer -index 0 $spans] [list [list $x_end $x_end]]] {
            while {$cursor < [lindex $span 0] && $cursor < $x_end} {
                set filler $filler_narrow
                if {$cursor + [$filler_wide getWidth] <= min([lindex $span 0], $x_end)} {
                    set filler $filler_wide
                }
                set inst [odb::dbInst_create $block $filler "FILLER_ECO_$filled"]
                $inst setOrient $orient
                $inst setLocation $cursor $y
                $inst setPlacementStatus PLACED
                dict lappend occupied $y [list $cursor [expr {$cursor + [$filler getWidth]}]]
                set cursor [expr {$cursor + [$filler getWidth]}]
                incr filled
            }
            set cursor [expr {max($cursor, [lindex $span 1])}]
        }
    }

    # Supply pins of the new cells and spacers must be on their nets before
    # routing, or the router sees their rails as foreign metal.
    global_connect
    puts $summary [format "repair  cells changed %d  nets cleared %d  spacers restored %d of %d  fillers %d" \
        [dict size $changed] $rerouted $restored [llength $spacers] $filled]
    estimate_parasitics -placement
    read_spef -corner ss $spef
    read_spef -corner ff $spef
    puts $summary [timing_line expect]
}

#----------------------------------------------------------
# detailed route
#----------------------------------------------------------

proc rule_nets {} {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} { lappend names [$net getName] }
    }
    return $names
}
set rule_nets [rule_nets]

if {$timing_misses || $route_violations > 0 || $resume} {
    # Only the cleared nets are routed. The clock nets keep their wires and
    # their double-spacing rule, which the router checks new wires against.
    set cleared 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr cleared
        }
    }
    puts $summary "route   $cleared nets to route, [llength $rule_nets] clock nets keep their rule"
    if {!$resume} {
        write_db [file join $out_dir 6_2_eco.odb]
    }

    # On a routed block the router can stop on a pin without an access point
    # (DRT-1231) of a cell whose nets were all routed, once a rip-up reaches
    # that pin's net. A second route in the same session then ends with
    # hundreds of markers it never works on, so the session clears that
    # net, keeps the database and exits with 3, and make starts the route
    # again in a new session.
    set drc_report [file join $out_dir 6_eco_drc.rpt]
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -drc_report_iter_step 10 -verbose 1} message]
    set output [utl::teeStringEnd]
    if {$failed} {
        if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin_name]} {
            error "eco: detailed route stopped: $message"
        }
        set pin_net [[$block findITerm $pin_name] getNet]
        puts $summary "route   stopped at $pin_name (DRT-1231), net [$pin_net getName] cleared for the next session"
        close $summary
        if {[$pin_net getWire] ne "NULL"} {
            odb::dbWire_destroy [$pin_net getWire]
        }
        write_db [file join $out_dir 6_2_eco.odb]
        exit 3
    }
    set channel [open $drc_report]
    puts $summary "after   routing violations [regexp -all -line {^\s*violation type:} [read $channel]]"
    close $channel

    # The rows are full, so a diode would have no site. The technology has
    # no antenna rules, and a marker here stops the stage.
    if {[check_antennas]} {
        error "eco: antenna violations after the incremental route"
    }
    check_placement -verbose
}

set final_rule_nets [rule_nets]
set kept 0
foreach name $rule_nets {
    if {[lsearch -exact $final_rule_nets $name] >= 0} { incr kept }
}
set clock_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} { incr clock_nets }
}
puts $summary "rule    $kept of [llength $rule_nets] clock nets with the double-spacing rule keep it ($clock_nets clock nets)"
if {$kept != [llength $rule_nets]} {
    error "eco: a clock net lost its routing rule"
}

#----------------------------------------------------------
# final views
#----------------------------------------------------------

# Taps, decaps and fillers have no function and stay out of the netlist.
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical_cells [$master getName]
        }
    }
}

# Written ahead of extraction, which drops the router's patches.
write_db [file join $out_dir 6_final.odb]
write_def [file join $out_dir 6_final.def]
write_verilog -remove_cells $physical_cells [file join $out_dir 6_final.v]

set rcx_rules  [file join $platform_dir rcx_patterns.rules]
set final_spef [file join $out_dir 6_final.spef]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $final_spef
read_spef -corner ss $final_spef
read_spef -corner ff $final_spef

set_case_analysis 0 [get_ports scan_en]
puts $summary [timing_line after]
close $summary

report_checks -path_delay max -group_path_count 3 -scenes ss > [file join $out_dir 6_final_timing.rpt]
report_checks -path_delay min -group_path_count 3 -scenes ff >> [file join $out_dir 6_final_timing.rpt]
report_design_area
