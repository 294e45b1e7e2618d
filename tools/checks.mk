# ============================================================================
# checks.mk : simulator commands of the project's own checks
# ============================================================================
# Included by scripts/checks.mk. SIM comes from tools.mk.

CHECK_THREADS ?= 4
CHECK_SECONDS ?= 300

# ----------------------------------------------------------------------------
# Netlist simulation
# ----------------------------------------------------------------------------
# Four states from an unknown start, with the kit's cell models and their
# timing blocks off. The last lines of the log are shown when it fails.
# $(1) source files, $(2) top, $(3) log
define simulate_netlist
timeout $(CHECK_SECONDS) $(SIM) -nospecify --threads $(CHECK_THREADS) --top $(2) $(1) > $(3) 2>&1 || \
    { status=$$?; tail -20 $(3); echo "simulation failed with exit $$status"; exit 1; }
endef

# ----------------------------------------------------------------------------
# RTL simulation
# ----------------------------------------------------------------------------
# The command alone, for a runner that keeps its own time limit and log
# $(1) source files, $(2) top
simulate_rtl = $(SIM) --threads $(CHECK_THREADS) --top $(2) $(1)
