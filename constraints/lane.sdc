# ============================================================================
# lane.sdc : functional mode constraints of propagation_lane
# ============================================================================
# Times in ps and loads in fF, the units of the ASAP7 libraries.

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------
# CORE_PERIOD is the core clock period in ps, 900 for the four-lane
# derivative. Every reader of these constraints must set it.
set core_period $::env(CORE_PERIOD)
set scan_budget [expr {$core_period / 2}]

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period $core_period [get_ports clk]

set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# The scan enable is off in functional operation, so the clock gates follow
# their enables.
set_case_analysis 0 [get_ports test_enable]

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
# Budgets count from the mean clock arrival at the lane's registers, which
# the top brings level with its own. Each figure is the outside share of one
# core period less the setup uncertainty.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

proc lane_ports {direction patterns} {
    get_ports -filter "direction == $direction" $patterns
}

# Grant loop. The request outputs leave from registers and keep 115 ps
# inside the lane: a scan flop's clock-to-output, its inverter, the port
# buffer and the clock derate between the register and the reference pin.
# The grants keep 225 ps to their enables, and the crossbar's request
# sources and round robins get the 533 ps between them.
set request_outputs [lane_ports output {take_valid take_bank* upd_valid* upd_bank*}]
set grant_inputs    [lane_ports input  {take_grant upd_grant*}]
set_output_delay {*}$core -max 758 $request_outputs
set_output_delay {*}$core -min 0   $request_outputs
set_input_delay  {*}$core -max 648 $grant_inputs
set_input_delay  {*}$core -min 0   $grant_inputs

# Other register outputs: 200 ps inside for the register and its wire to the
# edge, the rest for the crossbar, the banks and the offset unit
set register_outputs [lane_ports output {rec_afull take_word* take_slot* upd_word* upd_half upd_value* ofs_*}]
set_output_delay {*}$core -max 673 $register_outputs
set_output_delay {*}$core -min 0   $register_outputs

# Inputs into registers through an enable mux, 250 ps inside. Each record
# bit fans out to the eight entries of the record FIFO.
set register_inputs [lane_ports input {cfg_* rec_data* ofs_afull}]
set_input_delay  {*}$core -max 623 $register_inputs
set_input_delay  {*}$core -min 0   $register_inputs

# Take returns. The value passes the slot mux and the base stage's adder,
# and the slot the release logic into the base stage's clock gate, which
# is clocked ahead of the registers: 370 and 310 ps inside, the rest for
# the bank read and the crossbar's return mux.
set_input_delay  {*}$core -max 503 [get_ports ret_value*]
set_input_delay  {*}$core -min 0   [get_ports ret_value*]
set_input_delay  {*}$core -max 563 [get_ports {ret_valid ret_slot*}]
set_input_delay  {*}$core -min 0   [get_ports {ret_valid ret_slot*}]

# Pass controls leave the sequencer's registers and cross the die in 200 ps.
# Inside, pass_type selects the vector whose target adders feed the unpack
# stage. pass_next_half also leaves at once as take_half, whose crossbar
# share is 500 ps, 173 ps for the wire through the lane.
set pass_inputs [lane_ports input pass_*]
set_input_delay  {*}$core -max 200 $pass_inputs
set_input_delay  {*}$core -min 0   $pass_inputs
set_output_delay {*}$core -max 500 [get_ports take_half]
set_output_delay {*}$core -min 0   [get_ports take_half]

# Record valid from the record buffer's register into the record FIFO's
# clock gate and count, 250 ps outside. busy is that valid and the stage
# valids ORed, and the sequencer gets 300 ps of it.
set_input_delay  {*}$core -max 250 [get_ports rec_valid]
set_input_delay  {*}$core -min 0   [get_ports rec_valid]
set_output_delay {*}$core -max 300 [get_ports busy]
set_output_delay {*}$core -min 0   [get_ports busy]

# Synchronous reset from the top's reset synchronizer, 500 ps for its tree
# across the die, the rest for the lane's own tree
set_input_delay  {*}$core -max 500 [get_ports rst_n]
set_input_delay  {*}$core -min 0   [get_ports rst_n]

# Scan ports, static here, half a core period each
set_input_delay  {*}$core -max $scan_budget [get_ports scan_in*]
set_input_delay  {*}$core -min 0   [get_ports scan_in*]
set_output_delay {*}$core -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0   [get_ports scan_out*]
