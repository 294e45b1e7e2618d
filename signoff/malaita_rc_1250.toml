# ============================================================================
# malaita_rc_1250.toml : sign-off configuration of malaita_rc, 1.25 GHz grade
# ============================================================================
include = ["signoff/malaita_rc_1250.limits.toml", "signoff/malaita_rc_block.toml"]
design  = "design_1250.json"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# The constraints take the grade's core period in ps from CORE_PERIOD.
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "800" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "800" }

# ----------------------------------------------------------------------------
# Scan port budgets
# ----------------------------------------------------------------------------
# In functional mode the scan ports get half a core period, so that a chain
# ending on a fabric flop fits the crossing bound of one core period. In
# shift mode they take the tester's budget, in the common settings.
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.40]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.40]
