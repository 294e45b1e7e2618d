# ============================================================================
# malaita_rc.toml : sign-off configuration of malaita_rc, 1.11 GHz grade
# ============================================================================
include = ["signoff/malaita_rc.limits.toml", "signoff/malaita_rc_block.toml"]
design  = "design.json"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# The constraints take the grade's core period in ps from CORE_PERIOD.
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "900" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "900" }

# ----------------------------------------------------------------------------
# Scan port budgets
# ----------------------------------------------------------------------------
# Scan ports get half a core period in both modes, so that a chain ending on
# a fabric flop fits the crossing bound of one core period.
[[timing.port]]
name      = "scan_in*"
input_ns  = [0.0, 0.45]

[[timing.port]]
name      = "scan_out*"
output_ns = [0.0, 0.45]
