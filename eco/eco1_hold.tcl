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

set spacers [take_spacers]
set before  [instance_states]
global_route -start_incremental
# Only endpoints that the route left below the trigger are mended, so a
# route that kept the margin needs no second route.
set added [hold_fix $::env(ECO1_HOLD_MARGIN) $::env(ECO1_HOLD_TRIGGER) $summary]

legalize_changed $before
set cleared [clear_touched $before]
global_route -end_incremental
lassign [restore_spacers $spacers] restored filled
puts $summary [format "hold    %d delay cells, %d nets cleared, spacers restored %d of %d, fillers %d" \
    $added $cleared $restored [llength $spacers] $filled]
puts $summary [timing_line expect]
close $summary

write_db [file join $eco_dir $::env(ECO1_OUT).odb]
