#==========================================================
# check_floorplan.tcl : floorplan, pin and scan targets
#==========================================================

# CHECK_SETTINGS names a file read after the flow's own settings, so that
# the layout can be held to other settings.
source flow/settings.tcl
if {[info exists ::env(CHECK_SETTINGS)] && $::env(CHECK_SETTINGS) ne ""} {
    source $::env(CHECK_SETTINGS)
}

set floorplan_db [file join $out_dir 2_floorplan.odb]
set placed_db    [file join $out_dir 4_place.odb]

set passed 0
set failed 0
proc verdict {name ok detail} {
    global passed failed
    if {$ok} {
        puts "PASS $name: $detail"
        incr passed
    } else {
        puts "FAIL $name: $detail"
        incr failed
    }
}

foreach path [list $floorplan_db $placed_db] {
    if {![file exists $path]} {
        puts "FAIL inputs: $path is missing"
        puts "0 passed, 1 failed"
        exit 1
    }
}

#----------------------------------------------------------
# targets of the specification
#----------------------------------------------------------

set spec_utilization    0.52
set spec_tolerance      0.01
set spec_aspect         1.5
set spec_chains         16
set spec_layers         {M2 M7}
set spec_channel        5.0
set spec_m6_share       0.10
set spec_m7_share       0.20
set removed_layers      {V7 M8 V8 M9 V9 Pad}

#----------------------------------------------------------
# settings against the targets
#----------------------------------------------------------

verdict settings/utilization [expr {$target_utilization == $spec_utilization && $utilization_limit <= $spec_tolerance}] \
    "target $target_utilization, tolerance $utilization_limit"
verdict settings/aspect [expr {$aspect_ratio == $spec_aspect}] "aspect ratio $aspect_ratio"
verdict settings/chains [expr {$scan_chain_count == $spec_chains}] "$scan_chain_count chains"
verdict settings/layers [expr {[list $min_routing_layer $max_routing_layer] eq $spec_layers}] \
    "routing layers $min_routing_layer to $max_routing_layer"
verdict settings/channel [expr {$macro_channel >= $spec_channel}] "macro pin channel $macro_channel um"

# A strap blocks the tracks within half its width, the 40 nm spacing and
# half a minimum wire of its centre line.
proc strap_share {width pitch track half_wire} {
    set blocked [expr {int(ceil(($width + 2 * 0.040 + 2 * $half_wire) / $track))}]
    return [expr {2.0 * $blocked * $track / $pitch}]
}
set m6_share [strap_share $m6_strap_width $m6_strap_pitch 0.064 0.016]
set m7_share [strap_share $m7_strap_width $m7_strap_pitch 0.064 0.016]
verdict settings/m6_straps [expr {$m6_share <= $spec_m6_share}] [format "%.1f%% of M6 tracks" [expr {100 * $m6_share}]]
verdict settings/m7_straps [expr {$m7_share <= $spec_m7_share}] [format "%.1f%% of M7 tracks" [expr {100 * $m7_share}]]

#----------------------------------------------------------
# floorplan database
#----------------------------------------------------------

set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set block [[$floorplan getChip] getBlock]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}
proc box_area {box} {
    return [expr {[microns [expr {[$box xMax] - [$box xMin]}]] * [microns [expr {[$box yMax] - [$box yMin]}]]}]
}

set core [$block getCoreArea]
set die  [$block getDieArea]
set instance_area 0.0
foreach inst [$block getInsts] {
    set instance_area [expr {$instance_area + [box_area [$inst getBBox]]}]
}
set utilization [expr {$instance_area / [box_area $core]}]
verdict floorplan/utilization [expr {abs($utilization - $spec_utilization) <= $spec_tolerance}] \
    [format "%.2f%% of the core (cells, taps and macros)" [expr {100 * $utilization}]]

foreach {name box} [list die $die core $core] {
    set ratio [expr {double([$box dy]) / [$box dx]}]
    verdict floorplan/${name}_aspect [expr {abs($ratio - $spec_aspect) < 0.002}] \
        [format "%.2f x %.2f um, height to width %.4f" [microns [$box dx]] [microns [$box dy]] $ratio]
}

#----------------------------------------------------------
# placed database
#----------------------------------------------------------

