#==========================================================
# check_handoff.tcl : hand-off SDC read on the hand-off netlist
#==========================================================
# sta -no_init -exit scripts/check_handoff.tcl, with MODE and CORNER (SS, FF)

set design      lumajang_hte
set handoff_dir $::env(HANDOFF_DIR)
set mode        $::env(MODE)
set corner      $::env(CORNER)
set sdc_file    [file join $handoff_dir ${design}_${mode}.sdc]
if {[info exists ::env(CHECK_SDC)]} { set sdc_file $::env(CHECK_SDC) }
set label       "$mode [string tolower $corner]"
suppress_msg 1212

proc give_up {message} {
    puts "check_handoff ERROR: cannot run, $message"
    exit 2
}

#----------------------------------------------------------
# kit Liberty, netlist and parasitics
#----------------------------------------------------------

set lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
set libs {}
foreach flavor {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        set found [glob -nocomplain [file join $lib_dir asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*.lib*]]
        if {[llength $found] != 1} { give_up "[llength $found] $group $flavor $corner Liberty files in $lib_dir" }
        lappend libs [lindex $found 0]
    }
}
foreach macro {fakeram7_256x32 fakeram_256x64 fakeregfile_64x64} {
    lappend libs [file join $lib_dir ${macro}.lib]
}

if {[catch {
    foreach lib $libs { read_liberty $lib }
    read_verilog [file join $handoff_dir ${design}.v]
    link_design $design
} message]} {
    give_up $message
}

#----------------------------------------------------------
# constraints
#----------------------------------------------------------

# Any message of the read is a miss: an object the netlist lacks, units
# that differ from the Liberty, or a command the timer does not know.
sta::redirect_string_begin
set failed [catch { read_sdc $sdc_file } message]
set messages [string trim [sta::redirect_string_end]]
if {$failed} {
    puts "check_handoff FAIL: $label $sdc_file does not read: $message"
    exit 1
}
if {$messages ne ""} {
    puts $messages
    puts "check_handoff FAIL: $label [llength [split $messages "\n"]] messages reading $sdc_file"
    exit 1
}

if {[catch { read_spef [file join $handoff_dir ${design}.spef] } message]} {
    give_up $message
}

#----------------------------------------------------------
# worst slacks
#----------------------------------------------------------

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3
puts [format "check_handoff PASS: %s read without a message, worst setup %.3f ps, hold %.3f ps" $label $setup $hold]
