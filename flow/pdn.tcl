#==========================================================
# pdn.tcl : power grid from M1 rails to M7 supply pins
#==========================================================

source flow/settings.tcl
set_thread_count $thread_count

read_db [file join $out_dir 2_floorplan.odb]

#----------------------------------------------------------
# supply nets
#----------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

#----------------------------------------------------------
# standard cell grid
#----------------------------------------------------------

# Track share of a strap pair: a strap of width w blocks the tracks within
# w/2 + 40 nm spacing + 16 nm half wire of its centre.
#   M6 pitch 64 nm, w = 288 nm: 400 nm blocked, 7 tracks a strap, 14 a pair
#      pair pitch 10.8 um = 168.75 tracks, 14 / 168.75 = 8.3% (limit 10%)
#   M7 pitch 64 nm, w = 544 nm: 656 nm blocked, 11 tracks a strap, 22 a pair
#      pair pitch 10.8 um = 168.75 tracks, 22 / 168.75 = 13.0% (limit 20%)
# VDD and VSS straps alternate at half the pair pitch.
define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins

add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -pitch $m5_strap_pitch \
    -spacing [expr {$m5_strap_pitch / 2 - $m5_strap_width}] -offset [expr {$m5_strap_pitch / 4}]
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -pitch $m6_strap_pitch \
    -spacing [expr {$m6_strap_pitch / 2 - $m6_strap_width}] -offset [expr {$m6_strap_pitch / 4}]

# The M7 straps run to the north and south die edges, where the chip grid
# joins them.
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -pitch $m7_strap_pitch \
    -spacing [expr {$m7_strap_pitch / 2 - $m7_strap_width}] -offset [expr {$m7_strap_pitch / 4}] \
    -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen spaces V6 cuts 34 nm apart where the deck wants 45, so the M6 to
# M7 arrays are drawn at a 78 nm cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m7_cut_pitch

#----------------------------------------------------------
# macro grids
#----------------------------------------------------------

# The SRAM supplies are M4 rails across each macro. The M5 straps of the
# core grid pass over them and drop vias onto the rails.
set sram_masters [list $route_master $remap_master]
define_pdn_grid -name srams -voltage_domains CORE -macro -cells $sram_masters \
    -orient {R0 MX MY R180} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid srams -layers {M4 M5}

# A register file's current leaves through the V5 cuts where M5 crosses
# the M6 straps. One core strap gives two cuts a crossing, which alone
# dropped 30 mV, so each register file gets four strap pairs of 0.312 um
# with five cuts at each M6 crossing.
define_pdn_grid -name register_files -voltage_domains CORE -macro -cells [list $buffer_master] \
    -orient {R0 MX MY R180} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid register_files -layer M5 -width $rf_strap_width -pitch $rf_strap_pitch \
    -spacing [expr {$rf_strap_pitch / 2 - $rf_strap_width}] -offset [expr {$rf_strap_pitch / 4}]
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}

pdngen

#----------------------------------------------------------
# checks
#----------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

write_db [file join $out_dir 3_pdn.odb]