read_db $placed_db
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set core  [$block getCoreArea]
set die   [$block getDieArea]

#----------------------------------------------------------
# layers
#----------------------------------------------------------

set routing_layers {}
set layer_names {}
foreach layer [$tech getLayers] {
    lappend layer_names [$layer getName]
    if {[$layer getType] eq "ROUTING"} { lappend routing_layers [$layer getName] }
}
set left {}
foreach name $removed_layers {
    if {$name in $layer_names} { lappend left $name }
}
verdict layers/technology [expr {[lindex $routing_layers end] eq "M7" && [llength $left] == 0}] \
    "top routing layer [lindex $routing_layers end], layers above M7: [expr {[llength $left] ? $left : "none"}]"

set min_level [$block getMinRoutingLayer]
set max_level [$block getMaxRoutingLayer]
set min_name  [expr {$min_level > 0 ? [[$tech findRoutingLayer $min_level] getName] : "unset"}]
set max_name  [expr {$max_level > 0 ? [[$tech findRoutingLayer $max_level] getName] : "unset"}]
verdict layers/routing [expr {[list $min_name $max_name] eq $spec_layers}] "signal routing $min_name to $max_name"

# Every supply and pin shape on M1 to M7
set allowed {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7}
set outside 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getBlockVia] }
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$shape getTechLayer] getName]]
            }
            foreach name $layers {
                if {$name ni $allowed} { incr outside }
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ni $allowed} { incr outside }
        }
    }
}
verdict layers/shapes [expr {$outside == 0}] "$outside supply or pin shapes above M7"

#----------------------------------------------------------
# pins
#----------------------------------------------------------

proc pin_layers {bterm} {
    set layers {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { lappend layers [[$box getTechLayer] getName] }
    }
    return [lsort -unique $layers]
}

set west_names  [expand_pin_groups $west_pin_groups]
set north_names [expand_pin_groups $north_pin_groups]

set west_found  {}
set misplaced   {}
set wrong_layer {}
set supply_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_pins [pin_layers $bterm]
        continue
    }
    set box [$bterm getBBox]
    if {$name in $west_names} {
        set index [lsearch -exact $west_names $name]
        if {[$box xMin] != [$die xMin]} { lappend misplaced $name }
        if {[pin_layers $bterm] ne [lindex $west_pin_layers [expr {$index % 2}]]} { lappend wrong_layer $name }
        lappend west_found [list [expr {([$box yMin] + [$box yMax]) / 2}] $name]
    } elseif {$name in $north_names} {
        if {[$box yMax] != [$die yMax]} { lappend misplaced $name }
        if {[pin_layers $bterm] ni $north_pin_layers} { lappend wrong_layer $name }
    } else {
        lappend misplaced $name
    }
}
verdict pins/sides [expr {[llength $misplaced] == 0}] \
    "[llength $west_names] west and [llength $north_names] north pins, [llength $misplaced] elsewhere [lrange $misplaced 0 4]"
verdict pins/layers [expr {[llength $wrong_layer] == 0}] \
    "west on $west_pin_layers alternating, north on $north_pin_layers, [llength $wrong_layer] off [lrange $wrong_layer 0 4]"

set west_order {}
foreach entry [lsort -integer -decreasing -index 0 $west_found] { lappend west_order [lindex $entry 1] }
set first_difference -1
for {set index 0} {$index < [llength $west_names]} {incr index} {
    if {[lindex $west_order $index] ne [lindex $west_names $index]} {
        set first_difference $index
        break
    }
}
verdict pins/west_order [expr {$first_difference < 0}] [expr {$first_difference < 0 ? \
    "[llength $west_order] pins north to south as the port controller orders them" : \
    "position $first_difference holds [lindex $west_order $first_difference], not [lindex $west_names $first_difference]"}]

set supply_layers [lsort -unique [concat {*}$supply_pins]]
verdict pins/supply [expr {[llength $supply_pins] > 0 && $supply_layers eq "M7"}] "supply pins on $supply_layers"

#----------------------------------------------------------
# macros
#----------------------------------------------------------

