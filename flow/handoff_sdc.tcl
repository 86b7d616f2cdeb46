#==========================================================
# handoff_sdc.tcl : resolved constraints of one mode
#==========================================================
# openroad -exit flow/handoff_sdc.tcl, from the project root, with MODE

source flow/settings.tcl
set_thread_count $thread_count
suppress_message STA 1212

set mode $::env(MODE)
set sdc_file [file join constraints ${mode}.sdc]
set out_file [file join $::env(HANDOFF_DIR) ${design}_${mode}.sdc]

#----------------------------------------------------------
# layout at the slow corner
#----------------------------------------------------------

read_libraries
read_db [file join $out_dir 6_final.odb]
read_spef [file join $out_dir 6_final.spef]

#----------------------------------------------------------
# constraints
#----------------------------------------------------------

# The port budgets take the register nearest the mean clock arrival at SS
# as their reference pin. The fast corner keeps the same pin, so its port
# slacks can differ by a few ps from a session that picks its own.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

file mkdir $::env(HANDOFF_DIR)
set raw_file $out_file.raw
write_sdc -no_timestamp -digits 3 $raw_file

#----------------------------------------------------------
# hand-off header
#----------------------------------------------------------

set channel [open $raw_file r]
set body [read $channel]
close $channel
file delete $raw_file

set channel [open $out_file w]
puts $channel "# ${design}, $mode mode, for the routed netlist and its SPEF."
puts $channel "# Written by flow/handoff_sdc.tcl from $sdc_file."
puts $channel "set_units -time ps -capacitance fF"
puts -nonewline $channel $body
close $channel
puts "handoff_sdc: wrote $out_file"
