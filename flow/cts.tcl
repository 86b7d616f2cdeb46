#==========================================================
# cts.tcl : clock trees, macro clocks and post-tree repair
#==========================================================
# openroad -exit flow/cts.tcl, from the project root

source flow/settings.tcl
set_thread_count $thread_count
suppress_message STA 1212

#----------------------------------------------------------
# design and corners
#----------------------------------------------------------

# The macro views are typical-only and serve both corners.
define_corners ss ff
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty -corner ss $lib
}
foreach lib [concat [string map {_SS_ _FF_} $slow_libs] $macro_libs] {
    read_liberty -corner ff $lib
}
read_db [file join $out_dir 4_place.odb]

# scan_en is left free so that shift paths are repaired with the
# functional ones. It changes only between shift and capture at the 10 ns
# tester period, so its paths get ten clk_core cycles instead of one.
proc read_constraints {} {
    read_sdc constraints/func.sdc
    unset_case_analysis [get_ports scan_en]
    set_multicycle_path -setup 10 -from [get_ports scan_en]
    set_multicycle_path -hold -end 9 -from [get_ports scan_en]
}

set ::clock_tree_built 0
read_constraints

set_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} \
                   -clock  ${min_clock_layer}-${max_routing_layer}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

#----------------------------------------------------------
# tree queries
#----------------------------------------------------------

proc is_tree_buffer {master} {
    global tree_cell_kind
    set name [$master getName]
    if {![info exists tree_cell_kind($name)]} {
        set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
        set tree_cell_kind($name) [expr {$lib_cell ne "" && [get_property $lib_cell is_buffer]}]
    }
    return $tree_cell_kind($name)
}

# Leaf nets lie below the named net through tree buffers and clock at
# least one register. Clock gates and inverters end the walk, so a leaf is
# never on a gated or inverted branch of another net.
proc tree_leaf_nets {root_name} {
    set pending [list [[ord::get_db_block] findNet $root_name]]
    set leaves {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set below {}
        set registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_tree_buffer [$inst getMaster]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend below [$output getNet]
                    }
                }
            } elseif {![string match ICG* [[$inst getMaster] getName]]} {
                incr registers
            }
        }
        if {[llength $below]} {
            lappend pending {*}$below
        } elseif {$registers} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# The net above a clock net through tree buffers, driven by a port or a
# clock gate
proc tree_root {net} {
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "" || ![is_tree_buffer [$driver getMaster]]} {
            return $net
        }
        foreach input [$driver getITerms] {
            if {[$input isInputSignal]} { set net [$input getNet] }
        }
    }
}

# Midpoint of the early and late rising arrival at a clock pin, in ps
proc clock_pin_arrival {pin corner} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[lindex [$path tag] 1] eq $corner && [string match "*(clock prop)*" [$path tag]]} {
                lappend times [$path arrival]
            }
        }
        $paths finish
    }
    if {![llength $times]} { return "" }
    return [sta::time_sta_ui [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]]
}

# Worst offset of a clock pin from the mean arrivals over the corners
proc port_offset {pin means} {
    set worst 0.0
    dict for {corner mean} $means {
        set arrival [clock_pin_arrival $pin $corner]
        if {$arrival eq ""} continue
        set offset [expr {$arrival - $mean}]
        if {abs($offset) > abs($worst)} { set worst $offset }
    }
    return $worst
}

proc clock_means {clock corners} {
    set means {}
    foreach corner $corners {
        dict set means $corner [mean_clock_arrival $clock $corner]
    }
    return $means
}

#----------------------------------------------------------
# macro clock pins off the tree
#----------------------------------------------------------

