#==========================================================
# vt_slvt_swap.tcl : a third of the cells swapped to SLVT
#==========================================================

read_db $::env(CHECK_DESIGN)

set db [ord::get_db]
set index 0
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_L $name]} continue
    if {[incr index] % 3 != 0} continue
    set twin [$db findMaster [string range $name 0 end-2]_SL]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    incr swapped
}
puts "vt_slvt_swap: $swapped cells swapped to SLVT"

write_db $::env(CASE_DESIGN)
