#==========================================================
# timing_model.tcl : Liberty view of the block, one corner
#==========================================================
# openroad -exit flow/timing_model.tcl, from the project root, with CORNER

source flow/settings.tcl
set_thread_count $thread_count
suppress_message STA 1212

# One corner a session. With several corners loaded, the fast view takes
# the slow corner's clock-to-output and hides hold misses at the chip top.
set corner $::env(CORNER)
set corner_tag [dict get {ss _SS_ tt _TT_ ff _FF_} $corner]
foreach lib [concat [string map [list _SS_ $corner_tag] $slow_libs] $macro_libs] {
    read_liberty $lib
}
read_db [file join $out_dir 6_final.odb]

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef [file join $out_dir 6_final.spef]

# The model is written without the port drivers and loads, which the chip
# top supplies. A driving cell left on the clock port would be counted
# into every arc.
set_drive 0 [all_inputs]
set_load 0 [all_outputs]
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(HANDOFF_DIR)
write_timing_model -library_name ${design}_${corner} \
    [file join $::env(HANDOFF_DIR) ${design}_${corner}.lib]
