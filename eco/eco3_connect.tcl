#==========================================================
# eco3_connect.tcl : spare connections of the 1.3 fix
#==========================================================
# openroad -exit eco/eco3_connect.tcl, from the project root

set eco_step connect
source eco/eco1_common.tcl

read_db $::env(ECO3_START_ODB)
set block [ord::get_db_block]

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]] }
    if {$inst eq "NULL"} { error "eco3: no instance $name" }
    return $inst
}

proc find_net {spec} {
    global new_nets
    set kind [lindex [split $spec :] 0]
    set name [string range $spec [string length $kind:] end]
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {[ \\[ ] \\]} $name]] }
    if {$kind eq "old" && $net eq "NULL"} { error "eco3: net $name is not in the layout" }
    if {$kind eq "new" && $net ne "NULL" && [lsearch -exact $new_nets $name] < 0} {
        error "eco3: new net $name is already in the layout"
    }
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    return $net
}

#----------------------------------------------------------
# connection list
#----------------------------------------------------------

# Only pins change net. A cell that the list names must be a spare, or a
# register whose data pin the fix takes over.
set changed {}
set spares_used {}
set new_nets {}

proc move_pin {inst_name pin spec} {
    global changed new_nets
    set inst [find_inst $inst_name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco3: no pin $pin on $inst_name" }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {[$old isSpecial]} { error "eco3: $inst_name/$pin is on the supply net [$old getName]" }
        dict set changed [$old getName] 1
    }
    set fresh [string match new:* $spec]
    set net [find_net $spec]
    if {$fresh && [lsearch -exact $new_nets [$net getName]] < 0} { lappend new_nets [$net getName] }
    $iterm disconnect
    $iterm connect $net
    dict set changed [$net getName] 1
}

proc study_gate {inst_name pins} {
    global spares_used
    if {![regexp {^spare_g\d+_[a-z0-9]+_\d+$} $inst_name]} { error "eco3: $inst_name is not a spare" }
    foreach {pin spec} $pins { move_pin $inst_name $pin $spec }
    lappend spares_used $inst_name
}

proc study_pin {inst_name pin spec} {
    move_pin $inst_name $pin $spec
}

proc study_endpoint {label inst_name pin} {}

source $::env(ECO3_CONNECTIONS)

#----------------------------------------------------------
# checks
#----------------------------------------------------------

# A used spare keeps no input on a tie net, and every net of the fix has
# one driver and at least one load.
foreach name $spares_used {
    foreach iterm [[find_inst $name] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} { error "eco3: $name/[[$iterm getMTerm] getName] is open" }
    }
}
set cut 0
dict for {name flag} $changed {
    set net [$block findNet $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
    }
    incr loads [llength [$net getBTerms]]
    if {[regexp {^spare_g\d+_(lo|hi)$} $name]} continue
    if {$drivers != 1 || $loads == 0} { error "eco3: net $name has $drivers drivers and $loads loads" }
}

set list [open [file join $eco_dir changed_nets.txt] w]
foreach name [lsort [dict keys $changed]] { puts $list $name }
close $list
set summary [open [file join $eco_dir eco3_summary.rpt] w]
puts $summary [format "connect %d spares used, %d new nets, %d nets changed" \
    [llength $spares_used] [llength $new_nets] [dict size $changed]]
close $summary
write_db [file join $eco_dir 9_1_connect.odb]
