# ============================================================================
# propagation_lane.toml : sign-off configuration of the hardened lane
# ============================================================================
include = ["signoff/propagation_lane.limits.toml"]
design  = "designs/propagation_lane.json"

# ----------------------------------------------------------------------------
# Results of the flow
# ----------------------------------------------------------------------------
[files]
synth = "build/propagation_lane/synth.v"
def   = "build/propagation_lane/final.def"
gds   = "build/propagation_lane/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/lane.sdc"]
vars = { CORE_PERIOD = "900" }

[[mode]]
name = "shift"
sdc  = ["constraints/lane_shift.sdc"]
vars = { CORE_PERIOD = "900" }

# ----------------------------------------------------------------------------
# Port budgets of the lane boundary
# ----------------------------------------------------------------------------
# Outside shares of one core period, as the constraints set them and for
# the reasons given there. Every input is driven, and every output loaded,
# as the top's data ports are.
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Grant loop
[[timing.port]]
name      = "take_valid"
output_ns = [0.0, 0.758]

[[timing.port]]
name      = "take_bank*"
output_ns = [0.0, 0.758]

[[timing.port]]
name      = "upd_valid*"
output_ns = [0.0, 0.758]

[[timing.port]]
name      = "upd_bank*"
output_ns = [0.0, 0.758]

[[timing.port]]
name     = "take_grant"
input_ns = [0.0, 0.648]

[[timing.port]]
name     = "upd_grant*"
input_ns = [0.0, 0.648]

# Other register outputs
[[timing.port]]
name      = "rec_afull"
output_ns = [0.0, 0.673]

[[timing.port]]
name      = "take_word*"
output_ns = [0.0, 0.673]

[[timing.port]]
name      = "take_slot*"
output_ns = [0.0, 0.673]

[[timing.port]]
name      = "upd_word*"
output_ns = [0.0, 0.673]

[[timing.port]]
name      = "upd_half"
output_ns = [0.0, 0.673]

[[timing.port]]
name      = "upd_value*"
output_ns = [0.0, 0.673]

[[timing.port]]
name      = "ofs_valid"
output_ns = [0.0, 0.673]

[[timing.port]]
name      = "ofs_pos*"
output_ns = [0.0, 0.673]

[[timing.port]]
name      = "ofs_intra*"
output_ns = [0.0, 0.673]

[[timing.port]]
name      = "ofs_take*"
output_ns = [0.0, 0.673]

# Inputs into registers
[[timing.port]]
name     = "cfg_*"
input_ns = [0.0, 0.623]

[[timing.port]]
name     = "rec_data*"
input_ns = [0.0, 0.623]

[[timing.port]]
name     = "ofs_afull"
input_ns = [0.0, 0.623]

# Take returns
[[timing.port]]
name     = "ret_value*"
input_ns = [0.0, 0.503]

[[timing.port]]
name     = "ret_valid"
input_ns = [0.0, 0.563]

[[timing.port]]
name     = "ret_slot*"
input_ns = [0.0, 0.563]

# Pass controls, and take_half passed through from pass_next_half
[[timing.port]]
name     = "pass_*"
input_ns = [0.0, 0.2]

[[timing.port]]
name      = "take_half"
output_ns = [0.0, 0.5]

# Record valid, busy and the synchronous reset
[[timing.port]]
name     = "rec_valid"
input_ns = [0.0, 0.25]

[[timing.port]]
name      = "busy"
output_ns = [0.0, 0.3]

[[timing.port]]
name     = "rst_n"
input_ns = [0.0, 0.5]

# Scan ports: half a core period in functional mode, and the tester's
# quarter of the shift period in shift mode
[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name     = "scan_in*"
modes    = ["shift"]
input_ns = [0.0, 1.25]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 1.25]

[[timing.port]]
name     = "test_enable"
modes    = ["shift"]
input_ns = [0.0, 1.25]

# ----------------------------------------------------------------------------
# SRAM macros of the top's bench, with the project's own models
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { test_enable = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into the lane's four segments after global placement"

# ----------------------------------------------------------------------------
# Static IR drop
# ----------------------------------------------------------------------------
[power]
mode = "func"
