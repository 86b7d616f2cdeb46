#==========================================================
# eco1_common.tcl : shared steps of the 1.1 ECO stage
#==========================================================

source flow/settings.tcl
set_thread_count $thread_count
suppress_message STA 1212

set eco_dir $::env(ECO1_DIR)

#----------------------------------------------------------
# design and parasitics
#----------------------------------------------------------

proc eco_read {odb spef} {
    global slow_libs macro_libs dont_use_cells min_routing_layer max_routing_layer min_clock_layer
    define_corners ss ff
    foreach lib [concat $slow_libs $macro_libs] {
        read_liberty -corner ss $lib
    }
    foreach lib [concat [string map {_SS_ _FF_} $slow_libs] $macro_libs] {
        read_liberty -corner ff $lib
    }
    read_db $odb

    set ::clock_tree_built 1
    read_sdc constraints/func.sdc

    # scan_en is left free so that shift paths are repaired with the
    # functional ones. It changes only between shift and capture at the
    # 10 ns tester period, so its paths get ten clk_core cycles.
    unset_case_analysis [get_ports scan_en]
    set_multicycle_path -setup 10 -from [get_ports scan_en]
    set_multicycle_path -hold -end 9 -from [get_ports scan_en]
    set_propagated_clock [all_clocks]

    set_parasitics
    set_dont_use $dont_use_cells
    set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} \
                       -clock  ${min_clock_layer}-${max_routing_layer}
    if {$spef ne ""} {
        eco_read_spef $spef
    } else {
        estimate_parasitics -placement
    }
}

# Nets that the SPEF does not hold keep the placement estimate. The SPEF
# still names the removed gates and nets, which the timer skips.
suppress_message STA 1648
suppress_message STA 1650

proc eco_read_spef {spef} {
    estimate_parasitics -placement
    read_spef -corner ss $spef
    read_spef -corner ff $spef
}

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

#----------------------------------------------------------
# cells before and after an edit
#----------------------------------------------------------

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

# Decaps and fillers make room for the new cells and come back after
# legalization where their sites are still free.
proc take_spacers {} {
    set spacers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            lappend spacers [list [$inst getName] [[$inst getMaster] getName] \
                {*}[$inst getLocation] [$inst getOrient]]
        }
    }
    remove_fillers
    return $spacers
}

# Only new and resized cells move in legalization.
proc legalize_changed {before} {
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]
            && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Nets on a new, resized, moved or removed cell lose their wires. A cell
# that only has a pin moved to another net touches just those two nets, so
# a flop behind a new delay cell keeps the wires of its clock and scan
# enable.
proc clear_touched {before} {
    set block [ord::get_db_block]
    set after [instance_states]
    set touched {}
    dict for {name state} $before {
        if {![dict exists $after $name]} {
            foreach net_name [lindex $state 3] { dict set touched $net_name 1 }
        }
    }
    dict for {name state} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
        if {[dict exists $before $name] && [lrange [dict get $before $name] 0 2] eq [lrange $state 0 2]} {
            set old_nets [lindex [dict get $before $name] 3]
            foreach net_name [lindex $state 3] {
                if {[lsearch -exact $old_nets $net_name] < 0} { dict set touched $net_name 1 }
            }
            foreach net_name $old_nets {
                if {[lsearch -exact [lindex $state 3] $net_name] < 0} { dict set touched $net_name 1 }
            }
            continue
        }
        foreach net_name [lindex $state 3] { dict set touched $net_name 1 }
    }
    set cleared 0
    dict for {name flag} $touched {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    return $cleared
}

