# Malaita-RC sign-off limits, 1.25 GHz speed grade, from the specification
# Same block, outline, pins, macros and modes as the 1.11 GHz grade; the core clock is 800 ps.

kind  = "block"
kit   = "asap7"
cells = 166000                     # ceiling: twice the planned 83,000 synthesized cells

[limits]
ir_drop_pct = 3                    # static drop on each rail

[routing]
top_layer        = "M7"            # signal and clock nets on M1 to M7
top_supply_layer = "M9"            # power straps on M8 and M9

[timing]
max_delay_ns = 0.8                 # crossings and asynchronous inputs: one core period

# Clocks, functional mode
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.8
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

# Port budgets, functional mode: the outside delays do not scale with the core clock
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

# Outline, frozen: 233.712 x 146.070 um (1.6:1), the 1.11 GHz grade's footprint
[[goal]]
figure = "die_area_um2"
max    = 34140
