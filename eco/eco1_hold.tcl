#==========================================================
# eco1_hold.tcl : hold round on the extracted layout
#==========================================================
# openroad -exit eco/eco1_hold.tcl, from the project root

set eco_step hold
source eco/eco1_common.tcl

set spef [file join $eco_dir $::env(ECO1_IN).spef]
eco_read [file join $eco_dir $::env(ECO1_IN).odb] $spef
set summary [open [file join $eco_dir eco1_summary.rpt] a]
puts $summary [timing_line extract]

# repair_timing estimates every net from placement, clock nets included,
# and in the first route that put its hold figures up to 8 ps above the
# extracted ones. Here each endpoint below the margin on the extracted
# parasitics gets a delay cell ahead of its pin instead, grown until the
# pin meets the margin, while its setup slack keeps a reserve.
set target        $::env(ECO1_HOLD_MARGIN)
set setup_reserve 60
set delay_cells   {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

set spacers [take_spacers]
set before  [instance_states]
global_route -start_incremental
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set added 0
set held  {}
for {set pass 1} {$pass <= 3} {incr pass} {
    set ends [find_timing_paths -path_delay min -scenes ff -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $target]
    set names {}
    foreach end $ends { lappend names [get_full_name [$end pin]] }
    if {[llength $names] == 0} break
    foreach name $names {
        set pin [get_pins $name]
        if {[get_property $pin slack_min] >= $target} continue
        if {[get_property $pin slack_max] < $setup_reserve} {
            dict set held $name [get_property $pin slack_min]
            continue
        }
        set load [$block findITerm $name]
        set box  [[$load getInst] getBBox]
        set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
        set cell_name eco1_hold_$added
        insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins $name -location $location \
            -buffer_name $cell_name -net_name eco1_hold_net_$added
        incr added
        set inst [$block findInst $cell_name]
        foreach cell [lrange $delay_cells 1 end] {
            if {[get_property $pin slack_min] >= $target} break
            if {[get_property $pin slack_max] < $setup_reserve} break
            $inst swapMaster [$db findMaster $cell]
        }
    }
}
foreach {name slack} $held {
    puts $summary [format "hold    %s left at %.1f ps, setup slack below the %d ps reserve" $name $slack $setup_reserve]
}

legalize_changed $before
set cleared [clear_touched $before]
global_route -end_incremental
lassign [restore_spacers $spacers] restored filled
puts $summary [format "hold    %d delay cells, %d nets cleared, spacers restored %d of %d, fillers %d" \
    $added $cleared $restored [llength $spacers] $filled]
puts $summary [timing_line expect]
close $summary

write_db [file join $eco_dir $::env(ECO1_OUT).odb]
