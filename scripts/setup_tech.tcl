#!/usr/bin/env tclsh
#==========================================================
# setup_tech.tcl : seven-metal technology LEF from the kit
#==========================================================

set top_layer  M7
set kit_lef    ""
set tech_lef   [file join build tech asap7_tech_7m.lef]
set check_only ""

# -check LEF only checks a given LEF against the kit and writes nothing.
foreach {option value} $argv {
    switch -- $option {
        -in     { set kit_lef $value }
        -out    { set tech_lef $value }
        -check  { set check_only $value }
        default { puts stderr "setup_tech: unknown option $option"; exit 2 }
    }
}
if {$kit_lef eq "" && [info exists ::env(FLOW_HOME)]} {
    set kit_lef [file join $::env(FLOW_HOME) platforms asap7 lef asap7_tech_1x_201209.lef]
}
if {$kit_lef eq ""} {
    puts stderr "setup_tech: give the kit's technology LEF with -in"
    exit 2
}

#----------------------------------------------------------
# LEF statements
#----------------------------------------------------------

# Each statement is {kind name first_line last_line}. Only top-level
# LAYER, VIA and VIARULE statements are named; everything else is kept
# as it stands.
proc read_statements {lines} {
    set statements {}
    set count [llength $lines]
    for {set index 0} {$index < $count} {incr index} {
        set line [lindex $lines $index]
        if {[regexp {^\s*(PROPERTYDEFINITIONS|UNITS)\s*$} $line -> kind]} {
            set last [find_end $lines $index $kind]
            lappend statements [list $kind "" $index $last]
            set index $last
        } elseif {[regexp {^\s*(LAYER|VIA|VIARULE|SITE|NONDEFAULTRULE)\s+(\S+)(\s+\S+)*\s*$} $line -> kind name]
                  && ![string match "*;*" $line]} {
            set last [find_end $lines $index $name]
            lappend statements [list $kind $name $index $last]
            set index $last
        }
    }
    return $statements
}

proc find_end {lines first name} {
    set count [llength $lines]
    for {set index [expr {$first + 1}]} {$index < $count} {incr index} {
        if {[regexp "^\\s*END\\s+[regsub -all {\W} $name {\\&}]\\s*$" [lindex $lines $index]]} {
            return $index
        }
    }
    error "no END $name after line [expr {$first + 1}]"
}

proc statement_text {lines statement} {
    lassign $statement kind name first last
    return [join [lrange $lines $first $last] "\n"]
}

# Layer names in stack order, with their TYPE
proc layer_stack {lines statements} {
    set stack {}
    foreach statement $statements {
        if {[lindex $statement 0] ne "LAYER"} continue
        set type ""
        regexp {\n\s*TYPE\s+(\w+)\s*;} [statement_text $lines $statement] -> type
        lappend stack [lindex $statement 1] $type
    }
    return $stack
}

proc layers_used {text} {
    return [lsort -unique [regexp -all -inline -line {^\s*LAYER\s+\S+} $text]]
}

proc read_lines {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return [split [string trimright $text "\n"] "\n"]
}

#----------------------------------------------------------
# layers above the top metal in the kit
#----------------------------------------------------------

set kit_lines      [read_lines $kit_lef]
set kit_statements [read_statements $kit_lines]
set kit_stack      [layer_stack $kit_lines $kit_statements]

set names [dict keys $kit_stack]
set top_index [lsearch -exact $names $top_layer]
if {$top_index < 0} {
    puts stderr "setup_tech: $kit_lef has no layer $top_layer"
    exit 1
}
set removed_layers [lrange $names [expr {$top_index + 1}] end]

#----------------------------------------------------------
# check
#----------------------------------------------------------

# Fails unless the top routing layer is the top metal, no removed layer
# name is left in any statement, and every line of the result stands in
# the kit LEF in the same order, so the derivation only removed.
proc check_lef {path kit_lines removed_layers top_layer} {
    set lines      [read_lines $path]
    set statements [read_statements $lines]
    set stack      [layer_stack $lines $statements]
    set failures   {}

    set routing {}
    dict for {name type} $stack {
        if {$type eq "ROUTING"} { lappend routing $name }
    }
    if {[lindex $routing end] ne $top_layer} {
        lappend failures "top routing layer is [lindex $routing end], not $top_layer"
    }

    foreach layer $removed_layers {
        set pattern "(^|\[^A-Za-z0-9_\])${layer}(\[^A-Za-z0-9_\]|$)"
        set hits 0
        foreach line $lines {
            set code [lindex [split $line "#"] 0]
            if {[regexp $pattern $code]} { incr hits }
        }
        if {$hits > 0} {
            lappend failures "layer $layer is named on $hits lines"
        }
    }

    set position 0
    set kit_count [llength $kit_lines]
    foreach line $lines {
        while {$position < $kit_count && [lindex $kit_lines $position] ne $line} {
            incr position
        }
        if {$position == $kit_count} {
            lappend failures "line not in the kit LEF order: [string trim $line]"
            break
        }
        incr position
    }

    foreach failure $failures {
        puts stderr "setup_tech: FAIL $path: $failure"
    }
    if {[llength $failures] == 0} {
        puts "setup_tech: PASS $path: top routing layer $top_layer, none of $removed_layers left"
    }
    return [llength $failures]
}

if {$check_only ne ""} {
    exit [expr {[check_lef $check_only $kit_lines $removed_layers $top_layer] > 0}]
}

#----------------------------------------------------------
# removal
#----------------------------------------------------------

set dropped {}
foreach statement $kit_statements {
    lassign $statement kind name first last
    set drop 0
    if {$kind eq "LAYER" && $name in $removed_layers} {
        set drop 1
    }
    if {$kind in {VIA VIARULE}} {
        foreach used [layers_used [statement_text $kit_lines $statement]] {
            if {[lindex $used 1] in $removed_layers} { set drop 1 }
        }
    }
    if {$drop} {
        for {set index $first} {$index <= $last} {incr index} { dict set dropped $index 1 }
        puts "setup_tech: removed $kind $name"
    }
}

set kept {}
set index 0
foreach line $kit_lines {
    if {![dict exists $dropped $index]} { lappend kept $line }
    incr index
}

file mkdir [file dirname $tech_lef]
set channel [open $tech_lef w]
puts $channel [join $kept "\n"]
close $channel
puts "setup_tech: wrote $tech_lef"

exit [expr {[check_lef $tech_lef $kit_lines $removed_layers $top_layer] > 0}]