set lanes {}
set banks {}
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    lappend macro_boxes [list $name [$inst getBBox]]
    set master [[$inst getMaster] getName]
    if {$master in [list $route_master $remap_master]
        && [regexp {g_lane\\?\[(\d+)\\?\]\.\S*(u_route|u_remap_even|u_remap_odd)\.u_macro$} $name -> lane role]} {
        dict set lanes $lane $role $inst
    } elseif {$master eq $buffer_master && [regexp {g_bank\\?\[(\d+)\\?\]\S*\.u_macro$} $name -> bank]} {
        dict set banks $bank $inst
    }
}
set lane_count 0
dict for {lane row} $lanes { if {[dict size $row] == 3} { incr lane_count } }
verdict macros/count [expr {$lane_count == 4 && [dict size $lanes] == 4 && [dict size $banks] == 8 && [llength $macro_boxes] == 20}] \
    "$lane_count full lane rows, [dict size $banks] buffer banks, [llength $macro_boxes] macros"

# Pins face west when every signal pin lies on the west edge as placed.
set facing {}
foreach entry $macro_boxes {
    lassign $entry name box
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[[$iterm getBBox] xMin] != [$box xMin]} {
            lappend facing $name
            break
        }
    }
}
verdict macros/pins_west [expr {[llength $facing] == 0}] "[llength $facing] macros with a signal pin off their west edge [lrange $facing 0 2]"

set row_faults {}
set previous_y ""
foreach lane [lsort -integer [dict keys $lanes]] {
    set row [dict get $lanes $lane]
    set boxes {}
    dict for {role inst} $row { lappend boxes [list [[$inst getBBox] xMin] [$inst getBBox]] }
    set boxes [lsort -integer -index 0 $boxes]
    set y [[lindex $boxes 0 1] yMin]
    foreach entry $boxes {
        if {[[lindex $entry 1] yMin] != $y} { lappend row_faults "lane $lane not in one row" }
    }
    if {$previous_y ne "" && $y >= $previous_y} { lappend row_faults "lane $lane not south of lane [expr {$lane - 1}]" }
    set previous_y $y
    if {[[lindex $boxes end 1] xMax] != [$core xMax]} { lappend row_faults "lane $lane not on the east edge" }
    for {set index 1} {$index < [llength $boxes]} {incr index} {
        set gap [microns [expr {[[lindex $boxes $index 1] xMin] - [[lindex $boxes [expr {$index - 1}] 1] xMax]}]]
        if {$gap < $spec_channel - 0.06} { lappend row_faults "lane $lane channel of $gap um" }
    }
}
verdict macros/lane_rows [expr {[llength $row_faults] == 0}] \
    [expr {[llength $row_faults] ? [join $row_faults ", "] : "four rows on the east edge, lane 0 north, channels of $spec_channel um"}]

set bank_faults {}
set core_middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set core_middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set columns {}
dict for {bank inst} $banks {
    set box [$inst getBBox]
    if {[$box xMax] > $core_middle_x || [$box yMax] > $core_middle_y} { lappend bank_faults "bank $bank outside the south-west quadrant" }
    dict lappend columns [$box xMin] $bank
}
dict for {x members} $columns {
    if {[llength $members] != 2} { lappend bank_faults "column at [microns $x] um holds banks $members" }
}
if {[dict size $columns] != 4} { lappend bank_faults "[dict size $columns] columns" }
verdict macros/buffer_banks [expr {[llength $bank_faults] == 0}] \
    [expr {[llength $bank_faults] ? [join $bank_faults ", "] : "four columns of two in the south-west quadrant"}]

#----------------------------------------------------------
# keep-outs
#----------------------------------------------------------

