#==========================================================
# eco2_study.tcl : spare positions and spare fit timing
#==========================================================

set eco_step study
source eco/eco1_common.tcl

proc find_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
    return $inst
}

proc find_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {[ \\[ ] \\]} $name]] }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc pin_net_name {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return "-" }
    return [[$iterm getNet] getName]
}

# A fix uses a spare by taking an input other than the clock off its
# group's tie nets or by giving its output a load.
proc spare_state {inst} {
    regexp {^spare_(g\d+)_} [$inst getName] -> group
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] eq "CLK"} continue
        if {[$iterm isOutputSignal]} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} { return used }
        } elseif {[$net getName] ni [list spare_${group}_lo spare_${group}_hi]} {
            return used
        }
    }
    return free
}

set mode $::env(ECO2_STUDY_MODE)

#----------------------------------------------------------
# positions
#----------------------------------------------------------

if {$mode eq "dump"} {
    read_db $::env(ECO2_STUDY_ODB)
    set block [ord::get_db_block]
    set dump [open $::env(ECO2_STUDY_DUMP) w]

    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^spare_g\d+_[a-z0-9]+_\d+$} $name]} continue
        lassign [centre $inst] x y
        puts $dump [format "spare\t%s\t%s\t%.3f\t%.3f\t%s\t%s" $name [[$inst getMaster] getName] \
            $x $y [pin_net_name $inst CLK] [spare_state $inst]]
    }

    set request [open $::env(ECO2_STUDY_REQUEST)]
    set nets {}
    foreach line [split [read $request] "\n"] {
        set fields [split $line "\t"]
        switch -- [lindex $fields 0] {
            net {
                dict set nets [lindex $fields 1] 1
            }
            gate {
                set inst [find_inst [lindex $fields 1]]
                if {$inst eq "NULL"} continue
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] 1 }
                }
            }
            register {
                set inst [find_inst [lindex $fields 1]]
                if {$inst eq "NULL"} {
                    puts $dump "missing\tregister\t[lindex $fields 1]"
                    continue
                }
                lassign [centre $inst] x y
                puts $dump [format "register\t%s\t%s\t%.3f\t%.3f\t%s" [lindex $fields 1] \
                    [pin_net_name $inst [lindex $fields 2]] $x $y [pin_net_name $inst CLK]]
            }
            flop {
                set inst [find_inst [lindex $fields 1]]
                if {$inst eq "NULL"} {
                    puts $dump "missing\tregister\t[lindex $fields 1]"
                    continue
                }
                lassign [centre $inst] x y
                puts $dump [format "flop\t%.3f\t%.3f\t%s" $x $y [pin_net_name $inst CLK]]
            }
        }
    }
    close $request

    dict for {name flag} $nets {
        set net [find_net $name]
        if {$net eq "NULL"} {
            puts $dump "missing\tnet\t$name"
            continue
        }
        foreach iterm [$net getITerms] {
            lassign [centre [$iterm getInst]] x y
            puts $dump [format "pin\t%s\t%s\t%s\t%s\t%.3f\t%.3f" $name [[$iterm getInst] getName] \
                [[$iterm getMTerm] getName] [expr {[$iterm isOutputSignal] ? "out" : "in"}] $x $y]
        }
    }
    close $dump
    exit 0
}

#----------------------------------------------------------
# timing of one fit
#----------------------------------------------------------

# The fit is wired in memory only. The nets that it changes are left out of
# the SPEF copy given here and get the placement estimate instead. Both go
# into one file, because read_spef drops every parasitic annotated before
# it, estimates included.
eco_read $::env(ECO2_STUDY_ODB) ""
set block [ord::get_db_block]

proc study_net {spec} {
    set kind [lindex [split $spec :] 0]
    set name [string range $spec [string length $kind:] end]
    set net [find_net $name]
    if {$kind eq "old" && $net eq "NULL"} { error "eco2 study: net $name is not in the layout" }
    if {$net eq "NULL"} { set net [odb::dbNet_create [ord::get_db_block] $name] }
    return $net
}

proc study_pin {inst_name pin spec} {
    global changed_nets
    set inst [find_inst $inst_name]
    if {$inst eq "NULL"} { error "eco2 study: no instance $inst_name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco2 study: no pin $pin on $inst_name" }
    if {[$iterm getNet] ne "NULL"} { dict set changed_nets [string map {\\ ""} [[$iterm getNet] getName]] 1 }
    $iterm disconnect
    set net [study_net $spec]
    $iterm connect $net
    dict set changed_nets [string map {\\ ""} [$net getName]] 1
}

proc study_gate {inst_name pins} {
    global spare_pins
    foreach {pin spec} $pins {
        study_pin $inst_name $pin $spec
        lappend spare_pins "$inst_name/$pin"
    }
}

