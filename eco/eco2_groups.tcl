#==========================================================
# eco2_groups.tcl : spare groups of release 1.2
#==========================================================
# openroad -exit eco/eco2_groups.tcl, from the project root, with
# ECO2_START naming release 1.1's final database. It writes
# eco/eco2_groups.txt, the group list of the spare plan (doc/eco2.rst,
# section 4): a grid of 17 by 17.5 um over the standard-cell area, and
# points in the channels between the lane macro rows and between the two
# rows of buffer macros. A grid point is kept where it lies on a row,
# outside every macro and its halo, and where the fillers and decaps within
# 6 um hold four times the group's sites. A channel point needs the
# group's sites once. Each group also names the register beside which its
# spare flop stands, the nearest one within 20 um of the point whose
# ungated register leaf has no spare flop yet.

set pitch_x     17.0
set pitch_y     17.5
set window      6.0
set flop_reach  20.0

read_db $::env(ECO2_START)
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_w [expr {[$die xMax] / double($dbu)}]
set die_h [expr {[$die yMax] / double($dbu)}]

set macros {}
set lane_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set b [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    lappend macros $b
    if {[string match g_lane* [$inst getName]]} { lappend lane_boxes $b }
}
set lane_west [tcl::mathfunc::min {*}[lmap b $lane_boxes {lindex $b 0}]]
set lane_east [tcl::mathfunc::max {*}[lmap b $lane_boxes {lindex $b 2}]]

proc in_macro {x y} {
    global macros
    foreach b $macros {
        lassign $b x0 y0 x1 y1
        if {$x > $x0 - 5.0 && $x < $x1 + 5.0 && $y > $y0 - 1.0 && $y < $y1 + 1.0} { return 1 }
    }
    return 0
}

proc on_row {x y} {
    global block dbu
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$x * $dbu >= [$box xMin] && $x * $dbu < [$box xMax]
            && $y * $dbu >= [$box yMin] && $y * $dbu < [$box yMax]} { return 1 }
    }
    return 0
}

# Sites of fillers and decaps near a point
set site_w [[[lindex [$block getRows] 0] getSite] getWidth]
set spacers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    set box [$inst getBBox]
    lappend spacers [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                          [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
                          [expr {[$box getDX] / $site_w}]]
}
set group_width 0
set channel [open eco/eco2_kit.txt]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*#} $line] || [llength $line] < 3} continue
    lassign $line type master_name count
    incr group_width [expr {$count * [[$db findMaster $master_name] getWidth]}]
}
close $channel
set group_sites [expr {$group_width / $site_w}]
puts "eco2_groups: a group takes $group_sites sites"

proc free_sites {x y} {
    global spacers window
    set sites 0
    foreach s $spacers {
        lassign $s sx sy n
        if {abs($sx - $x) <= $window && abs($sy - $y) <= $window} { incr sites $n }
    }
    return $sites
}

# The region of a point follows the data flow of the floorplan.
proc region {x y} {
    global lane_west die_h
    if {$x >= $lane_west}     { return lane_channel }
    if {$y >= $die_h - 30.0}  { return cfg_north }
    if {$y < 70.0}            { return class_buffer }
    if {$x < 12.0}            { return ingress_west }
    if {$x >= 70.0}           { return lane_west }
    return parser_core
}

set points {}
for {set y [expr {$pitch_y / 2}]} {$y < $die_h} {set y [expr {$y + $pitch_y}]} {
    for {set x 8.0} {$x < $lane_west} {set x [expr {$x + $pitch_x}]} {
        lappend points [list $x $y]
    }
}
set grid_points [llength $points]

# the channels between the lane macro rows, at a third and two thirds,
# and the one between the buffer macro rows, at the grid's columns
proc channel_centres {boxes} {
    set centres {}
    set tops {}
    foreach b $boxes { lappend tops [lindex $b 3] }
    foreach top [lsort -real -unique $tops] {
        set next {}
        foreach b $boxes {
            if {[lindex $b 1] > $top && ($next eq {} || [lindex $b 1] < $next)} { set next [lindex $b 1] }
        }
        if {$next ne {}} { lappend centres [expr {($top + $next) / 2}] }
    }
    return $centres
}
foreach y [channel_centres $lane_boxes] {
    foreach f {0.33 0.67} {
        lappend points [list [expr {$lane_west + $f * ($lane_east - $lane_west)}] $y]
    }
}
set bank_boxes {}
foreach inst [$block getInsts] {
    if {[string match u_class_buffer* [$inst getName]] && [[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend bank_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                                 [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}
set bank_west [tcl::mathfunc::min {*}[lmap b $bank_boxes {lindex $b 0}]]
set bank_east [tcl::mathfunc::max {*}[lmap b $bank_boxes {lindex $b 2}]]
foreach y [channel_centres $bank_boxes] {
    for {set x 8.0} {$x < $bank_east} {set x [expr {$x + $pitch_x}]} {
        if {$x > $bank_west} { lappend points [list $x $y] }
    }
}

# registers on the ungated leaves of clk_core and clk_cfg
set leaf_registers {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![string match clknet_leaf_*_clk_core_regs $name] && ![string match clknet_leaf_*_clk_cfg $name]} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![[$inst getMaster] isSequential]} continue
        set box [$inst getBBox]
        lappend leaf_registers [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                                     [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [$inst getName] $name]
    }
}
# Three spare flops on one small leaf of lane 3 took 1.3 ps of hold at FF
# from its registers, so a leaf carries one spare flop at most.
set used_leaves {}
proc flop_register {x y} {
    global leaf_registers flop_reach used_leaves
    set best -
    set best_leaf ""
    set best_d $flop_reach
    foreach register $leaf_registers {
        lassign $register rx ry name leaf
        if {[dict exists $used_leaves $leaf]} continue
        set d [expr {abs($rx - $x) + abs($ry - $y)}]
        if {$d <= $best_d} {
            set best_d $d
            set best $name
            set best_leaf $leaf
        }
    }
    if {$best_leaf ne ""} { dict set used_leaves $best_leaf 1 }
    return $best
}

set out [open eco/eco2_groups.txt w]
puts $out "# eco2_groups.txt : spare groups of release 1.2"
puts $out "# Generated by eco/eco2_groups.tcl from release 1.1's final database; do not edit."
puts $out "# group  region  x_um  y_um  free_sites_within_6um  register_beside_the_spare_flop"
set index 0
set count 0
foreach p $points {
    lassign $p x y
    incr count
    if {[in_macro $x $y] || ![on_row $x $y]} continue
    set free [free_sites $x $y]
    set needed [expr {$count > $grid_points ? $group_sites : 4 * $group_sites}]
    if {$free < $needed} {
        puts "eco2_groups: point $x $y left out, $free free sites"
        continue
    }
    incr index
    puts $out [format "g%02d  %-13s %7.2f %7.2f  %5d  %s" $index [region $x $y] $x $y $free \
        [string map {\\ {}} [flop_register $x $y]]]
}
close $out
puts "eco2_groups: $index groups"