# Each macro keeps its pin channel to the west and the halo above and below
# free of rows and cells.
set channel_dbu [expr {round($macro_channel * $dbu)}]
set halo_dbu    [expr {round($macro_halo * $dbu)}]
set keepouts {}
foreach entry $macro_boxes {
    lassign $entry name box
    lappend keepouts [list $name [expr {[$box xMin] - $channel_dbu}] [expr {[$box yMin] - $halo_dbu}] \
                                 [$box xMax] [expr {[$box yMax] + $halo_dbu}]]
}
proc overlaps {keepout box} {
    lassign $keepout name x0 y0 x1 y1
    return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach keepout $keepouts {
        if {[overlaps $keepout $box]} {
            lappend intruders "[$inst getName] in the keep-out of [lindex $keepout 0]"
            break
        }
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach keepout $keepouts {
        if {[overlaps $keepout $box]} {
            lappend intruders "row [$row getName] in the keep-out of [lindex $keepout 0]"
            break
        }
    }
}
verdict keepouts/macros [expr {[llength $intruders] == 0}] \
    [expr {[llength $intruders] ? "[llength $intruders] intrusions, first: [lindex $intruders 0]" : \
    "pin channels of $macro_channel um and halos of $macro_halo um free of rows and cells"}]

#----------------------------------------------------------
# scan chains
#----------------------------------------------------------

proc is_synchronizer {name} {
    global synchronizer_flops
    foreach pattern $synchronizer_flops {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

proc clock_port {net} {
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[string match BUF* $master] || [string match CKINV* $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# The next scan element behind a net: an SI pin, a lockup latch, or the
# scan_out port, reached through any repair buffers and inverters.
proc scan_successors {net} {
    set found {}
    set queue [list $net]
    set seen {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        if {[dict exists $seen $current]} continue
        dict set seen $current 1
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {[string match SDF* $master] && $pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[string match DLL* $master] && $pin eq "D"} {
                lappend found [list latch $inst]
            } elseif {[string match BUF* $master] || [string match INV* $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend queue $output }
            }
        }
    }
    return $found
}

set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        incr scan_flops
    } elseif {[string match DFF* $master] && ![is_synchronizer [$inst getName]]} {
        lappend plain_flops [$inst getName]
    }
}
verdict scan/replaced [expr {[llength $plain_flops] == 0}] \
    "$scan_flops scan flops, [llength $plain_flops] flops outside the synchronizers left without scan [lrange $plain_flops 0 2]"

set lengths {}
set chain_faults {}
set in_chains {}
for {set chain 0} {$chain < $spec_chains} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
        lappend chain_faults "chain $chain has no scan_in net"
        lappend lengths 0
        continue
    }
    set net [$scan_in getNet]
    set length 0
    set domain ""
    set latched 0
    set last ""
    while 1 {
        set next [scan_successors $net]
        if {[llength $next] != 1} {
            lappend chain_faults "chain $chain breaks after $length flops ([llength $next] successors)"
            break
        }
        lassign [lindex $next 0] kind object
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$chain\]"} { lappend chain_faults "chain $chain ends on $object" }
            break
        }
        if {$kind eq "latch"} {
            set latched 1
            set net [[$object findITerm Q] getNet]
            continue
        }
        set name [$object getName]
        if {[dict exists $in_chains $name]} {
            lappend chain_faults "$name is in chains [dict get $in_chains $name] and $chain"
            break
        }
        dict set in_chains $name $chain
        if {[is_synchronizer $name]} { lappend chain_faults "synchronizer $name in chain $chain" }
        set flop_domain [clock_port [[$object findITerm CLK] getNet]]
        if {$domain ne "" && $flop_domain ne $domain && !$latched} {
            lappend chain_faults "chain $chain passes from $domain to $flop_domain without a lockup latch"
        }
        set domain $flop_domain
        set latched 0
        set last $name
        incr length
        set net [[$object findITerm QN] getNet]
        if {$net eq "NULL"} {
            lappend chain_faults "chain $chain stops at $name"
            break
        }
    }
    if {$last ne "" && [is_synchronizer $last]} { lappend chain_faults "chain $chain ends on synchronizer $last" }
    lappend lengths $length
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
verdict scan/chains [expr {[llength $chain_faults] == 0}] \
    [expr {[llength $chain_faults] ? "[llength $chain_faults] faults, first: [lindex $chain_faults 0]" : \
    "$spec_chains chains from scan_in to scan_out, lockups at every domain change, no synchronizer"}]
verdict scan/balance [expr {$longest - $shortest <= 1 && $shortest > 0}] "chain lengths $shortest to $longest"
verdict scan/coverage [expr {[dict size $in_chains] == $scan_flops}] \
    "[dict size $in_chains] of $scan_flops scan flops in a chain"

#----------------------------------------------------------
# verdict
#----------------------------------------------------------

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
