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

#----------------------------------------------------------
# constraints without drivers
#----------------------------------------------------------

# The model is written from the hand-off SDC with its set_driving_cell
# lines left out. write_timing_model keeps a driving cell, and the one on
# a clock port would be counted into every arc, while the chip top
# supplies its own drivers.
set handoff_sdc [file join $::env(HANDOFF_DIR) ${design}_func.sdc]
set channel [open $handoff_sdc r]
set constraints [read $channel]
close $channel
regsub -all -line {^set_driving_cell .*\n} $constraints {} constraints

set model_sdc [file join $::env(HANDOFF_DIR) timing_model_${corner}.sdc]
set channel [open $model_sdc w]
puts -nonewline $channel $constraints
close $channel
read_sdc $model_sdc
file delete $model_sdc
read_spef [file join $out_dir 6_final.spef]

#----------------------------------------------------------
# model
#----------------------------------------------------------

write_timing_model -library_name ${design}_${corner} \
    [file join $::env(HANDOFF_DIR) ${design}_${corner}.lib]