# The tree builder puts the SRAMs on a macro tree of their own, clocked
# well before the registers. Each macro clock pin is unhooked here and
# joined to the nearest register leaf of its own clock net after the tree
# is built.
set macro_clock_pins {}
foreach master $macro_masters {
    foreach lib_pin [get_lib_pins */$master/*] {
        if {[get_property $lib_pin is_clock]} {
            dict lappend macro_clock_pins $master [get_property $lib_pin name]
        }
    }
    dict set macro_clock_pins $master [lsort -unique [dict get $macro_clock_pins $master]]
}

set macro_clocks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $macro_clock_pins $master]} continue
    foreach pin_name [dict get $macro_clock_pins $master] {
        set iterm [$inst findITerm $pin_name]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend macro_clocks [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "cts: [llength $macro_clocks] macro clock pins held off the tree"

#----------------------------------------------------------
# clock tree synthesis
#----------------------------------------------------------

# BUFx12 roots with wires estimated on M5 give about 365 ps of insertion
# at SS in LVT. Dummy loads are left out, so every tree cell drives a sink.
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set root_buffer  BUFx12_ASAP7_75t_L

# Clock buffers are LVT, so SLVT stays barred until timing repair, also for
# the buffers that clock net repair adds on long wires.
set slvt_cells [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $slvt_cells

repair_clock_inverters
clock_tree_synthesis -buf_list $tree_buffers -root_buf $root_buffer \
                     -sink_clustering_enable -dont_use_dummy_load \
                     -repair_clock_nets

#----------------------------------------------------------
# port buffers
#----------------------------------------------------------

# The port's driver saw the whole wire to the tree root, 128 um from the
# clk_core pin, with 90 ps of slew at TT. A strong buffer beside each
# clock pin now drives the wire, and a repeater every 60 um towards the
# farthest load takes the loads beyond it. A load left behind gets a
# buffer of its own beside it for each repeater, so that every branch of
# the built tree keeps the same number of stages and its balance.
set port_buffer         BUFx12_ASAP7_75t_L
set port_buffer_spacing [expr {60.0 * $dbu}]
set core_box            [$block getCoreArea]

# Loads beyond one spacing from x y, and the farthest of them
proc far_loads {iterms x y} {
    global port_buffer_spacing
    set far {}
    set farthest ""
    set farthest_distance 0
    foreach iterm $iterms {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found load_x load_y
        set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
        if {$distance <= $port_buffer_spacing} continue
        lappend far $iterm
        if {$distance > $farthest_distance} {
            set farthest $iterm
            set farthest_distance $distance
        }
    }
    return [list $far $farthest $farthest_distance]
}

proc next_stop {x y farthest distance} {
    global port_buffer_spacing
    lassign [$farthest getAvgXY] found target_x target_y
    set step [expr {double($port_buffer_spacing) / $distance}]
    return [list [expr {round($x + ($target_x - $x) * $step)}] [expr {round($y + ($target_y - $y) * $step)}]]
}

foreach clock {clk_core clk_cfg} {
    set bterm   [$block findBTerm $clock]
    set pin_box [$bterm getBBox]
    set port_x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core_box xMin]), [$core_box xMax] - 2 * $dbu)}]
    set port_y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core_box yMin]), [$core_box yMax] - $dbu)}]

    # number of repeaters
    set total 0
    set x $port_x
    set y $port_y
    set loads [[$bterm getNet] getITerms]
    while {1} {
        lassign [far_loads $loads $x $y] far farthest distance
        if {$farthest eq ""} break
        lassign [next_stop $x $y $farthest $distance] x y
        set loads $far
        incr total
    }

    set x $port_x
    set y $port_y
    set loads [[$bterm getNet] getITerms]
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell $port_buffer \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${clock}_port_buffer -net_name ${clock}_port_net
    for {set stage 0} {$stage < $total} {incr stage} {
        set net [[lindex $loads 0] getNet]
        lassign [far_loads [$net getITerms] $x $y] far farthest distance
        lassign [next_stop $x $y $farthest $distance] x y
        set load_pins {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load_pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {[lsearch -exact $far $iterm] >= 0} {
                lappend load_pins $load_pin
                continue
            }
            lassign [$iterm getAvgXY] found near_x near_y
            for {set extra $stage} {$extra < $total} {incr extra} {
                insert_buffer -net [[$iterm getNet] getName] -load_pins [list $load_pin] \
                    -buffer_cell $port_buffer \
                    -location [list [expr {double($near_x) / $dbu}] [expr {double($near_y) / $dbu}]] \
                    -buffer_name ${clock}_port_buffer -net_name ${clock}_port_net
            }
        }
        insert_buffer -net [$net getName] -load_pins $load_pins -buffer_cell $port_buffer \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name ${clock}_port_buffer -net_name ${clock}_port_net
        set loads $far
    }
    puts "cts: $clock port buffer and $total repeaters"
}

#----------------------------------------------------------
# macro clock pins onto register leaves
#----------------------------------------------------------

# Each macro clock pin gets a strong buffer of its own beside it, driven
# from the net that feeds the nearest register leaf buffer, so the macro is
# clocked near the level of that leaf. A second buffer beside the leaf
# buffer drives the wire between them, because that wire alone stretched
# the feed net and slowed its edges (79 ps at TT). The register files have
# two clock pins of 25 fF each, and one buffer on both gave 67 ps at SS in
# R10, so they get a buffer for each pin. A feed wire longer than 50 um
# gets the strong buffer, because with BUFx4 the 73 um wire to the lane 2
# route macro ended at 50 ps at TT on the global route estimate.
set macro_buffer         BUFx12_ASAP7_75t_L
set macro_feed_buffer    BUFx4_ASAP7_75t_L
set long_feed_buffer     BUFx12_ASAP7_75t_L
set long_feed_distance   [expr {50.0 * $dbu}]

set macro_groups {}
foreach entry $macro_clocks {
    lassign $entry iterm root_name
    dict lappend macro_groups [list [[$iterm getInst] getName] $root_name] $iterm
}

set hung 0
set fed_leaves {}
dict for {key iterms} $macro_groups {
    lassign $key inst_name root_name
    if {![info exists leaf_nets($root_name)]} {
        set leaf_nets($root_name) [tree_leaf_nets $root_name]
    }
    lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach leaf $leaf_nets($root_name) {
        set driver [net_driver $leaf]
        if {$driver eq "" || ![is_tree_buffer [$driver getMaster]]} continue
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts: no register leaf of $root_name for $inst_name"
    }
    set feed ""
    foreach input [$best getITerms] {
        if {[$input isInputSignal]} { set feed [$input getNet] }
    }

    set buffer_pins {}
    foreach iterm $iterms {
        $iterm connect $feed
        lassign [$iterm getAvgXY] found x y
        insert_buffer -net [$feed getName] -load_pins [get_pins "$inst_name/[[$iterm getMTerm] getName]"] \
            -buffer_cell $macro_buffer \
            -location [list [expr {double($x) / $dbu - $macro_halo - 2.0}] [expr {double($y) / $dbu}]] \
            -buffer_name macro_clock_buffer -net_name macro_clock_net
        lappend buffer_pins [get_pins "[[net_driver [$iterm getNet]] getName]/A"]
    }
    set feed_buffer $macro_feed_buffer
    if {$best_distance > $long_feed_distance} { set feed_buffer $long_feed_buffer }
    lassign [$best getLocation] leaf_x leaf_y
    insert_buffer -net [$feed getName] -load_pins $buffer_pins \
        -buffer_cell $feed_buffer \
        -location [list [expr {double($leaf_x) / $dbu}] [expr {double($leaf_y) / $dbu}]] \
        -buffer_name macro_clock_buffer -net_name macro_clock_net
    puts [format "cts: %s fed beside %s by %s, %.1f um away" $inst_name [$best getName] \
        $feed_buffer [expr {double($best_distance) / $dbu}]]
    dict set fed_leaves [$best getName] 1
    incr hung [llength $iterms]
}
puts "cts: $hung macro clock pins joined to register leaves"
repair_clock_nets

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
set corners {ss ff}

#----------------------------------------------------------
# fed leaf nets split at their far loads
#----------------------------------------------------------

# The tree builder sized each leaf input net before the macro feeds joined
# it. Where the net spans the block, feeds at its far end slow the edges
# there (clknet_4_1__leaf_clk_core_regs reached 76 ps at SS on the
# placement estimate in R10). Such a net gets a copy of its driver, and the
# loads nearer the farthest load than the driver move onto the copy. Each
# load keeps its number of stages, so the balance of the tree holds.
set feed_slew_limit     45.0
set split_fractions     {0.0 0.1 0.2 0.3 0.4 0.5 0.6 0.7 0.8 0.9 1.0}
set sibling_delay_limit 2.0

proc worst_load_slew {nets} {
    set worst 0.0
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    return $worst
}

proc input_net_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return [$iterm getNet] }
    }
    return ""
}

# Late arrival at the output of each other tree buffer on a net, or at the
# pin itself for any other load
proc sibling_arrivals {net skipped} {
    set arrivals {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[lsearch -exact $skipped [$inst getName]] >= 0} continue
        set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[is_tree_buffer [$inst getMaster]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} { set pin_name "[$inst getName]/[[$output getMTerm] getName]" }
            }
        }
        dict set arrivals $pin_name [get_property [get_pins $pin_name] arrival_max_rise]
    }
    return $arrivals
}

proc added_delay {before} {
    set worst 0.0
    dict for {pin arrival} $before {
        set worst [expr {max($worst, [get_property [get_pins $pin] arrival_max_rise] - $arrival)}]
    }
    return $worst
}

# A copy of a tree buffer on the same input net, driving a new net
proc copy_tree_buffer {driver copy_name net_name} {
    set block [ord::get_db_block]
    set copy [odb::dbInst_create $block [$driver getMaster] $copy_name]
    set output_net [odb::dbNet_create $block $net_name]
    $output_net setSigType CLOCK
    foreach iterm [$driver getITerms] {
        set copy_iterm [$copy findITerm [[$iterm getMTerm] getName]]
        if {[$iterm isOutputSignal]} {
            $copy_iterm connect $output_net
        } elseif {[$iterm getNet] ne "NULL"} {
            $copy_iterm connect [$iterm getNet]
        }
    }
    $copy setLocation {*}[$driver getLocation]
    $copy setPlacementStatus PLACED
    return [list $copy $output_net]
}

# The copy goes to the point on the line from the driver to the far loads
# where the slowest of the given nets is fastest, among the points that
# delay the other branches by no more than the limit. Returns the fraction
# of the way, the slew and the added delay, or an empty list.
proc place_copy {copy from to nets siblings} {
    global split_fractions sibling_delay_limit
    lassign $from from_x from_y
    lassign $to to_x to_y
    set best {}
    foreach fraction $split_fractions {
        $copy setLocation [expr {round($from_x + ($to_x - $from_x) * $fraction)}] \
                          [expr {round($from_y + ($to_y - $from_y) * $fraction)}]
        estimate_parasitics -placement
        set delay [added_delay $siblings]
        if {$delay > $sibling_delay_limit} continue
        set slew [worst_load_slew $nets]
        if {![llength $best] || $slew < [lindex $best 1]} {
            set best [list $fraction $slew $delay]
        }
    }
    if {[llength $best]} {
        set fraction [lindex $best 0]
        $copy setLocation [expr {round($from_x + ($to_x - $from_x) * $fraction)}] \
                          [expr {round($from_y + ($to_y - $from_y) * $fraction)}]
    }
    estimate_parasitics -placement
    return $best
}

set split_nets {}
foreach leaf_name [dict keys $fed_leaves] {
    set net [[[$block findInst $leaf_name] findITerm A] getNet]
    if {[dict exists $split_nets [$net getName]]} continue
    dict set split_nets [$net getName] 1
    set driver [net_driver $net]
    if {$driver eq "" || ![is_tree_buffer [$driver getMaster]]} continue
    set before [worst_load_slew [list $net]]
    if {$before <= $feed_slew_limit} continue

    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    lassign [$driver getLocation] driver_x driver_y
    set farthest -1
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$distance > $farthest} {
            set farthest $distance
            set end_x $x
            set end_y $y
        }
    }
    set far {}
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $end_x) + abs($y - $end_y) >= abs($x - $driver_x) + abs($y - $driver_y)} continue
        lappend far $iterm
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    if {[llength $far] == [llength $loads]} {
        puts "cts: [$net getName] has no near loads to keep, left whole"
        continue
    }
    set far_point [list [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]]

    # other branches of the input net and of the net above it
    set input_net [input_net_of $driver]
    set upper_driver [net_driver $input_net]
    set upper_net ""
    set siblings [sibling_arrivals $input_net [list [$driver getName]]]
    if {$upper_driver ne "" && [is_tree_buffer [$upper_driver getMaster]]} {
        set upper_net [input_net_of $upper_driver]
        set siblings [dict merge $siblings [sibling_arrivals $upper_net [list [$upper_driver getName]]]]
    }

    lassign [copy_tree_buffer $driver "[$driver getName]_far" "[$net getName]_far"] copy far_net
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $far_net
    }
    set placed [place_copy $copy [list $driver_x $driver_y] $far_point \
        [list $input_net $net $far_net] $siblings]
    set level "beside its driver"

    # Even beside its driver the copy can load the input net by more than
    # the other branches allow, or the best allowed point leaves the far
    # loads slow. The driver above is then copied as well, beside itself,
    # and the driver and its copy both move onto it. The long wire to the
    # far loads stays off the input net, whose other branches now see one
    # load less (the egress registers on clknet_4_0 were 8.8 ps later when
    # the copy hung on that net).
    if {$upper_net ne "" && (![llength $placed] || [lindex $placed 1] > $feed_slew_limit)} {
        lassign [copy_tree_buffer $upper_driver "[$driver getName]_far_upper" "[$net getName]_far_upper"] \
            upper_copy upper_far_net
        foreach inst [list $copy $driver] {
            [$inst findITerm A] disconnect
            [$inst findITerm A] connect $upper_far_net
        }
        set placed [place_copy $copy [list $driver_x $driver_y] $far_point \
            [list $upper_far_net $net $far_net] $siblings]
        set level "on a copy of [$upper_driver getName]"
    }

    if {![llength $placed] || [lindex $placed 1] >= $before} {
        foreach iterm $far {
            $iterm disconnect
            $iterm connect $net
        }
        odb::dbInst_destroy $copy
        odb::dbNet_destroy $far_net
        if {[info exists upper_copy]} {
            [$driver findITerm A] disconnect
            [$driver findITerm A] connect $input_net
            odb::dbInst_destroy $upper_copy
            odb::dbNet_destroy $upper_far_net
            unset upper_copy
        }
        estimate_parasitics -placement
        puts "cts: [$net getName] left whole, no copy position keeps the other branches in time"
        continue
    }
    unset -nocomplain upper_copy
    lassign $placed fraction slew delay
    puts [format "cts: %s split, %d of %d loads onto %s %s at %.1f of the way, worst load slew at ss %.1f ps, was %.1f ps, other branches %+.1f ps" \
        [$net getName] [llength $far] [llength $loads] [$copy getName] $level $fraction $slew $before $delay]
}

#----------------------------------------------------------
# clk_cfg root delay
#----------------------------------------------------------

set core_mean [mean_clock_arrival clk_core ss]
set cfg_mean  [mean_clock_arrival clk_cfg ss]
puts [format "cts: mean insertion at ss, clk_core %.1f ps, clk_cfg %.1f ps" $core_mean $cfg_mean]

# clk_cfg has the smaller tree, so buffers go between its port and the tree
# root until its mean insertion delay at SS is within half a buffer delay
# of clk_core.
set delay_buffer    BUFx4_ASAP7_75t_L
set delay_tolerance 5.0
set root_net        [[$block findBTerm clk_cfg] getNet]
set root_location   [[[lindex [$root_net getITerms] 0] getInst] getLocation]
set step_delay      0.0
set step            0
while {$core_mean - $cfg_mean > max($delay_tolerance, $step_delay / 2)} {
    lassign $root_location x y
    insert_buffer -net [$root_net getName] -buffer_cell $delay_buffer \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clk_cfg_delay_buffer -net_name clk_cfg_delay_net
    estimate_parasitics -placement
    set cfg_next   [mean_clock_arrival clk_cfg ss]
    set step_delay [expr {$cfg_next - $cfg_mean}]
    set cfg_mean   $cfg_next
    incr step
    if {$step_delay <= 0} {
        error "cts: a delay buffer added nothing to clk_cfg"
    }
}
puts [format "cts: %d delay buffers on clk_cfg, mean at ss %.1f ps against %.1f ps" \
    $step $cfg_mean $core_mean]

#----------------------------------------------------------
# port registers near the mean
#----------------------------------------------------------

# Port budgets count from the mean arrival, so a register on a port path
# must sit within 5% of its period of that mean at both corners. One that
# does not is moved to a nearby leaf of its own branch (the same port or
# clock gate above it) whose registers see an arrival near the mean.
set port_inputs  [get_ports -filter "direction == input" {in_* crd_* cfg_*}]
set port_outputs [get_ports -filter "direction == output" {in_* out_* crd_* cfg_*}]
set port_names   {}
foreach cell [concat [get_fanout -from $port_inputs -flat -endpoints_only -only_cells] \
                     [get_fanin -to $port_outputs -flat -startpoints_only -only_cells]] {
    dict set port_names [get_full_name $cell] 1
}

set port_radius [expr {20 * $dbu}]

# Leaves below a root with the worst offset of their own registers, port
# registers aside, over both corners
proc branch_leaves {root means} {
    global port_names
    set leaves {}
    foreach net [tree_leaf_nets [$root getName]] {
        set sta_net [get_nets -quiet [$net getName]]
        if {$sta_net eq ""} continue
        set arrivals {}
        set locations {}
        foreach pin [get_pins -quiet -of_objects $sta_net -filter "direction == input"] {
            if {[dict exists $port_names [get_full_name [get_cells -of_objects $pin]]]} continue
            dict for {corner mean} $means {
                set arrival [clock_pin_arrival $pin $corner]
                if {$arrival ne ""} {
                    dict lappend arrivals $corner [expr {$arrival - $mean}]
                }
            }
            lappend locations [[[sta::sta_to_db_pin $pin] getInst] getLocation]
        }
        if {[dict size $arrivals] != [dict size $means]} continue
        set worst 0.0
        dict for {corner offsets} $arrivals {
            set offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
            if {abs($offset) > abs($worst)} { set worst $offset }
        }
        lappend leaves [list $net $locations $worst]
    }
    return $leaves
}

set report [open [file join $out_dir 5_1_cts_ports.rpt] w]
foreach clock {clk_core clk_cfg} {
    set window [expr {0.05 * [get_property [get_clocks $clock] period]}]
    set means  [clock_means $clock $corners]

    set moved 0
    set outside 0
    array unset branches
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {![dict exists $port_names [get_full_name $cell]]} continue
        set offset [port_offset $pin $means]
        if {abs($offset) <= $window} continue

        set iterm [sta::sta_to_db_pin $pin]
        set root [tree_root [$iterm getNet]]
        if {![info exists branches([$root getName])]} {
            set branches([$root getName]) [branch_leaves $root $means]
        }
        lassign [[$iterm getInst] getLocation] x y
        set best ""
        set best_offset $offset
        foreach entry $branches([$root getName]) {
            lassign $entry net locations net_offset
            if {abs($net_offset) >= abs($best_offset)} continue
            foreach location $locations {
                lassign $location load_x load_y
                if {abs($load_x - $x) + abs($load_y - $y) <= $port_radius} {
                    set best $net
                    set best_offset $net_offset
                    break
                }
            }
        }
        if {$best ne "" && abs($best_offset) < 0.6 * $window} {
            $iterm disconnect
            $iterm connect $best
            incr moved
        } else {
            incr outside
        }
    }
    estimate_parasitics -placement
    puts $report [format "%-8s window %5.1f ps  moved %d  left outside %d" $clock $window $moved $outside]
}

#----------------------------------------------------------
# port budgets against the built tree
#----------------------------------------------------------

unset_dont_use $slvt_cells
set_dont_use $dont_use_cells

# The SDC counts port delays from the register nearest the mean arrival, so
# it is read again now that the tree exists.
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

#----------------------------------------------------------
# repair at both corners
#----------------------------------------------------------

set setup_margin 10
set hold_margin  5

repair_design
repair_timing -setup -setup_margin $setup_margin

report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -scenes ff \
    > [file join $out_dir 5_1_cts_hold_before.rpt]

# The HB delay cells fall under the bar on fractional drives, but a hold
# fix needs delay and not drive, and one of them replaces several buffers.
set hold_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose
estimate_parasitics -placement

#----------------------------------------------------------
# reports
#----------------------------------------------------------

foreach clock {clk_core clk_cfg} {
    set window [expr {0.05 * [get_property [get_clocks $clock] period]}]
    foreach corner $corners {
        set mean [mean_clock_arrival $clock $corner]
        set count 0
        set outside 0
        set worst 0.0
        foreach pin [all_registers -clock $clock -clock_pins] {
            if {![dict exists $port_names [get_full_name [get_cells -of_objects $pin]]]} continue
            set arrival [clock_pin_arrival $pin $corner]
            if {$arrival eq ""} continue
            set offset [expr {$arrival - $mean}]
            if {abs($offset) > abs($worst)} { set worst $offset }
            if {abs($offset) > $window} { incr outside }
            incr count
        }
        puts $report [format "%-8s %-3s mean %6.1f ps  port registers %5d  worst offset %+6.1f ps  outside %d" \
            $clock $corner $mean $count $worst $outside]
    }
}
set means [clock_means clk_core $corners]
foreach entry $macro_clocks {
    set iterm [lindex $entry 0]
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    puts $report [format "macro    %-48s offset %+6.1f ps" [get_full_name $pin] [port_offset $pin $means]]
}
close $report

set summary [open [file join $out_dir 5_1_cts_summary.rpt] w]
foreach corner $corners {
    puts $summary [format "%-3s setup wns %8.1f ps  tns %10.1f ps  hold wns %8.1f ps  tns %10.1f ps" \
        $corner [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
        [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
close $summary

report_clock_skew > [file join $out_dir 5_1_cts_skew.rpt]
report_checks -path_delay max -group_path_count 3 -scenes ss > [file join $out_dir 5_1_cts_timing.rpt]
report_checks -path_delay min -group_path_count 3 -scenes ff >> [file join $out_dir 5_1_cts_timing.rpt]
report_design_area

write_db [file join $out_dir 5_1_cts.odb]