# A spacer goes back where it stood if its sites are free. The rest of its
# span gets plain fillers, which carry only the rails, and so do the free
# sites of each hole, a removed cell given in the spacers' form, since an
# n-well gap leaves the well beyond it without a tap. Decaps in a new
# place beside an unchanged flop left one of its pins without access
# (DRT-1231) in release 1.0's ECO.
proc restore_spacers {spacers {holes {}}} {
    set block [ord::get_db_block]
    set db [ord::get_db]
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
    set filler_wide   [$db findMaster FILLER_ASAP7_75t_L]
    set filler_narrow [$db findMaster FILLERxp5_ASAP7_75t_L]
    set restored 0
    set filled   0
    foreach spacer [concat $spacers $holes] {
        lassign $spacer name master_name x y orient
        set master [$db findMaster $master_name]
        set x_end  [expr {$x + [$master getWidth]}]
        set spans  {}
        if {[dict exists $occupied $y]} {
            foreach span [dict get $occupied $y] {
                if {[lindex $span 0] < $x_end && [lindex $span 1] > $x} { lappend spans $span }
            }
        }
        if {[llength $spans] == 0 && [lsearch -exact $holes $spacer] < 0} {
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
                set fill_name "FILLER_ECO1_$::eco_step\_$filled"
                set inst [odb::dbInst_create $block $filler $fill_name]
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

    global_connect
    return [list $restored $filled]
}

proc rule_nets {} {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} { lappend names [$net getName] }
    }
    return $names
}

#----------------------------------------------------------
# hold on extracted parasitics
#----------------------------------------------------------

# repair_timing estimates every net from placement, clock nets included,
# and on release 1.0's database that put its hold figures at FF up to 8 ps
# above the extracted ones. Here each endpoint below the margin at FF on
# the parasitics read from SPEF gets a delay cell just ahead of its pin,
# grown until the pin meets the margin, while its setup slack keeps a
# reserve. Endpoints below the trigger are mended. It returns the number of
# cells added and writes the endpoints that the reserve stops to the
# summary.
proc hold_fix {target trigger summary} {
    set setup_reserve 60
    set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
    set block [ord::get_db_block]
    set db    [ord::get_db]
    unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
    set added 0
    set held  {}
    for {set pass 1} {$pass <= 3} {incr pass} {
        set names {}
        foreach end [find_timing_paths -path_delay min -scenes ff -group_path_count 100000 \
                         -endpoint_path_count 1 -slack_max $trigger] {
            lappend names [get_full_name [$end pin]]
        }
        if {[llength $names] == 0} break
        foreach name $names {
            set pin [get_pins $name]
            if {[get_property $pin slack_min] >= $trigger} continue
            if {[get_property $pin slack_max] < $setup_reserve} {
                dict set held $name [get_property $pin slack_min]
                continue
            }
            set slash     [string last / $name]
            set inst_name [string range $name 0 [expr {$slash - 1}]]
            set load      [$block findInst $inst_name]
            if {$load eq "NULL"} { set load [$block findInst [string map {[ \\[ ] \\]} $inst_name]] }
            if {$load eq "NULL"} { error "eco1: no instance $inst_name in the database" }
            set iterm [$load findITerm [string range $name [expr {$slash + 1}] end]]
            set box [[$iterm getInst] getBBox]

            # The cell is made in the database, since the resizer's own
            # insert_buffer stops on nets whose parasitics come from SPEF.
            set cell_name eco1_hold_$::eco_step\_$added
            set inst [odb::dbInst_create $block [$db findMaster [lindex $delay_cells 0]] $cell_name]
            set old_net [$iterm getNet]
            set new_net [odb::dbNet_create $block eco1_hold_net_$::eco_step\_$added]
            $iterm disconnect
            $iterm connect $new_net
            [$inst findITerm A] connect $old_net
            [$inst findITerm Y] connect $new_net
            $inst setLocation [$box xMin] [$box yMin]
            $inst setPlacementStatus PLACED
            incr added
            foreach cell [lrange $delay_cells 1 end] {
                if {[get_property $pin slack_min] >= $target} break
                if {[get_property $pin slack_max] < $setup_reserve} break
                $inst swapMaster [$db findMaster $cell]
            }
        }
    }
    foreach {name slack} $held {
        puts $summary [format "hold    %s left at %.1f ps, setup slack below the %d ps reserve" \
            $name $slack $setup_reserve]
    }
    return $added
}
