#==========================================================
# synth.tcl : flat synthesis to LVT cells at SS
#==========================================================

yosys -import

set out_dir   $::env(OUT_DIR)
set lib_dir   [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
set rtl_files $::env(RTL_FILES)
set top       lumajang_hte
set period    941

#----------------------------------------------------------
# libraries
#----------------------------------------------------------

# LVT at SS is the base library, so flops and clock gates come out LVT.
set cell_libs {}
foreach group {AO_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 OA_LVT_SS_nldm_211120 SIMPLE_LVT_SS_nldm_211120} {
    lappend cell_libs [file join $lib_dir asap7sc7p5t_${group}.lib.gz]
}
set seq_lib [file join $lib_dir asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
lappend cell_libs $seq_lib

set macro_libs {}
foreach macro {fakeram7_256x32 fakeram_256x64 fakeregfile_64x64} {
    lappend macro_libs [file join $lib_dir ${macro}.lib]
}

set liberty_args {}
foreach lib [concat $cell_libs $macro_libs] {
    lappend liberty_args -liberty $lib
    read_liberty -lib $lib
}

# DFFHQx4 has no scan twin, so every flop maps to DFFHQN for the swap to
# SDFH. Fractional drives and the platform's other bars stay out of ABC.
set flop_dont_use {-dont_use DFFHQx4_ASAP7_75t_L -dont_use DFFLQx4_ASAP7_75t_L}
set logic_dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DLL* DHL* fake*} {
    lappend logic_dont_use -dont_use $pattern
}

#----------------------------------------------------------
# read and elaborate
#----------------------------------------------------------

read_slang -D SYNTHESIS --top $top {*}$rtl_files
hierarchy -check -top $top

#----------------------------------------------------------
# generic synthesis
#----------------------------------------------------------

synth -flatten -top $top -noabc

# Registers are named after the wire they drive, so the netlist keeps the
# RTL register names for equivalence and scan selection.
splitnets
yosys rename -wire t:*DFF*
opt_clean -purge

#----------------------------------------------------------
# technology mapping
#----------------------------------------------------------

dfflibmap -liberty $seq_lib {*}$flop_dont_use
opt

set constraints [file join $out_dir abc.constr]
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 4"
close $channel

abc -D $period -constr $constraints {*}$liberty_args {*}$logic_dont_use
setundef -zero
splitnets
opt_clean -purge

# One tie cell for each constant pin, and a buffer wherever a port would
# otherwise be an alias of another port or of an internal wire.
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

#----------------------------------------------------------
# checks and reports
#----------------------------------------------------------

tee -o [file join $out_dir synth_check.rpt] check -assert -mapped
set stat_all    [tee -s result.string -o [file join $out_dir synth_stat.rpt] stat {*}$liberty_args]
set stat_macros [tee -q -s result.string stat {*}$liberty_args t:fake*]

proc chip_area {text} {
    regexp {Chip area for module '[^']*': ([0-9.]+)} $text -> area
    return $area
}
proc cell_count {selection} {
    return [lindex [tee -q -s result.string select -count {*}$selection] 0]
}

set total_area [chip_area $stat_all]
set macro_area [chip_area $stat_macros]
set channel [open [file join $out_dir synth_cells.rpt] w]
puts $channel [format "%-22s %10d" instances      [cell_count t:*]]
puts $channel [format "%-22s %10d" flops          [cell_count {t:DFF* t:SDF*}]]
puts $channel [format "%-22s %10d" clock_gates    [cell_count t:ICG*]]
puts $channel [format "%-22s %10d" macros         [cell_count t:fake*]]
puts $channel [format "%-22s %10.1f" cell_area_um2  [expr {$total_area - $macro_area}]]
puts $channel [format "%-22s %10.1f" macro_area_um2 $macro_area]
close $channel

write_verilog -noattr -noexpr -nohex -nodec [file join $out_dir 1_synth.v]
