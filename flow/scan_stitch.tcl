#==========================================================
# scan_stitch.tcl : scan chains stitched by placement
#==========================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

#----------------------------------------------------------
# scan flops and their clock domains
#----------------------------------------------------------

# Follows a clock net back through clock gates and buffers to its port.
proc clock_port {net} {
    for {set step 0} {$step < 32 && $net ne "NULL"} {incr step} {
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
        } elseif {[string match BUF* $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc inst_center {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set domains {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {$port eq ""} {
        error "scan: [$inst getName] has no clock from a port"
    }
    dict lappend domains $port $inst
}

#----------------------------------------------------------
# stitch order
#----------------------------------------------------------

# Each domain is walked as one serpentine in strips from north to south,
# the smaller domain first, so that exactly one chain changes domain. The
# chains are consecutive slices of that walk, equal to within one flop.
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
set walk {}
set sizes {}
dict for {port insts} $domains { lappend sizes [list $port [llength $insts]] }
foreach entry [lsort -integer -index 1 $sizes] {
    set port [lindex $entry 0]
    set keyed {}
    foreach inst [dict get $domains $port] {
        lassign [inst_center $inst] x y
        set strip [expr {int(($die_top - $y) / $scan_strip_height)}]
        set along [expr {$strip % 2 ? -$x : $x}]
        lappend keyed [list $strip $along $inst]
    }
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend walk [list [lindex $item 2] $port]
    }
}

set flop_count [llength $walk]
set base  [expr {$flop_count / $scan_chain_count}]
set extra [expr {$flop_count % $scan_chain_count}]
puts "scan: $flop_count scan flops in [dict size $domains] domains, $scan_chain_count chains of $base or [expr {$base + 1}]"

#----------------------------------------------------------
# connections
#----------------------------------------------------------

set lockup_master [[ord::get_db] findMaster $lockup_cell]
set buffer_master [[ord::get_db] findMaster $scan_buffer]
set invert_master [[ord::get_db] findMaster $scan_inverter]

proc output_net {inst pin name} {
    global block
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create $block $name]
    }
    return [$iterm getNet]
}

proc place_beside {inst reference} {
    global dbu
    lassign [inst_center $reference] x y
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
}

# Removes a cell that drove a net no longer used, and any tie cell left
# without a load behind it.
proc remove_unused_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    if {[llength [$net getBTerms]] > 0} return
    set drivers {}
    foreach iterm [$net getITerms] { lappend drivers [$iterm getInst] }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs { remove_unused_driver $input }
    }
}

set report [open [file join $out_dir scan_chains.rpt] w]
puts $report [format "%-6s %6s %8s %-28s  %s" chain flops lockups output_cell domains]
set order [open [file join $out_dir scan_chains.txt] w]

set next 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set length [expr {$base + ($chain < $extra ? 1 : 0)}]
    set members [lrange $walk $next [expr {$next + $length - 1}]]
    incr next $length

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {[$scan_in getNet] eq "NULL"} {
        $scan_in connect [odb::dbNet_create $block "scan_in\[$chain\]"]
    }
    set previous_net    [$scan_in getNet]
    set previous_inst   ""
    set previous_domain ""
    set lockups 0
    set chain_domains {}

    set index 0
    foreach member $members {
        lassign $member inst domain
        if {$previous_inst ne "" && $domain ne $previous_domain} {
            # A lockup latch, open while the launching clock is low, holds
            # the last bit of one domain for half a cycle so the next domain
            # can capture it with either clock early.
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_${index}"]
            [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
            [$latch findITerm D] connect $previous_net
            set previous_net [output_net $latch Q "scan_lockup_${chain}_${index}_q"]
            place_beside $latch $inst
            incr lockups
        }
        [$inst findITerm SI] connect $previous_net
        set previous_net [output_net $inst QN "scan_chain_${chain}_${index}_qn"]
        set previous_inst $inst
        set previous_domain $domain
        if {$domain ni $chain_domains} { lappend chain_domains $domain }
        puts $order "$chain [$inst getName]"
        incr index
    }

    # SDFH has only QN, so every stage inverts. An inverter at the end of
    # an odd chain makes every chain non-inverting from scan_in to scan_out.
    set inverted [expr {$length % 2}]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$scan_out getNet]
    $scan_out disconnect
    if {$old_net ne "NULL"} { remove_unused_driver $old_net }
    set out_name "scan_out\[$chain\]"
    if {[$block findNet $out_name] ne "NULL"} { set out_name "scan_out_${chain}_port" }
    set out_net [odb::dbNet_create $block $out_name]
    $scan_out connect $out_net
    set driver_master [expr {$inverted ? $invert_master : $buffer_master}]
    set driver [odb::dbInst_create $block $driver_master "scan_out_driver_${chain}"]
    [$driver findITerm A] connect $previous_net
    [$driver findITerm Y] connect $out_net
    place_beside $driver $previous_inst

    puts $report [format "%-6d %6d %8d %-28s  %s" $chain $length $lockups [$driver_master getName] $chain_domains]
}
close $report
close $order
