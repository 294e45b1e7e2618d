# ============================================================================
# lane_shift.sdc : scan shift mode constraints of propagation_lane
# ============================================================================
# Times in ps and loads in fF, the units of the ASAP7 libraries.

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------
# CORE_PERIOD is the core clock period in ps, 900 for the four-lane
# derivative. Every reader of these constraints must set it.
set core_period $::env(CORE_PERIOD)

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 5000 [get_ports clk]

set_clock_uncertainty -setup 75 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# test_enable is the lane's scan enable. It stays free, so that its tree is
# timed to every scan enable pin, and both the shift and the capture paths
# at the shift rate.

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------
set_max_transition 160 [current_design]
set_max_transition -clock_path 75 [all_clocks]
set_max_fanout 32 [current_design]

# ----------------------------------------------------------------------------
# Lane boundary
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

proc lane_ports {direction patterns} {
    get_ports -filter "direction == $direction" $patterns
}

# The tester moves the scan enable and the scan inputs at most 1,250 ps
# after the test clock's edge and never before it, and strobes the scan
# outputs 1,250 ps ahead of the next edge at the latest
set_input_delay  {*}$core -max 1250 [get_ports {scan_in* test_enable}]
set_input_delay  {*}$core -min 0    [get_ports {scan_in* test_enable}]
set_output_delay {*}$core -max 1250 [get_ports scan_out*]
set_output_delay {*}$core -min 0    [get_ports scan_out*]

# The functional ports keep their functional budgets
set request_outputs [lane_ports output {take_valid take_bank* upd_valid* upd_bank*}]
set grant_inputs    [lane_ports input  {take_grant upd_grant*}]
set_output_delay {*}$core -max 758 $request_outputs
set_output_delay {*}$core -min 0   $request_outputs
set_input_delay  {*}$core -max 648 $grant_inputs
set_input_delay  {*}$core -min 0   $grant_inputs

set register_outputs [lane_ports output {rec_afull take_word* take_slot* upd_word* upd_half upd_value* ofs_*}]
set_output_delay {*}$core -max 673 $register_outputs
set_output_delay {*}$core -min 0   $register_outputs

set register_inputs [lane_ports input {cfg_* rec_data* ofs_afull}]
set_input_delay  {*}$core -max 623 $register_inputs
set_input_delay  {*}$core -min 0   $register_inputs

set_input_delay  {*}$core -max 503 [get_ports ret_value*]
set_input_delay  {*}$core -min 0   [get_ports ret_value*]
set_input_delay  {*}$core -max 563 [get_ports {ret_valid ret_slot*}]
set_input_delay  {*}$core -min 0   [get_ports {ret_valid ret_slot*}]

set pass_inputs [lane_ports input pass_*]
set_input_delay  {*}$core -max 200 $pass_inputs
set_input_delay  {*}$core -min 0   $pass_inputs
set_output_delay {*}$core -max 500 [get_ports take_half]
set_output_delay {*}$core -min 0   [get_ports take_half]

set_input_delay  {*}$core -max 250 [get_ports rec_valid]
set_input_delay  {*}$core -min 0   [get_ports rec_valid]
set_output_delay {*}$core -max 300 [get_ports busy]
set_output_delay {*}$core -min 0   [get_ports busy]

set_input_delay  {*}$core -max 500 [get_ports rst_n]
set_input_delay  {*}$core -min 0   [get_ports rst_n]
