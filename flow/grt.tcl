#==========================================================
# grt.tcl : global route and repair on routed estimates
#==========================================================
# openroad -exit flow/grt.tcl, from the project root

source flow/settings.tcl
set_thread_count $thread_count
suppress_message STA 1212

#----------------------------------------------------------
# design and corners
#----------------------------------------------------------

define_corners ss ff
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty -corner ss $lib
}
foreach lib [concat [string map {_SS_ _FF_} $slow_libs] $macro_libs] {
    read_liberty -corner ff $lib
}
read_db [file join $out_dir 5_1_cts.odb]

set ::clock_tree_built 1
read_sdc constraints/func.sdc

# scan_en is left free so that shift paths are repaired with the
# functional ones. It changes only between shift and capture at the 10 ns
# tester period, so its paths get ten clk_core cycles instead of one.
unset_case_analysis [get_ports scan_en]
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold -end 9 -from [get_ports scan_en]
set_propagated_clock [all_clocks]

set_parasitics
set_dont_use $dont_use_cells

#----------------------------------------------------------
# global route
#----------------------------------------------------------

set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} \
                   -clock  ${min_clock_layer}-${max_routing_layer}

# At the stock 0.25 on every layer the first detailed route pass left over
# 10,000 markers, mostly on M2 and M3, while M5 to M7 stayed under 15% used.
# Larger reductions on the pin layers move wires upward.
set layer_adjustments {
    M2 0.50
    M3 0.40
    M4 0.25
    M5 0.20
    M6 0.20
    M7 0.20
}
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set congestion_report [file join $out_dir 5_2_grt_congestion.rpt]
pin_access
global_route -congestion_report_file $congestion_report -verbose
estimate_parasitics -global_routing

set report [open [file join $out_dir 5_2_grt_summary.rpt] w]
foreach corner {ss ff} {
    puts $report [format "before repair %-3s setup wns %8.1f ps  tns %10.1f ps  hold wns %8.1f ps  tns %10.1f ps" \
        $corner [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
        [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}

#----------------------------------------------------------
# repair on global route parasitics
#----------------------------------------------------------

set setup_margin 5
set hold_margin  10

repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin

# HB delay cells serve hold repair only, as in the clock tree stage.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report

#----------------------------------------------------------
# antennas
#----------------------------------------------------------

# The seven-metal LEF carries no antenna rules, so this finds nothing today.
# It stays so that rules added to the technology are repaired here.
if {[check_antennas]} {
    repair_antennas
    check_placement -verbose
}

#----------------------------------------------------------
# reports
#----------------------------------------------------------

estimate_parasitics -global_routing
foreach corner {ss ff} {
    puts $report [format "after repair  %-3s setup wns %8.1f ps  tns %10.1f ps  hold wns %8.1f ps  tns %10.1f ps" \
        $corner [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
        [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
close $report

report_checks -path_delay max -group_path_count 3 -scenes ss > [file join $out_dir 5_2_grt_timing.rpt]
report_checks -path_delay min -group_path_count 3 -scenes ff >> [file join $out_dir 5_2_grt_timing.rpt]
report_design_area

write_db [file join $out_dir 5_2_grt.odb]
