#==========================================================
# report_integration.tcl : figures for chip integration
#==========================================================
# openroad -exit scripts/report_integration.tcl, from the project root,
# once without REPORT_CORNER for the layout and once for each of ss tt ff

source flow/settings.tcl
set_thread_count $thread_count
suppress_message STA 1212

set final_db    [file join $out_dir 6_final.odb]
set final_spef  [file join $out_dir 6_final.spef]
set synth_stat  [file join $out_dir synth_stat.rpt]
set corner      [expr {[info exists ::env(REPORT_CORNER)] ? $::env(REPORT_CORNER) : ""}]
set report_file $::env(REPORT_FILE)

proc give_up {reason} {
    puts stderr "report_integration: cannot report, $reason"
    exit 1
}

foreach path [list $final_db $final_spef $synth_stat] {
    if {![file readable $path]} { give_up "$path is missing" }
}

set report [open $report_file w]
proc line {args} {
    global report
    puts $report [format {*}$args]
}
proc title {text} {
    global report
    puts $report ""
    puts $report $text
    puts $report [string repeat - [string length $text]]
}

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

#==========================================================
# clock insertion at one corner
#==========================================================

if {$corner ne ""} {
    if {$corner ni {ss tt ff}} { give_up "REPORT_CORNER $corner is none of ss tt ff" }
    foreach lib [concat [string map [list _SS_ _[string toupper $corner]_] $slow_libs] $macro_libs] {
        read_liberty $lib
    }
    read_db $final_db
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
    set_propagated_clock [all_clocks]
    read_spef $final_spef

    # The arrival at a clock pin is the midpoint of its early and late
    # rising arrival, which takes out the 5% derate of the constraints.
    title "Clock insertion at [string toupper $corner], pin to clock pin (ps)"
    line "%-9s %-10s %6s %8s %8s %8s  %s" clock sinks pins mean min max "earliest / latest"
    foreach clock {clk_core clk_cfg} {
        set sinks [dict create registers {} macros {}]
        foreach cell [all_registers -clock $clock -cells] {
            set inst [sta::sta_to_db_inst $cell]
            set master [$inst getMaster]
            if {![$master isBlock]} continue
            foreach lib_pin [get_lib_pins */[$master getName]/*] {
                if {[get_property $lib_pin is_clock]} {
                    dict lappend sinks macros [get_pins "[$inst getName]/[get_property $lib_pin name]"]
                }
            }
        }
        foreach pin [all_registers -clock $clock -clock_pins] {
            if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} { dict lappend sinks registers $pin }
        }

        set arrivals [dict create registers {} macros {}]
        dict for {kind pins} $sinks {
            foreach pin $pins {
                set late  [get_property $pin arrival_max_rise]
                set early [get_property $pin arrival_min_rise]
                if {$late eq "" || $early eq ""} { give_up "[get_full_name $pin] has no clock arrival" }
                dict lappend arrivals $kind [list [expr {($late + $early) / 2}] [get_full_name $pin]]
            }
        }
        dict for {kind entries} $arrivals {
            if {![llength $entries]} {
                if {$kind eq "registers"} { give_up "$clock reaches no register" }
                continue
            }
            set sorted [lsort -real -index 0 $entries]
            set total 0.0
            foreach entry $entries { set total [expr {$total + [lindex $entry 0]}] }
            set mean [expr {$total / [llength $entries]}]
            line "%-9s %-10s %6d %8.1f %8.1f %8.1f  %s / %s" $clock $kind [llength $entries] $mean \
                [lindex $sorted 0 0] [lindex $sorted end 0] [lindex $sorted 0 1] [lindex $sorted end 1]
        }
    }
    close $report
    exit 0
}

#==========================================================
# layout
#==========================================================

read_db $final_db
set block [ord::get_db_block]
if {$block eq "NULL"} { give_up "$final_db holds no block" }
set tech [[ord::get_db] getTech]
set dbu  [$block getDbUnitsPerMicron]
set die  [$block getDieArea]
set core [$block getCoreArea]

title "Outline"
foreach {name box} [list die $die core $core] {
    line "%-5s %8.3f x %8.3f um  at (%.3f, %.3f)  area %10.2f um2  height to width %.4f" $name \
        [microns [$box dx]] [microns [$box dy]] [microns [$box xMin]] [microns [$box yMin]] \
        [expr {[microns [$box dx]] * [microns [$box dy]]}] [expr {double([$box dy]) / [$box dx]}]
}
line "margins  west %.3f  east %.3f  south %.3f  north %.3f um" \
    [microns [expr {[$core xMin] - [$die xMin]}]] [microns [expr {[$die xMax] - [$core xMax]}]] \
    [microns [expr {[$core yMin] - [$die yMin]}]] [microns [expr {[$die yMax] - [$core yMax]}]]

#----------------------------------------------------------
# layers
#----------------------------------------------------------

title "Layers"
set routing_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} { lappend routing_layers [$layer getName] }
}
line "technology routing layers  %s" $routing_layers
set min_level [$block getMinRoutingLayer]
set max_level [$block getMaxRoutingLayer]
if {$min_level > 0 && $max_level > 0} {
    line "signal routing            %s to %s" [[$tech findRoutingLayer $min_level] getName] \
        [[$tech findRoutingLayer $max_level] getName]
}

#----------------------------------------------------------
# macros and keep-outs
#----------------------------------------------------------

title "Macros (lower left corner, um)"
line "%-44s %-18s %9s %9s %6s %16s" instance master x y orient size
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    lappend macros $inst
    lassign [$inst getLocation] x y
    line "%-44s %-18s %9.3f %9.3f %6s %7.2f x %6.2f" [string map {\\ {}} [$inst getName]] [$master getName] \
        [microns $x] [microns $y] [$inst getOrient] [microns [$master getWidth]] [microns [$master getHeight]]
}

# Clearance from each macro to the nearest row on each side, which is
# what keeps standard cells out of the pin channels and halos.
set gaps {west {} east {} south {} north {}}
foreach inst $macros {
    set box [$inst getBBox]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]} {
            if {[$row_box xMax] <= [$box xMin]} { dict lappend gaps west [expr {[$box xMin] - [$row_box xMax]}] }
            if {[$row_box xMin] >= [$box xMax]} { dict lappend gaps east [expr {[$row_box xMin] - [$box xMax]}] }
        }
        if {[$row_box xMin] < [$box xMax] && [$row_box xMax] > [$box xMin]} {
            if {[$row_box yMax] <= [$box yMin]} { dict lappend gaps south [expr {[$box yMin] - [$row_box yMax]}] }
            if {[$row_box yMin] >= [$box yMax]} { dict lappend gaps north [expr {[$row_box yMin] - [$box yMax]}] }
        }
    }
}
title "Keep-outs"
line "placement blockages %d, routing obstructions %d" [llength [$block getBlockages]] [llength [$block getObstructions]]
set halos 0
foreach inst $macros { if {[$inst getHalo] ne "NULL"} { incr halos } }
line "macro halos in the database %d" $halos
dict for {side values} $gaps {
    if {[llength $values]} {
        line "nearest row %-5s of a macro %7.3f um" $side [microns [tcl::mathfunc::min {*}$values]]
    }
}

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

# Edge and position along it: y for the west and east edges, x for the
# north and south edges.
set groups {}
set edge_layers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    if {[$box xMin] == [$die xMin]} {
        set edge west
        set position [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    } elseif {[$box yMax] == [$die yMax]} {
        set edge north
        set position [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    } elseif {[$box xMax] == [$die xMax]} {
        set edge east
        set position [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    } elseif {[$box yMin] == [$die yMin]} {
        set edge south
        set position [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    } else {
        give_up "pin [$bterm getName] is on no die edge"
    }
    set layers [pin_layers $bterm]
    if {[llength $layers] != 1} { give_up "pin [$bterm getName] has shapes on $layers" }
    regsub {\[\d+\]$} [$bterm getName] {} group
    dict lappend groups [list $edge $group] [list $position [$bterm getName] $layers]
    dict lappend edge_layers $edge $layers
}

title "Pins by edge and layer"
dict for {edge layers} $edge_layers {
    set counts {}
    foreach layer $layers { dict incr counts $layer }
    set positions {}
    dict for {key pins} $groups {
        if {[lindex $key 0] ne $edge} continue
        foreach pin $pins { lappend positions [lindex $pin 0] }
    }
    set low  [tcl::mathfunc::min {*}$positions]
    set high [tcl::mathfunc::max {*}$positions]
    set step [expr {[llength $positions] > 1 ? ($high - $low) / ([llength $positions] - 1) : 0}]
    line "%-6s %5d pins  %-14s from %8.3f to %8.3f um, mean step %.3f um" $edge [llength $layers] $counts $low $high $step
}

# West and east groups run north to south, north and south groups west to
# east, each as its first pin lies.
title "Pin groups in order along each edge (um)"
line "%-6s %-15s %5s %-7s %-17s %9s %-17s %9s" edge group pins layers first at last at
foreach edge [dict keys $edge_layers] {
    set decreasing [expr {$edge in {west east}}]
    set rows {}
    dict for {key pins} $groups {
        lassign $key pin_edge group
        if {$pin_edge ne $edge} continue
        set ordered [lsort -real -index 0 {*}[expr {$decreasing ? "-decreasing" : ""}] $pins]
        set layers {}
        foreach pin $pins { lappend layers [lindex $pin 2] }
        lappend rows [list [lindex $ordered 0 0] $group [llength $pins] [lsort -unique $layers] \
                          [lindex $ordered 0 1] [lindex $ordered end 1] [lindex $ordered end 0]]
    }
    foreach row [lsort -real -index 0 {*}[expr {$decreasing ? "-decreasing" : ""}] $rows] {
        lassign $row first group count layers first_name last_name last
        line "%-6s %-15s %5d %-7s %-17s %9.3f %-17s %9.3f" $edge $group $count [join $layers ,] \
            $first_name $first $last_name $last
    }
}

#----------------------------------------------------------
# supply
#----------------------------------------------------------

title "Supply pins"
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { give_up "no $name pin" }
    set shapes 0
    foreach bpin [$bterm getBPins] { incr shapes [llength [$bpin getBoxes]] }
    line "%-4s %-6s %3d shapes on %s" $name [$bterm getSigType] $shapes [pin_layers $bterm]
}

# A strap reaches an edge when it ends on the die boundary, where the chip
# grid can join it.
title "M7 straps (um)"
line "%-4s %9s %7s %9s %9s  %s" net centre width bottom top edges
set m7 [$tech findLayer M7]
foreach name {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m7} continue
            set width [expr {[$box xMax] - [$box xMin]}]
            if {[$box yMax] - [$box yMin] < $width} continue
            lappend straps [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                                 [microns $width] [microns [$box yMin]] [microns [$box yMax]]]
        }
    }
    if {![llength $straps]} { give_up "$name has no M7 strap" }
    set straps [lsort -real -index 0 $straps]
    set centres {}
    set reach {south 0 north 0}
    foreach strap $straps {
        lassign $strap centre width bottom top
        set edges {}
        if {$bottom == [microns [$die yMin]]} { lappend edges south }
        if {$top == [microns [$die yMax]]} { lappend edges north }
        foreach edge $edges { dict incr reach $edge }
        line "%-4s %9.3f %7.3f %9.3f %9.3f  %s" $name $centre $width $bottom $top [join $edges " "]
        lappend centres $centre
    }
    set steps {}
    for {set index 1} {$index < [llength $centres]} {incr index} {
        lappend steps [format %.3f [expr {[lindex $centres $index] - [lindex $centres [expr {$index - 1}]]}]]
    }
    line "%-4s %d straps, pitch %s um, %d reach the south edge, %d the north edge" $name [llength $centres] \
        [lsort -unique $steps] [dict get $reach south] [dict get $reach north]
}

#----------------------------------------------------------
# scan chains
#----------------------------------------------------------

# Follows a clock net back through buffers and clock gates to its port.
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
        set cell [[$driver getMaster] getName]
        if {[string match ICG* $cell]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[string match BUF* $cell]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# The next scan element behind a net, through repair buffers and inverters
proc scan_next {net} {
    set found {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {[dict exists $seen $current]} continue
        dict set seen $current 1
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            set pin  [[$iterm getMTerm] getName]
            if {[string match SDF* $cell] && $pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[string match DLL* $cell] && $pin eq "D"} {
                lappend found [list latch $inst]
            } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend queue $output }
            }
        }
    }
    return $found
}

title "Scan chains"
line "%-6s %-12s %-13s %6s %8s  %s" chain input output flops lockups "flops by clock, in shift order"
set chain 0
while {[set scan_in [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
    set net [$scan_in getNet]
    if {$net eq "NULL"} { give_up "scan_in\[$chain\] is open" }
    set flops 0
    set lockups 0
    set domains {}
    while {1} {
        set next [scan_next $net]
        if {[llength $next] != 1} { give_up "chain $chain splits or stops after $flops flops" }
        lassign [lindex $next 0] kind object
        if {$kind eq "port"} break
        if {$kind eq "latch"} {
            incr lockups
            set net [[$object findITerm Q] getNet]
            continue
        }
        set domain [clock_port [[$object findITerm CLK] getNet]]
        if {[lindex $domains end-1] eq $domain} {
            lset domains end [expr {[lindex $domains end] + 1}]
        } else {
            lappend domains $domain 1
        }
        incr flops
        set net [[$object findITerm QN] getNet]
        if {$net eq "NULL"} { give_up "chain $chain stops at [$object getName]" }
    }
    line "%-6d %-12s %-13s %6d %8d  %s" $chain "scan_in\[$chain\]" $object $flops $lockups $domains
    incr chain
}
if {$chain == 0} { give_up "no scan_in port" }

#==========================================================
# instance counts
#==========================================================

# Synthesis counts come from the Yosys statistics of 1_synth.v, by master.
proc synth_class {cell} {
    switch -glob -- $cell {
        fake*  { return macro }
        DFF*   { return flop }
        ICG*   { return clock_gate }
        TIE*   { return tie }
        BUF*   { return buffer }
        default { return logic }
    }
}

set synth_counts {}
set synth_total ""
set channel [open $synth_stat]
foreach text [split [read $channel] "\n"] {
    if {[regexp {^\s*(\d+)\s+\S+\s+cells$} $text -> count]} {
        set synth_total $count
    } elseif {[regexp {^\s*(\d+)\s+\S+\s+(\S+_ASAP7_75t_\S+|fake\S+)$} $text -> count cell]} {
        dict incr synth_counts [synth_class $cell] $count
    }
}
close $channel
set synth_sum 0
dict for {class count} $synth_counts { incr synth_sum $count }
if {$synth_total eq "" || $synth_sum != $synth_total} {
    give_up "$synth_stat gives [expr {$synth_total eq "" ? "no" : $synth_total}] cells, its cell lines $synth_sum"
}

# Final classes by master type first, then by the instance names that the
# clock tree, scan and repair steps give the cells they add. The rest keep
# their synthesis names and are counted by master as at synthesis.
set added_names {
    clock_tree   {clkbuf_* delaybuf_* clk_core_port_buffer* clk_cfg_port_buffer* clk_cfg_delay_buffer* macro_clock_buffer*}
    scan_lockup  {scan_lockup_*}
    scan_output  {scan_out_driver_*}
    hold_buffer  {hold*}
    port_buffer  {input* output*}
    repair       {place* load_slew* wire* rebuffer* split*}
}
proc final_class {inst} {
    global added_names
    set master [$inst getMaster]
    if {[$master isBlock]} { return macro }
    switch -- [$master getType] {
        CORE_WELLTAP { return tap }
        CORE_SPACER  { return [expr {[string match DECAP* [$master getName]] ? "decap" : "filler"}] }
    }
    set name [$inst getName]
    dict for {class patterns} $added_names {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { return $class }
        }
    }
    set cell [$master getName]
    if {[string match SDF* $cell]} { return flop }
    return [synth_class $cell]
}

set final_counts {}
foreach inst [$block getInsts] { dict incr final_counts [final_class $inst] }

title "Instances by class"
line "%-14s %10s %10s" class synthesis final
set classes {flop clock_gate macro tie buffer logic clock_tree scan_lockup scan_output hold_buffer port_buffer repair tap decap filler}
dict for {class count} $final_counts {
    if {$class ni $classes} { give_up "class $class is not reported" }
}
set totals {synthesis 0 final 0 placed 0}
foreach class $classes {
    set before [expr {[dict exists $synth_counts $class] ? [dict get $synth_counts $class] : 0}]
    set after  [expr {[dict exists $final_counts $class] ? [dict get $final_counts $class] : 0}]
    line "%-14s %10d %10d" $class $before $after
    dict incr totals synthesis $before
    dict incr totals final $after
    if {$class ni {decap filler}} { dict incr totals placed $after }
}
line "%-14s %10d %10d" total [dict get $totals synthesis] [dict get $totals final]
line "%-30s %10d" "final without decaps, fillers" [dict get $totals placed]
line "%-30s %10d" "final without taps either" [expr {[dict get $totals placed] - [dict get $final_counts tap]}]

close $report
