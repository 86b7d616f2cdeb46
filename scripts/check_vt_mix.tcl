#==========================================================
# check_vt_mix.tcl : SLVT share of the standard cells
#==========================================================

set slvt_limit 0.25
set design_file build/flow/6_final.odb
if {[info exists ::env(CHECK_DESIGN)]} { set design_file $::env(CHECK_DESIGN) }

if {![file exists $design_file]} {
    puts "check_vt_mix ERROR: cannot run, $design_file does not exist"
    exit 2
}

#----------------------------------------------------------
# design
#----------------------------------------------------------

if {[file extension $design_file] eq ".odb"} {
    read_db $design_file
} else {
    set lef_dir [file join $::env(FLOW_HOME) platforms asap7 lef]
    set tech_lef build/tech/asap7_tech_7m.lef
    if {[info exists ::env(TECH_LEF)]} { set tech_lef $::env(TECH_LEF) }
    read_lef $tech_lef
    foreach flavor {R L SL} {
        read_lef [file join $lef_dir asap7sc7p5t_28_${flavor}_1x_220121a.lef]
    }
    foreach macro {fakeram7_256x32 fakeram_256x64 fakeregfile_64x64} {
        read_lef [file join $lef_dir $macro.lef]
    }
    read_verilog $design_file
    link_design lumajang_hte
}

#----------------------------------------------------------
# count by threshold voltage
#----------------------------------------------------------

# Taps, fillers and decaps carry no logic, so they are left out of the
# count, which makes the SLVT share larger than over all instances.
set counts [dict create SLVT 0 LVT 0 RVT 0 other 0]
set skipped 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set type   [$master getType]
    if {[$master isBlock] || ![string match CORE* $type]
        || $type in {CORE_SPACER CORE_WELLTAP}} {
        incr skipped
        continue
    }
    switch -glob -- [$master getName] {
        *_ASAP7_75t_SL { dict incr counts SLVT }
        *_ASAP7_75t_L  { dict incr counts LVT }
        *_ASAP7_75t_R  { dict incr counts RVT }
        default        { dict incr counts other }
    }
}

set total 0
dict for {flavor count} $counts { incr total $count }
if {$total == 0} {
    puts "check_vt_mix ERROR: cannot run, $design_file holds no standard cell"
    exit 2
}

puts [format "%-8s %8s %8s" flavor cells share]
dict for {flavor count} $counts {
    puts [format "%-8s %8d %7.2f%%" $flavor $count [expr {100.0 * $count / $total}]]
}
puts [format "%-8s %8d    (taps, fillers, decaps and macros not counted: %d)" total $total $skipped]

set share [expr {double([dict get $counts SLVT]) / $total}]
set figure [format "SLVT %.2f%% of %d cells, limit %.0f%%" [expr {100.0 * $share}] $total [expr {100.0 * $slvt_limit}]]
if {$share > $slvt_limit} {
    puts "check_vt_mix FAIL: $figure"
    exit 1
}
puts "check_vt_mix PASS: $figure"
