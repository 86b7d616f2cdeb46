#==========================================================
# abstract.tcl : LEF abstract and routed layout picture
#==========================================================
# openroad -exit flow/abstract.tcl, from the project root

source flow/settings.tcl
set_thread_count $thread_count

read_db [file join $out_dir 6_final.odb]

file mkdir $::env(HANDOFF_DIR)
set abstract_lef [file join $::env(HANDOFF_DIR) ${design}.lef]
write_abstract_lef -bloat_occupied_layers $abstract_lef

# The cell views bring their implant layers (LVTN, SLVTP and the like)
# into the obstructions. Only the routing layers are kept, so the chip top
# sees no implant shape of the block as drawn.
set routing_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} { lappend routing_layers [$layer getName] }
}

set channel [open $abstract_lef r]
set lines [split [read $channel] "\n"]
close $channel

set kept {}
set in_obstruction 0
set keep_layer 1
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
        set in_obstruction 0
        set keep_layer 1
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        set keep_layer [expr {$layer in $routing_layers}]
    }
    if {$keep_layer} { lappend kept $line }
}

set channel [open $abstract_lef w]
puts -nonewline $channel [join $kept "\n"]
close $channel

file mkdir [file dirname $::env(ROUTED_IMAGE)]
save_image -resolution 0.2 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    $::env(ROUTED_IMAGE)
