#==========================================================
# shift.sdc : scan shift mode constraints
#==========================================================
# Units are the ASAP7 Liberty units, ps and fF.

#----------------------------------------------------------
# clocks
#----------------------------------------------------------

create_clock -name clk_core -period 10000 -waveform {0 5000} [get_ports clk_core]
create_clock -name clk_cfg  -period 10000 -waveform {0 5000} [get_ports clk_cfg]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# The chip holds the skew between the clk_core and clk_cfg pins within
# 20 ps, so paths between the two clocks carry it on top of the margins.
set_clock_uncertainty -setup 50 -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_clock_uncertainty -setup 50 -from [get_clocks clk_cfg]  -to [get_clocks clk_core]
set_clock_uncertainty -hold  28 -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_clock_uncertainty -hold  28 -from [get_clocks clk_cfg]  -to [get_clocks clk_core]

#----------------------------------------------------------
# mode
#----------------------------------------------------------

# scan_en switches between shift and capture, so it stays free and is
# timed as an input. test_mode is high for the whole test, so each
# synchronized reset follows its pin.
set_case_analysis 1 [get_ports test_mode]

#----------------------------------------------------------
# drivers and loads
#----------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

#----------------------------------------------------------
# derates
#----------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM and register file views exist at the typical corner only, so
# they carry twice the cell derate.
set macro_cells [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late  1.10 -cell_delay $macro_cells

#----------------------------------------------------------
# clk_core ports
#----------------------------------------------------------

# Every port is budgeted at 30% of the 10 ns shift period.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]

# test
set test_inputs  [get_ports {scan_en test_mode scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$core_outside -max 3000 $test_inputs
set_input_delay  {*}$core_outside -min 0    $test_inputs
set_output_delay {*}$core_outside -max 3000 $test_outputs
set_output_delay {*}$core_outside -min 0    $test_outputs

# sector ingress, egress and credits
set data_inputs  [get_ports {in_data[*] in_side[*] in_valid crd_return_req crd_return_rsp}]
set data_outputs [get_ports {in_ready in_credit_req in_credit_rsp out_data[*] out_side[*] out_valid crd_ready}]
set_input_delay  {*}$core_outside -max 3000 $data_inputs
set_input_delay  {*}$core_outside -min 0    $data_inputs
set_output_delay {*}$core_outside -max 3000 $data_outputs
set_output_delay {*}$core_outside -min 0    $data_outputs

#----------------------------------------------------------
# clk_cfg ports
#----------------------------------------------------------

set cfg_outside [at_mean_arrival clk_cfg]

# AXI4-Lite slave
set cfg_inputs  [get_ports -filter "direction == input"  {cfg_*}]
set cfg_outputs [get_ports -filter "direction == output" {cfg_*}]
set_input_delay  {*}$cfg_outside -max 3000 $cfg_inputs
set_input_delay  {*}$cfg_outside -min 0    $cfg_inputs
set_output_delay {*}$cfg_outside -max 3000 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0    $cfg_outputs

#----------------------------------------------------------
# resets
#----------------------------------------------------------

# With test_mode high each reset pin drives its domain's synchronous reset
# directly. The tester holds it steady through a shift pattern, so it is
# bounded by 30% of the shift period instead of timed against a clock.
set_max_delay 3000 -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}]

# A reset held steady by the tester has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]
