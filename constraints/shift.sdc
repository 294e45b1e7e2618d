# ============================================================================
# shift.sdc : scan shift mode constraints of malaita_rc
# ============================================================================
# Times in ps and loads in fF, the units of the ASAP7 libraries.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The tester drives both clock ports at the shift rate.
create_clock -name clk  -period 5000 [get_ports clk]
create_clock -name hclk -period 5000 [get_ports hclk]

set_clock_uncertainty -setup 75 [get_clocks {clk hclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk hclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# Shift selects the scan inputs of every flop. Test mode holds the reset
# synchronizer released and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Both SRAM macros have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------------
# Core clock ports
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Scan chains, west edge. The tester gets the same 450 ps as in functional
# mode, because the chain that ends on a fabric flop leaves through the
# crossing bound of 900 ps.
set_input_delay  {*}$core -max 450 [get_ports scan_in*]
set_input_delay  {*}$core -min 0   [get_ports scan_in*]
set_output_delay {*}$core -max 450 [get_ports scan_out*]
set_output_delay {*}$core -min 0   [get_ports scan_out*]

# NoC read port and final-pass streams keep their functional budgets
set axi_inputs  [get_ports -filter "direction == input"  m_axi_*]
set axi_outputs [get_ports -filter "direction == output" m_axi_*]
set_input_delay  {*}$core -max 405 $axi_inputs
set_input_delay  {*}$core -min 0   $axi_inputs
set_output_delay {*}$core -max 405 $axi_outputs
set_output_delay {*}$core -min 0   $axi_outputs

set stream_inputs  [get_ports -filter "direction == input"  fp_*]
set stream_outputs [get_ports -filter "direction == output" fp_*]
set_input_delay  {*}$core -max 315 $stream_inputs
set_input_delay  {*}$core -min 0   $stream_inputs
set_output_delay {*}$core -max 315 $stream_outputs
set_output_delay {*}$core -min 0   $stream_outputs

# ----------------------------------------------------------------------------
# Fabric clock ports
# ----------------------------------------------------------------------------
set fabric [at_mean_arrival hclk]

set ahb_inputs  [get_ports -filter "direction == input"  {ahb_* hresetn}]
set ahb_outputs [get_ports -filter "direction == output" {ahb_* irq}]
set_input_delay  {*}$fabric -max 1250 $ahb_inputs
set_input_delay  {*}$fabric -min 0    $ahb_inputs
set_output_delay {*}$fabric -max 1250 $ahb_outputs
set_output_delay {*}$fabric -min 0    $ahb_outputs

# ----------------------------------------------------------------------------
# Crossings and asynchronous reset
# ----------------------------------------------------------------------------
# Functional crossings keep their bound in shift, with no hold check, as the
# two test clocks have no guaranteed phase. A chain changes clock domain only
# through a lockup latch, which gives that hop half a period of hold margin.
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk]
set_max_delay 900 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# rst_n still reaches the asynchronous clears of the reset synchronizer,
# whose output test mode overrides. Its wires are held to one core period.
set_max_delay 900 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
