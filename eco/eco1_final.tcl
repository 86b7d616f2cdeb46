#==========================================================
# eco1_final.tcl : final views of release 1.1
#==========================================================
# openroad -exit eco/eco1_final.tcl, from the project root

set eco_step final
source eco/eco1_common.tcl

set spef [file join $eco_dir $::env(ECO1_IN).spef]
eco_read [file join $eco_dir $::env(ECO1_IN).odb] $spef
set summary [open [file join $eco_dir eco1_summary.rpt] a]

# Taps, decaps and fillers have no function and stay out of the netlist.
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical_cells [$master getName]
        }
    }
}
write_db [file join $eco_dir 6_final.odb]
write_def [file join $eco_dir 6_final.def]
write_verilog -remove_cells $physical_cells [file join $eco_dir 6_final.v]
# The copy takes the date of its own writing, or make would find it older
# than the stage's digest and run the stage again.
file copy -force $spef [file join $eco_dir 6_final.spef]
file mtime [file join $eco_dir 6_final.spef] [clock seconds]

set_case_analysis 0 [get_ports scan_en]
puts $summary [timing_line after]
close $summary
report_checks -path_delay max -group_path_count 3 -scenes ss > [file join $eco_dir 6_final_timing.rpt]
report_checks -path_delay min -group_path_count 3 -scenes ff >> [file join $eco_dir 6_final_timing.rpt]
report_design_area
