# Malaita-RC sign-off limits, propagation lane, hardened for the four-lane derivative
# Core clock domain only; the port budgets of this partition follow the top's floorplan and are not locked.

kind  = "block"
kit   = "asap7"
cells = 37400                      # twice the estimate of 18,700 synthesized cells for one lane

[limits]
ir_drop_pct = 1                    # static drop on each rail inside the lane, its share of 3% (the top has 2%)

[routing]
top_layer        = "M7"            # signal and clock nets on M1 to M7
top_supply_layer = "M9"            # no supply above M9

[timing]
max_delay_ns = 0.9                 # asynchronous inputs: one core period

# Clock, functional mode
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.9
uncertainty_ns = [0.008, 0.027]

# Clock, scan shift
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.075]

# Outline, frozen with release 1.5: 67.824 x 68.040 um at 62% starting utilization
[[goal]]
figure = "die_area_um2"
max    = 4615
