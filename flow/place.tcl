#==========================================================
# place.tcl : placement, scan stitch and repair at SS
#==========================================================

source flow/settings.tcl
set_thread_count $thread_count
suppress_message STA 1212

read_libraries
read_db [file join $out_dir 3_pdn.odb]
read_sdc constraints/func.sdc

# scan_en is left free in the flow so that shift paths are timed and
# repaired with the functional ones. Sign-off holds it by case analysis.
unset_case_analysis [get_ports scan_en]

# scan_en changes only between shift and capture, at the 10 ns tester
# period, so its paths are held to 70% of that period here instead of one
# clk_core cycle. Their hold checks stay as they are.
set_max_delay 7000 -from [get_ports scan_en]

set_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} \
                   -clock  ${min_clock_layer}-${max_routing_layer}

#----------------------------------------------------------
# global placement
#----------------------------------------------------------

set_placement_padding -global -left $cell_padding -right $cell_padding
global_placement -timing_driven -routability_driven -density $place_density

#----------------------------------------------------------
# scan chains
#----------------------------------------------------------

source flow/scan_stitch.tcl

#----------------------------------------------------------
# repair
#----------------------------------------------------------

estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

repair_timing -setup

#----------------------------------------------------------
# detailed placement
#----------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

write_db [file join $out_dir 4_place.odb]

#----------------------------------------------------------
# reports
#----------------------------------------------------------

estimate_parasitics -placement

set timing_report [file join $out_dir place_timing.rpt]
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} > $timing_report
report_checks -path_delay min -group_path_count 3 >> $timing_report

# Worst and total negative slack by capturing clock. A path object lives
# only until the next search, so each slack is read at once.
set summary [open [file join $out_dir place_summary.rpt] w]
foreach clock {clk_core clk_cfg} {
    set worst [[lindex [find_timing_paths -path_group $clock -path_delay max -group_path_count 1] 0] slack]
    set total 0.0
    foreach path [find_timing_paths -path_group $clock -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        set total [expr {$total + [$path slack]}]
    }
    puts $summary [format "%-10s wns %8.1f ps  tns %10.1f ps" $clock \
        [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
}

# The worst endpoints of each path group, by the units at the two ends
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[regexp {^(g_lane\[\d+\]\.u_lane|u_\w+)[./]} $name -> unit]} { return $unit }
    if {[string first / $name] < 0} { return port }
    return top
}
set stages {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
    set key "[unit_of [[[$path path] start_path] pin]] -> [unit_of [$path pin]]"
    set slack [sta::time_sta_ui [$path slack]]
    if {[dict exists $stages $key]} {
        lassign [dict get $stages $key] count worst
        dict set stages $key [list [incr count] [expr {min($worst, $slack)}]]
    } else {
        dict set stages $key [list 1 $slack]
    }
}
set rows {}
dict for {key value} $stages { lappend rows [list $key {*}$value] }
foreach row [lsort -real -index 2 $rows] {
    puts $summary [format "%-44s %6d endpoints  worst %8.1f ps" {*}$row]
}

# Cell counts and threshold voltage mix
set counts {instances 0 flops 0 taps 0 slvt 0 macros 0}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    dict incr counts instances
    if {[string match SDF* $master] || [string match DFF* $master]} { dict incr counts flops }
    if {$master eq $tap_cell} { dict incr counts taps }
    if {[string match *_SL $master]} { dict incr counts slvt }
    if {[[$inst getMaster] isBlock]} { dict incr counts macros }
}
dict for {name count} $counts {
    puts $summary [format "%-10s %d" $name $count]
}
puts $summary [format "%-10s %.1f%% of instances" slvt_share [expr {100.0 * [dict get $counts slvt] / [dict get $counts instances]}]]
close $summary

report_design_area
report_worst_slack -max
report_tns -max

#----------------------------------------------------------
# picture
#----------------------------------------------------------

file mkdir [file dirname $::env(PLACED_IMAGE)]
save_image -resolution 0.2 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    $::env(PLACED_IMAGE)
