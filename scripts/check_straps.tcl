#==========================================================
# check_straps.tcl : power strap track share on M6 and M7
#==========================================================

set track_limits {M6 0.10 M7 0.20}
set design_file build/flow/6_final.odb
if {[info exists ::env(CHECK_DESIGN)]} { set design_file $::env(CHECK_DESIGN) }

if {![file exists $design_file]} {
    puts "check_straps ERROR: cannot run, $design_file does not exist"
    exit 2
}
read_db $design_file

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

#----------------------------------------------------------
# supply shapes per layer
#----------------------------------------------------------

# Every non-via shape of a supply net is clipped to the core and weighted
# by its length over the core, so a strap cut short by a macro counts for
# the part that it covers.
proc strap_share {layer} {
    global block core

    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    if {$vertical} {
        set across_low  [$core xMin]
        set across_high [$core xMax]
        set along_low   [$core yMin]
        set along_high  [$core yMax]
    } else {
        set across_low  [$core yMin]
        set across_high [$core yMax]
        set along_low   [$core xMin]
        set along_high  [$core xMax]
    }
    set pitch     [$layer getPitch]
    set min_width [$layer getWidth]
    set tracks    [expr {($across_high - $across_low) / $pitch}]
    set core_length [expr {double($along_high - $along_low)}]

    set straps  0
    set width   0.0
    set blocked 0.0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                if {$vertical} {
                    set low   [expr {max([$box xMin], $across_low)}]
                    set high  [expr {min([$box xMax], $across_high)}]
                    set start [expr {max([$box yMin], $along_low)}]
                    set end   [expr {min([$box yMax], $along_high)}]
                } else {
                    set low   [expr {max([$box yMin], $across_low)}]
                    set high  [expr {min([$box yMax], $across_high)}]
                    set start [expr {max([$box xMin], $along_low)}]
                    set end   [expr {min([$box xMax], $along_high)}]
                }
                if {$high <= $low || $end <= $start} continue
                set strap_width [expr {$high - $low}]
                set weight [expr {($end - $start) / $core_length}]

                # A signal wire beside a wide strap keeps the wide spacing,
                # so the tracks lost are those within that spacing of either
                # edge, as the strap plan counts them.
                set spacing [$layer getSpacing $strap_width [expr {$end - $start}]]
                set lost [expr {ceil(double($strap_width + 2 * $spacing + $min_width) / $pitch)}]

                incr straps
                set width   [expr {$width + $strap_width * $weight}]
                set blocked [expr {$blocked + $lost * $weight}]
            }
        }
    }
    return [list $straps [expr {$width / ($pitch * $tracks)}] [expr {$blocked / $tracks}] $tracks]
}

#----------------------------------------------------------
# share against the limits
#----------------------------------------------------------

puts [format "%-6s %7s %8s %12s %14s %6s" layer shapes tracks "width share" "tracks lost" limit]
set failures {}
foreach {name limit} $track_limits {
    set layer [$tech findLayer $name]
    lassign [strap_share $layer] straps width_share blocked_share tracks
    puts [format "%-6s %7d %8d %11.2f%% %13.2f%% %5.0f%%" $name $straps $tracks \
              [expr {100 * $width_share}] [expr {100 * $blocked_share}] [expr {100 * $limit}]]
    if {$straps == 0} {
        lappend failures "no supply strap on $name"
    } elseif {$width_share > $limit || $blocked_share > $limit} {
        lappend failures [format "%s straps take %.2f%% of the width and %.2f%% of the tracks, limit %.0f%%" \
                              $name [expr {100 * $width_share}] [expr {100 * $blocked_share}] [expr {100 * $limit}]]
    }
}

if {[llength $failures] > 0} {
    puts "check_straps FAIL: [join $failures {; }]"
    exit 1
}
puts "check_straps PASS: M6 and M7 within their track share"
