#==========================================================
# eco1_edit.tcl : functional patch of release 1.0's layout
#==========================================================
# openroad -exit eco/eco1_edit.tcl, from the project root

set eco_step edit
source eco/eco1_common.tcl

eco_read $::env(ECO1_START_ODB) $::env(ECO1_START_SPEF)
set block [ord::get_db_block]
set db    [ord::get_db]
set summary [open [file join $eco_dir eco1_summary.rpt] w]
puts $summary [timing_line start]

set spacers [take_spacers]
set before  [instance_states]
global_route -start_incremental

#----------------------------------------------------------
# edits from the reference netlist
#----------------------------------------------------------

set new_cells   {}
set new_flops   {}
set loose_nets  {}

# Names with brackets are held escaped in the database.
proc find_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {[ \\[ ] \\]} $name]] }
    return $net
}

proc find_inst {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
    return $inst
}

proc edit_net {spec} {
    global block
    set kind [lindex [split $spec :] 0]
    set name [string range $spec [string length $kind:] end]
    set net [find_net $name]
    if {$kind eq "old"} {
        if {$net eq "NULL"} { error "eco1: net $name is not in the layout" }
        return $net
    }
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    return $net
}

proc eco_add_gate {name master_name pins} {
    global block db new_cells
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "eco1: no master $master_name" }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin spec} $pins {
        [$inst findITerm $pin] connect [edit_net $spec]
    }
    lappend new_cells $inst
}

# Every flop of the layout is a scan flop, so a new register becomes
# SDFHx1, which has the same QN output as the synthesized DFFHQN.
proc eco_add_register {name master_name qn_net} {
    global block db new_cells new_flops
    set inst [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_L] [string map {[ \\[ ] \\]} $name]]
    [$inst findITerm QN] connect [edit_net new:$qn_net]
    lappend new_cells $inst
    lappend new_flops $inst
}

proc eco_connect {name pin spec} {
    global block loose_nets
    set inst [find_inst $name]
    if {$inst eq "NULL"} { error "eco1: no instance $name" }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [edit_net $spec]
    if {$old ne "NULL"} { lappend loose_nets $old }
}

source $::env(ECO1_EDITS)

#----------------------------------------------------------
# logic that no longer drives anything
#----------------------------------------------------------

