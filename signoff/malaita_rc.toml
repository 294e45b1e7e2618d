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
# In functional mode the scan ports get half a core period, so that a chain
# ending on a fabric flop fits the crossing bound of one core period. In
# shift mode they take the tester's budget, in the common settings.
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.45]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.45]
