#==========================================================
# eco2_spares.tcl : spare groups in release 1.1's layout
#==========================================================
# openroad -exit eco/eco2_spares.tcl, from the project root. It places the
# groups of eco/eco2_groups.txt, each with the cells of eco/eco2_kit.txt,
# in the free sites of release 1.1's final database (spare plan,
# doc/eco2.rst). Only fillers and decaps leave their sites; no cell of 1.1
# moves, changes size or goes.

set eco_step spares
source eco/eco1_common.tcl

eco_read $::env(ECO2_START_ODB) $::env(ECO2_START_SPEF)
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set summary [open [file join $eco_dir eco1_summary.rpt] w]
puts $summary [timing_line start]

#----------------------------------------------------------
# plan
#----------------------------------------------------------

proc read_table {path} {
    set rows {}
    set channel [open $path]
    foreach line [split [read $channel] "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lappend rows [regexp -all -inline {\S+} $line]
    }
    close $channel
    return $rows
}
set kit    [read_table eco/eco2_kit.txt]
set groups [read_table eco/eco2_groups.txt]
foreach entry $kit {
    lassign $entry type master_name count tie
    if {[$db findMaster $master_name] eq "NULL"} { error "eco2: no master $master_name" }
}

set spacers [take_spacers]
set before  [instance_states]
global_route -start_incremental

# Names with brackets are held escaped in the database.
proc find_inst {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
    return $inst
}

#----------------------------------------------------------
# the groups
#----------------------------------------------------------

# Every cell of a group starts at the group's point, and legalization with
# every other cell locked spreads them over the nearest free sites. Inputs
# are tied by the group's own tie cells, outputs stay open. The spare flop
# starts at the register that the plan names and shares its clock leaf,
# so its stub of clock wire stays short. A group that names none has no
# spare flop.
set new_cells {}
set targets {}
set spares 0
set ties   0
foreach group $groups {
    lassign $group name region x_um y_um free register
    set x [expr {round($x_um * $dbu)}]
    set y [expr {round($y_um * $dbu)}]
    set nets {}
    foreach level {lo hi} master_name {TIELOx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_L} {
        set tie [odb::dbInst_create $block [$db findMaster $master_name] spare_${name}_tie$level]
        set net [odb::dbNet_create $block spare_${name}_$level]
        [$tie findITerm [expr {$level eq "lo" ? "L" : "H"}]] connect $net
        dict set nets $level $net
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        lappend new_cells $tie
        dict set targets [$tie getName] [list $x $y]
        incr ties
    }
    foreach entry $kit {
        lassign $entry type master_name count tie
        if {$tie eq "-"} continue
        set start [list $x $y]
        set leaf ""
        if {[[$db findMaster $master_name] isSequential]} {
            if {$register eq "-"} continue
            set neighbour [find_inst $register]
            if {$neighbour eq "NULL"} { error "eco2: no register $register in the database" }
            set start [$neighbour getLocation]
            set leaf [[$neighbour findITerm CLK] getNet]
            puts $summary "spare   spare_${name}_${type}_0 beside $register on [$leaf getName]"
        }
        for {set i 0} {$i < $count} {incr i} {
            set inst [odb::dbInst_create $block [$db findMaster $master_name] spare_${name}_${type}_$i]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
                if {[$mterm getName] eq "CLK"} {
                    $iterm connect $leaf
                } else {
                    $iterm connect [dict get $nets $tie]
                }
            }
            $inst setLocation {*}$start
            $inst setPlacementStatus PLACED
            lappend new_cells $inst
            dict set targets [$inst getName] $start
            incr spares
        }
    }
}
puts $summary [format "spare   %d groups, %d spare cells, %d tie cells" [llength $groups] $spares $ties]

legalize_changed $before

# How far legalization took each cell from its group's point
set worst 0
set worst_name ""
foreach inst $new_cells {
    lassign [dict get $targets [$inst getName]] x y
    lassign [$inst getLocation] px py
    set d [expr {abs($px - $x) + abs($py - $y)}]
    if {$d > $worst} {
        set worst $d
        set worst_name [$inst getName]
    }
}
puts $summary [format "spare   farthest cell from its start: %s at %.2f um" $worst_name \
    [expr {$worst / double($dbu)}]]
if {$worst > 10.0 * $dbu} { error "eco2: $worst_name was legalized more than 10 um from its start" }

set cleared [clear_touched $before]
global_route -end_incremental
lassign [restore_spacers $spacers] restored filled
puts $summary [format "spare   %d nets cleared, spacers restored %d of %d, fillers %d" \
    $cleared $restored [llength $spacers] $filled]
eco_read_spef $::env(ECO2_START_SPEF)
puts $summary [timing_line expect]
close $summary

write_db [file join $eco_dir 8_1_spares.odb]
