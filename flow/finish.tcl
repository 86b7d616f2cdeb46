#==========================================================
# finish.tcl : fill, extraction and routed timing
#==========================================================
# openroad -exit flow/finish.tcl, from the project root

source flow/settings.tcl
set_thread_count $thread_count
suppress_message STA 1212

define_corners ss ff
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty -corner ss $lib
}
foreach lib [concat [string map {_SS_ _FF_} $slow_libs] $macro_libs] {
    read_liberty -corner ff $lib
}
read_db [file join $out_dir 5_3_route.odb]

#----------------------------------------------------------
# fill
#----------------------------------------------------------

# The rows were filled before routing. Any gap left by antenna repair is
# closed with plain fillers, which have no metal and can follow the router.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
filler_placement -prefix FILLER_ $fill_cells
global_connect
check_placement -verbose

# The router's patches are lost in extraction, so the database is written
# first.
write_db [file join $out_dir 6_1_finish.odb]

#----------------------------------------------------------
# extraction
#----------------------------------------------------------

set rcx_rules [file join $platform_dir rcx_patterns.rules]
set spef      [file join $out_dir 6_1_finish.spef]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $spef

#----------------------------------------------------------
# timing at both corners
#----------------------------------------------------------

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef -corner ss $spef
read_spef -corner ff $spef

set report [open [file join $out_dir 6_1_finish_summary.rpt] w]
foreach corner {ss ff} {
    puts $report [format "%-3s setup wns %8.1f ps  tns %10.1f ps  hold wns %8.1f ps  tns %10.1f ps" \
        $corner [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
        [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
puts $report [format "max slew violations %d  max capacitance violations %d" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
close $report

report_checks -path_delay max -group_path_count 3 -scenes ss > [file join $out_dir 6_1_finish_timing.rpt]
report_checks -path_delay min -group_path_count 3 -scenes ff >> [file join $out_dir 6_1_finish_timing.rpt]
report_design_area
