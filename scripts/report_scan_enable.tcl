#==========================================================
# report_scan_enable.tcl : scan_en slack and slew in shift
#==========================================================
# openroad -exit scripts/report_scan_enable.tcl, from the project root,
# with CHECK_DB, CHECK_SPEF and CORNER (ss, tt or ff)

source flow/settings.tcl
set_thread_count $thread_count
suppress_message STA 1212

set corner  $::env(CORNER)
set db_file $::env(CHECK_DB)
set spef    $::env(CHECK_SPEF)

foreach lib [concat [string map [list _SS_ _[string toupper $corner]_] $slow_libs] $macro_libs] {
    read_liberty $lib
}
read_db $db_file
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
read_spef $spef

#----------------------------------------------------------
# scan_en tree
#----------------------------------------------------------

# The walk follows buffers and inverters from the port; every other pin
# it reaches is a load of scan_en.
set block [ord::get_db_block]
set pending [list [[$block findBTerm scan_en] getNet]]
set tree_nets {}
set loads 0
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend tree_nets $net
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set lib_cell [get_lib_cells -of_objects [get_cells [[$iterm getInst] getName]]]
        if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        } else {
            incr loads
        }
    }
}

set worst_slew 0.0
set worst_pin  ""
foreach net $tree_nets {
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
        foreach edge {rise fall} {
            set slew [get_property $pin slew_max_$edge]
            if {$slew > $worst_slew} {
                set worst_slew $slew
                set worst_pin  [get_full_name $pin]
            }
        }
    }
}

#----------------------------------------------------------
# report
#----------------------------------------------------------

set setup [get_property [lindex [find_timing_paths -from [get_ports scan_en] -path_delay max] 0] slack]
set hold  [get_property [lindex [find_timing_paths -from [get_ports scan_en] -path_delay min] 0] slack]
if {$setup eq "" || $hold eq "" || $loads == 0} {
    puts "report_scan_enable: $corner FAIL, no timed path from scan_en"
    exit 1
}
puts [format "report_scan_enable: shift %s  loads %d  nets %d  setup %.1f ps  hold %.1f ps  worst slew %.1f ps at %s" \
    $corner $loads [llength $tree_nets] $setup $hold $worst_slew $worst_pin]
report_checks -from [get_ports scan_en] -path_delay min -format full_clock_expanded -fields {slew cap fanout}
