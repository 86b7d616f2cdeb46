#==========================================================
# func.sdc : functional mode constraints
#==========================================================
# Units are the ASAP7 Liberty units, ps and fF.

#----------------------------------------------------------
# clocks
#----------------------------------------------------------

create_clock -name clk_core -period 941  -waveform {0 470.5} [get_ports clk_core]
create_clock -name clk_cfg  -period 1882 -waveform {0 941}   [get_ports clk_cfg]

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

# Scan shift and the reset bypass are off in functional operation, so the
# scan multiplexers and the synchronizer bypass carry no functional path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]

# sector ingress
set ingress_inputs  [get_ports {in_data[*] in_side[*] in_valid}]
set ingress_outputs [get_ports {in_ready in_credit_req in_credit_rsp}]
set_input_delay  {*}$core_outside -max 376 $ingress_inputs
set_input_delay  {*}$core_outside -min 0   $ingress_inputs
set_output_delay {*}$core_outside -max 376 $ingress_outputs
set_output_delay {*}$core_outside -min 0   $ingress_outputs

# sector egress and credit returns
set egress_outputs [get_ports {out_data[*] out_side[*] out_valid crd_ready}]
set credit_inputs  [get_ports {crd_return_req crd_return_rsp}]
set_output_delay {*}$core_outside -max 376 $egress_outputs
set_output_delay {*}$core_outside -min 0   $egress_outputs
set_input_delay  {*}$core_outside -max 423 $credit_inputs
set_input_delay  {*}$core_outside -min 0   $credit_inputs

# scan ports, 30% of the clk_core period
set test_inputs  [get_ports {scan_en test_mode scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$core_outside -max 283 $test_inputs
set_input_delay  {*}$core_outside -min 0   $test_inputs
set_output_delay {*}$core_outside -max 283 $test_outputs
set_output_delay {*}$core_outside -min 0   $test_outputs

#----------------------------------------------------------
# clk_cfg ports
#----------------------------------------------------------

set cfg_outside [at_mean_arrival clk_cfg]

# AXI4-Lite slave
set cfg_inputs  [get_ports -filter "direction == input"  {cfg_*}]
set cfg_outputs [get_ports -filter "direction == output" {cfg_*}]
set_input_delay  {*}$cfg_outside -max 1035 $cfg_inputs
set_input_delay  {*}$cfg_outside -min 0    $cfg_inputs
set_output_delay {*}$cfg_outside -max 1035 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0    $cfg_outputs

#----------------------------------------------------------
# resets
#----------------------------------------------------------

# rst_core_n and rst_cfg_n are asynchronous and reach only the first stage
# of their own two-flop synchronizer, so they are bounded by one clk_core
# period from the pin instead of timed against a clock.
set_max_delay 941 -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}]

# An asynchronous reset has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]
