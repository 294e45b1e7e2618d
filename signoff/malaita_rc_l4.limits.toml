# Malaita-RC sign-off limits, four-lane derivative, from the specification
# Same function, clocks, modes, port budgets and macros as the two-lane block; LANES = 4, the four lanes
# hardened as the level propagation_lane, and its own outline.

kind  = "block"
kit   = "asap7"
cells = 86800                      # twice the top's own estimate of 43,400 synthesized cells (118,177 less four lanes)

[limits]
ir_drop_pct = 2                    # static drop on each rail, the top's share of 3% (the lane has 1%)

[routing]
top_layer        = "M7"            # signal and clock nets on M1 to M7
top_supply_layer = "M9"            # power straps on M8 and M9

[timing]
max_delay_ns = 0.9                 # crossings and asynchronous inputs: one core period

# Clocks, functional mode
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.9
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "hclk"
modes          = ["func"]
period_ns      = 2.5
uncertainty_ns = [0.008, 0.075]

# Clocks, scan shift
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.075]

# Port budgets, functional mode
[[timing.port]]
name      = "m_axi_*"
modes     = ["func"]
input_ns  = [0.0, 0.405]
output_ns = [0.0, 0.405]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "fp_*"
modes     = ["func"]
input_ns  = [0.0, 0.315]
output_ns = [0.0, 0.315]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "ahb_*"
modes     = ["func"]
input_ns  = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "irq"
modes     = ["func"]
output_ns = [0.0, 1.25]
load_ff   = 5

# Macro power for static IR drop
[power]
macro_mw.fakeregfile_128x64 = 2.5
macro_mw.fakeram7_64x256    = 4.0

# Throughput: rerun cycles on the reference workload, at most 320,000 / LANES
[[goal]]
figure = "rerun_cycles_times_lanes"
value  = "bench_rerun_cycles * bench_lanes"
max    = 320000


# Outline, frozen with release 1.5: 303.264 x 189.540 um (1.6:1) at 62% starting utilization, each lane at its full outline
[[goal]]
figure = "die_area_um2"
max    = 57481
