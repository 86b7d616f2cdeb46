#==========================================================
# straps_extra_m6.tcl : extra M6 straps past the track limit
#==========================================================

read_db $::env(CHECK_DESIGN)

set block [ord::get_db_block]
set core  [$block getCoreArea]
set layer [[[ord::get_db] getTech] findLayer M6]
set net   [$block findNet VDD]

# 0.288 um straps every 5.4 um add about 5% of the M6 width and 10% of
# its tracks to the grid.
set width 288
set pitch 5400
set swire [odb::dbSWire_create $net ROUTED]
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    odb::dbSBox_create $swire $layer [$core xMin] $y [$core xMax] [expr {$y + $width}] STRIPE
}

write_db $::env(CASE_DESIGN)