set endpoints {}
proc study_endpoint {label inst_name pin} {
    global endpoints
    lappend endpoints [list $label $inst_name $pin]
}

set slack_nets {}
proc study_net_slack {name} {
    global slack_nets
    lappend slack_nets $name
}

set spare_pins {}
set changed_nets {}
source $::env(ECO2_STUDY_FIT)

#----------------------------------------------------------
# parasitics
#----------------------------------------------------------

# Estimated nets are written in the units of the SPEF copy (PF and OHM).
set estimate [file rootname $::env(ECO2_STUDY_RESULT)]_estimate
if {[dict size $changed_nets] > 0} {
    estimate_parasitics -placement -spef_file $estimate.spef
}
foreach corner {ss ff} {
    if {[dict size $changed_nets] == 0} {
        read_spef -corner $corner $::env(ECO2_STUDY_SPEF)
        continue
    }
    set merged ${estimate}_$corner.merged.spef
    file copy -force $::env(ECO2_STUDY_SPEF) $merged
    set reader [open ${estimate}_$corner.spef]
    set writer [open $merged a]
    set keep    0
    set section ""
    set written 0
    while {[gets $reader line] >= 0} {
        set fields [regexp -all -inline {\S+} $line]
        switch -glob -- [lindex $fields 0] {
            {\*D_NET} {
                set keep [dict exists $changed_nets [string map {\\ ""} [lindex $fields 1]]]
                if {$keep} {
                    incr written
                    set line [format "*D_NET %s %g" [lindex $fields 1] [expr {[lindex $fields 2] * 1e-3}]]
                }
                set section ""
            }
            {\*CONN} - {\*CAP} - {\*RES} { set section [lindex $fields 0] }
            {[0-9]*} {
                if {$section eq "*CAP"} {
                    set line "[join [lrange $fields 0 end-1]] [expr {[lindex $fields end] * 1e-3}]"
                } elseif {$section eq "*RES"} {
                    set line "[join [lrange $fields 0 end-1]] [expr {[lindex $fields end] * 1e3}]"
                }
            }
        }
        if {$keep} { puts $writer $line }
        if {[lindex $fields 0] eq "*END"} { set keep 0 }
    }
    close $reader
    close $writer
    if {$written == 0} { error "eco2 study: the placement estimate holds none of the changed nets" }
    read_spef -corner $corner $merged
    file delete ${estimate}_$corner.spef $merged
}

#----------------------------------------------------------
# slacks
#----------------------------------------------------------

proc path_slack {delay scene args} {
    set ends [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 \
                  -endpoint_path_count 1 {*}$args]
    if {[llength $ends] == 0} { return "none" }
    return [format "%.1f" [get_property [lindex $ends 0] slack]]
}

set result [open $::env(ECO2_STUDY_RESULT) w]
foreach endpoint $endpoints {
    lassign $endpoint label inst_name pin
    set inst [find_inst $inst_name]
    if {$inst eq "NULL"} { error "eco2 study: no instance $inst_name" }
    set sta_pin [get_pins -quiet "[$inst getName]/$pin"]
    if {[llength $sta_pin] == 0} { error "eco2 study: the timer has no pin $inst_name/$pin" }
    puts $result [format "endpoint\t%s\t%s\t%s" $label [path_slack max ss -to $sta_pin] \
        [path_slack min ff -to $sta_pin]]
}

foreach name $slack_nets {
    set net [find_net $name]
    if {$net eq "NULL"} { error "eco2 study: net $name is not in the layout" }
    set slack none
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set slack [path_slack max ss -through [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    }
    puts $result [format "net\t%s\t%s" $name $slack]
}

if {[llength $spare_pins] > 0} {
    set through {}
    foreach name $spare_pins {
        set inst [find_inst [lindex [split $name /] 0]]
        lappend through [get_pins "[$inst getName]/[lindex [split $name /] 1]"]
    }
    puts $result [format "through\t%s\t%s" [path_slack max ss -through $through] \
        [path_slack min ff -through $through]]
    set paths [file rootname $::env(ECO2_STUDY_RESULT)]_paths.rpt
    report_checks -path_delay max -scenes ss -through $through -fields {capacitance slew} \
        -digits 1 > $paths
    report_checks -path_delay min -scenes ff -through $through -fields {capacitance slew} \
        -digits 1 >> $paths
}

puts $result [format "design\t%.1f\t%.1f" [worst_slack -corner ss -max] [worst_slack -corner ff -min]]
close $result

set worst [file rootname $::env(ECO2_STUDY_RESULT)]_worst.rpt
report_checks -path_delay max -scenes ss -fields {capacitance slew fanout} -digits 1 > $worst
report_checks -path_delay min -scenes ff -fields {capacitance slew fanout} -digits 1 >> $worst