set removed {}
set holes   {}
while {[llength $loose_nets] > 0} {
    set net [lindex $loose_nets 0]
    set loose_nets [lrange $loose_nets 1 end]
    if {[$net getName] eq "" || [llength [$net getBTerms]] > 0} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
    }
    if {$loads > 0} continue
    if {$driver eq ""} {
        odb::dbNet_destroy $net
        continue
    }
    set inst   [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    lappend removed [$inst getName]
    lappend holes [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    foreach input $inputs {
        if {[lsearch -exact $loose_nets $input] < 0} { lappend loose_nets $input }
    }
}

#----------------------------------------------------------
# first places, beside the logic each cell joins
#----------------------------------------------------------

# Each new cell starts at the mean of the pins that it joins, new cells
# included, found by a few rounds of averaging. Nets of more than 16 pins
# are left out, since they pull everything to the middle of the block.
proc pin_point {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set position {}
foreach inst $new_cells {
    dict set position [$inst getName] {}
}
for {set round 0} {$round < 30} {incr round} {
    foreach inst $new_cells {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
            if {[llength [$net getITerms]] > 16} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} continue
                set name [$other_inst getName]
                if {[dict exists $position $name]} {
                    set point [dict get $position $name]
                    if {$point eq {}} continue
                } else {
                    set point [pin_point $other]
                }
                lappend xs [lindex $point 0]
                lappend ys [lindex $point 1]
            }
        }
        if {[llength $xs] > 0} {
            dict set position [$inst getName] [list \
                [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
        }
    }
}
foreach inst $new_cells {
    set point [dict get $position [$inst getName]]
    if {$point eq {}} { error "eco1: no place for [$inst getName]" }
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
}

#----------------------------------------------------------
# clock and scan of the new flops
#----------------------------------------------------------

# A new flop hangs on the nearest register leaf of clk_core and enters the
# scan chain just ahead of the nearest flop whose scan input comes straight
# from another flop, so no lockup latch or chain end is split.
proc distance {inst point} {
    set box [$inst getBBox]
    return [expr {abs(([$box xMin] + [$box xMax]) / 2 - [lindex $point 0])
                  + abs(([$box yMin] + [$box yMax]) / 2 - [lindex $point 1])}]
}
set chain_lines {}
foreach flop $new_flops {
    set point [dict get $position [$flop getName]]
    set best_leaf ""
    set best_leaf_distance 1e12
    set best_next ""
    set best_next_distance 1e12
    foreach net [$block getNets] {
        if {![string match clknet_leaf_*_clk_core_regs [$net getName]]} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set d [distance [$iterm getInst] $point]
            if {$d < $best_leaf_distance} {
                set best_leaf_distance $d
                set best_leaf $net
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {$inst eq $flop || [[$inst getMaster] getName] ne "SDFHx1_ASAP7_75t_L"} continue
            set si_net [[$inst findITerm SI] getNet]
            if {$si_net eq "NULL"} continue
            set source ""
            foreach other [$si_net getITerms] {
                if {[$other isOutputSignal]} { set source $other }
            }
            if {$source eq "" || [[[$source getInst] getMaster] getName] ne "SDFHx1_ASAP7_75t_L"} continue
            set d [distance $inst $point]
            if {$d < $best_next_distance} {
                set best_next_distance $d
                set best_next $inst
            }
        }
    }
    if {$best_leaf eq "" || $best_next eq ""} { error "eco1: no clock leaf or chain for [$flop getName]" }
    [$flop findITerm CLK] connect $best_leaf
    [$flop findITerm SE] connect [[$best_next findITerm SE] getNet]
    set si_term [$best_next findITerm SI]
    set si_net  [$si_term getNet]
    $si_term disconnect
    [$flop findITerm SI] connect $si_net
    $si_term connect [[$flop findITerm QN] getNet]
    lappend chain_lines [list [$flop getName] [$best_next getName]]
    puts $summary [format "edit    %s on %s, scan ahead of %s (%.1f um)" [$flop getName] \
        [$best_leaf getName] [$best_next getName] [expr {$best_next_distance / 1000.0}]]
}

# The chain list of release 1.0 with each new flop ahead of its neighbour
set channel [open [file join $::env(ECO1_START_DIR) scan_chains.txt]]
set chains [split [string trimright [read $channel] "\n"] "\n"]
close $channel
foreach pair $chain_lines {
    lassign $pair name next
    set index -1
    for {set i 0} {$i < [llength $chains]} {incr i} {
        if {[lindex [split [lindex $chains $i]] 1] eq $next} {
            set index $i
            break
        }
    }
    if {$index < 0} { error "eco1: $next is not in the chain list" }
    set chain [lindex [split [lindex $chains $index]] 0]
    set chains [linsert $chains $index "$chain $name"]
}
set channel [open [file join $eco_dir scan_chains.txt] w]
puts $channel [join $chains "\n"]
close $channel

puts $summary [format "edit    %d cells added, %d removed as dead logic, %d new flops" \
    [llength $new_cells] [llength $removed] [llength $new_flops]]
eco_read_spef $::env(ECO1_START_SPEF)
puts $summary [timing_line edited]

#----------------------------------------------------------
# repair
#----------------------------------------------------------

# Slew, load and setup are repaired on the placement estimate, and hold
# on release 1.0's SPEF, which still holds every net but the changed ones.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0
eco_read_spef $::env(ECO1_START_SPEF)
set added [hold_fix $::env(ECO1_HOLD_MARGIN) $::env(ECO1_HOLD_MARGIN) $summary]

legalize_changed $before
set cleared [clear_touched $before]
global_route -end_incremental
lassign [restore_spacers $spacers $holes] restored filled
puts $summary [format "repair  %d delay cells, %d nets cleared, spacers restored %d of %d, fillers %d" \
    $added $cleared $restored [llength $spacers] $filled]
eco_read_spef $::env(ECO1_START_SPEF)
puts $summary [timing_line expect]
close $summary

write_db [file join $eco_dir 7_1_edit.odb]
