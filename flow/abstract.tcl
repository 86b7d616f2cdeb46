#==========================================================
# abstract.tcl : LEF abstract and routed layout picture
#==========================================================
# openroad -exit flow/abstract.tcl, from the project root

source flow/settings.tcl
set_thread_count $thread_count

read_db [file join $out_dir 6_final.odb]

file mkdir $::env(HANDOFF_DIR)
write_abstract_lef -bloat_occupied_layers [file join $::env(HANDOFF_DIR) ${design}.lef]

file mkdir [file dirname $::env(ROUTED_IMAGE)]
save_image -resolution 0.2 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    $::env(ROUTED_IMAGE)
