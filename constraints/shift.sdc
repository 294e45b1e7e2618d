# ============================================================================
# shift.sdc : scan shift mode constraints of malaita_rc
# ============================================================================
# Times in ps and loads in fF, the units of the ASAP7 libraries.

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------
# CORE_PERIOD is the core clock period of the grade in ps: 900 for 1.11 GHz
# and 800 for 1.25 GHz. Every reader of these constraints must set it, so
# that no run falls back to the wrong grade unnoticed.
set core_period $::env(CORE_PERIOD)

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The tester drives both clock ports from one source at the shift rate, so
# the two clocks are in phase and every path between them is timed.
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
# Test mode holds the reset synchronizer released and opens the macros'
# clock gates. scan_en stays free, so that its tree is timed to every scan
# enable pin, and both the shift and the capture paths at the shift rate.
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
# Design rules
# ----------------------------------------------------------------------------
set_max_transition 160 [current_design]
set_max_transition -clock_path 75 [all_clocks]
set_max_fanout 32 [current_design]

# ----------------------------------------------------------------------------
# Core clock ports
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Scan chains, west edge. Chains 0 to 14 end on core flops. Chain 15 passes
# to the fabric's flops and leaves on hclk, below.
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_out [get_ports $core_scan_out]

# The tester drives scan_in and scan_en at most 1,250 ps after the test
# clocks' edge and never before it, and strobes scan_out 1,250 ps ahead of
# the next edge at the latest
set_input_delay  {*}$core -max 1250 [get_ports {scan_in* scan_en}]
set_input_delay  {*}$core -min 0    [get_ports {scan_in* scan_en}]
set_output_delay {*}$core -max 1250 $core_scan_out
set_output_delay {*}$core -min 0    $core_scan_out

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

# Scan output of the chain that ends on the fabric's flops
set_output_delay {*}$fabric -max 1250 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric -min 0    [get_ports {scan_out[15]}]

# ----------------------------------------------------------------------------
# Asynchronous reset
# ----------------------------------------------------------------------------
# clk and hclk carry no crossing bound here. The lockup latch of chain 15
# and the functional paths between the domains get setup and hold checks.
# rst_n still reaches the asynchronous clears of the reset synchronizer,
# whose output test mode overrides, and the gates of the four valid outputs.
# Its wires are held to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
