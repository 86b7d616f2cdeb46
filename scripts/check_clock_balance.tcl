#==========================================================
# check_clock_balance.tcl : clk_cfg against clk_core insertion
#==========================================================
# openroad -exit scripts/check_clock_balance.tcl, from the project root
#
#   CHECK_DB     routed database    (build/flow/6_final.odb)
#   CHECK_SPEF   its parasitics     (build/flow/6_final.spef)
#   CHECK_LIMIT  allowed gap in ps  (30)

source flow/settings.tcl
suppress_message STA 1212

proc option {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set db_file [option CHECK_DB    build/flow/6_final.odb]
set spef    [option CHECK_SPEF  build/flow/6_final.spef]
set limit   [option CHECK_LIMIT 30]

foreach file [list $db_file $spef] {
    if {![file exists $file]} {
        puts "check_clock_balance: FAIL, $file is missing"
        exit 1
    }
}

#----------------------------------------------------------
# layout at SS
#----------------------------------------------------------

read_libraries
read_db $db_file
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $spef

#----------------------------------------------------------
# mean insertion delay
#----------------------------------------------------------

set core_mean [mean_clock_arrival clk_core]
set cfg_mean  [mean_clock_arrival clk_cfg]
set gap       [expr {$cfg_mean - $core_mean}]

puts [format "check_clock_balance: clk_core mean %.1f ps, clk_cfg mean %.1f ps, gap %+.1f ps, limit %.1f ps" \
    $core_mean $cfg_mean $gap $limit]
if {$core_mean <= 0 || $cfg_mean <= 0} {
    puts "check_clock_balance: FAIL, a clock has no propagated arrival"
    exit 1
}
if {abs($gap) > $limit} {
    puts "check_clock_balance: FAIL"
    exit 1
}
puts "check_clock_balance: PASS"
