#==========================================================
# check_clock_slew.tcl : slew at every clock tree pin
#==========================================================
# openroad -exit scripts/check_clock_slew.tcl, from the project root
#
#   CHECK_DB     routed database         (build/flow/6_final.odb)
#   CHECK_SPEF   its parasitics          (build/flow/6_final.spef)
#   CHECK_LIMIT  limit in ps at every corner, in place of the SDC's

source flow/settings.tcl
suppress_message STA 1212

proc option {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set db_file [option CHECK_DB   build/flow/6_final.odb]
set spef    [option CHECK_SPEF build/flow/6_final.spef]
set modes   {func shift}
set corners {ss tt ff}

# Without a clock-path limit in the SDC, the sign-off limit for ASAP7
# applies, 60 ps at the typical corner only.
set typical_limit 60

#----------------------------------------------------------
# one session for each corner and mode
#----------------------------------------------------------

# A session holds one corner and one mode, as sign-off reads them, so this
# script runs itself once for each pair and collects the results.
if {[option CHECK_CORNER ""] eq ""} {
    foreach file [list $db_file $spef] {
        if {![file exists $file]} {
            puts "check_clock_slew: FAIL, $file is missing"
            exit 1
        }
    }
    set failed 0
    foreach mode $modes {
        foreach corner $corners {
            set ::env(CHECK_CORNER) $corner
            set ::env(CHECK_MODE)   $mode
            if {[catch {exec openroad -no_init -no_splash -exit [info script] 2>@1} output]} {
                set failed 1
            }
            set found 0
            foreach line [split $output "\n"] {
                if {[string match "check_clock_slew:*" $line]} {
                    puts $line
                    set found 1
                }
            }
            if {!$found} {
                puts "check_clock_slew: $mode $corner did not run"
                puts [join [lrange [split $output "\n"] end-20 end] "\n"]
                set failed 1
            }
        }
    }
    puts "check_clock_slew: [expr {$failed ? "FAIL" : "PASS"}]"
    exit $failed
}

#----------------------------------------------------------
# layout at one corner in one mode
#----------------------------------------------------------

set corner $::env(CHECK_CORNER)
set mode   $::env(CHECK_MODE)
set sdc    [file join constraints $mode.sdc]

foreach lib [concat [string map [list _SS_ _[string toupper $corner]_] $slow_libs] $macro_libs] {
    read_liberty $lib
}
read_db $db_file
set ::clock_tree_built 1
read_sdc $sdc
read_spef $spef

# Limit: the argument, else the SDC's clock-path max transition at every
# corner, else the sign-off limit at typical.
set limit [option CHECK_LIMIT ""]
if {$limit eq ""} {
    set channel [open $sdc]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*set_max_transition\s.*-clock_path} $line]
            && [regexp {\s([0-9.]+)(\s|$)} $line -> value]} {
            set limit $value
        }
    }
    close $channel
}
if {$limit eq "" && $corner eq "tt"} {
    set limit $typical_limit
}

#----------------------------------------------------------
# clock tree pins
#----------------------------------------------------------

# The walk starts at the clock ports and passes through buffers,
# inverters and clock gates. Every other pin it reaches is a sink:
# register, latch and macro clock pins.
proc passes_clock {cell} {
    set lib_cell [get_lib_cells -of_objects $cell]
    return [expr {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]
                  || [string match ICG* [get_name $lib_cell]]}]
}

set tree_pins {}
set pending {}
# The timer gives no net of a port, so the net is found by its name.
foreach port [get_ports {clk_core clk_cfg}] {
    lappend pending [get_nets [get_full_name $port]]
}
set visited {}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $visited [get_full_name $net]]} continue
    dict set visited [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        lappend tree_pins $pin
        set cell [get_cells -of_objects $pin]
        if {![passes_clock $cell]} continue
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            lappend tree_pins $output
            set next [get_nets -quiet -of_objects $output]
            if {$next ne ""} { lappend pending $next }
        }
    }
}

#----------------------------------------------------------
# slew
#----------------------------------------------------------

report_worst_slack -max > /dev/null
set worst 0.0
set worst_pin ""
set over {}
foreach pin $tree_pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
    if {$limit ne "" && $slew > $limit} {
        lappend over [list [get_full_name $pin] $slew]
    }
}

set shown [expr {$limit eq "" ? "none" : [format "%.1f ps" $limit]}]
puts [format "check_clock_slew: %-5s %-2s pins %6d  worst %6.1f ps at %s  limit %s  over %d" \
    $mode $corner [llength $tree_pins] $worst $worst_pin $shown [llength $over]]
foreach entry [lrange [lsort -real -decreasing -index 1 $over] 0 19] {
    puts [format "check_clock_slew:   %6.1f ps %s" [lindex $entry 1] [lindex $entry 0]]
}
exit [expr {[llength $over] > 0}]
