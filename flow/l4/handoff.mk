# ============================================================================
# handoff.mk : hand-off views of the four-lane derivative
# ============================================================================
# The views go to their own folder, named after the derivative's sign-off
# configuration. The cell keeps the module name malaita_rc, which the chip
# instantiates.

L4_HANDOFF_DIR := $(L4_DIR)/handoff/malaita_rc_l4
L4_HANDOFF_VIEWS := $(addprefix $(L4_HANDOFF_DIR)/, \
                      malaita_rc_l4.gds malaita_rc_l4.lef malaita_rc_l4.v propagation_lane.v \
                      malaita_rc_l4.spef propagation_lane.spef malaita_rc_l4_ss.lib malaita_rc_l4_ff.lib)

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
$(L4_HANDOFF_DIR)/malaita_rc_l4.lef: $(L4_DIR)/11_final.odb flow/handoff.tcl $(L4_COMMON)
	@mkdir -p $(@D) $(L4_LOGS)
	$(L4_ENV) HANDOFF_VIEW=lef HANDOFF_FILE=$@.new HANDOFF_MODE=func \
	    $(L4_PNR) flow/handoff.tcl > $(L4_LOGS)/handoff_lef.log 2>&1 || { tail -20 $(L4_LOGS)/handoff_lef.log; exit 1; }
	$(L4_ENV) HANDOFF_VIEW=lef_check HANDOFF_FILE=$@.new HANDOFF_MODE=func HANDOFF_OUTLINE="303.264 189.540" \
	    $(L4_PNR) flow/handoff.tcl > $(L4_LOGS)/handoff_lef_check.log 2>&1 || { tail -20 $(L4_LOGS)/handoff_lef_check.log; exit 1; }
	@grep -h '^lef_check: ' $(L4_LOGS)/handoff_lef_check.log
	mv $@.new $@

# ----------------------------------------------------------------------------
# Timing models from both levels flat
# ----------------------------------------------------------------------------
$(L4_DIR)/handoff_model_func.sdc: constraints/func.sdc
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell[[:space:]]/d' $< > $@
	! grep -q set_driving_cell $@

$(L4_HANDOFF_DIR)/malaita_rc_l4_%.lib: $(L4_DIR)/handoff_model_func.sdc flow/l4/flat_model.tcl scripts/l4/flat_load.tcl \
        $(L4_NETLIST) $(L4_SPEF) $(LANE_NETLIST) $(LANE_SPEF)
	@mkdir -p $(@D) $(L4_LOGS)
	$(L4_FLAT_ENV) FLAT_SDC=$< FLAT_REPORTS=$(L4_DIR)/reports FLAT_CORNER="$(L4_CORNER_$(shell echo $* | tr a-z A-Z))" \
	    FLAT_MODE=func HANDOFF_FILE=$@ \
	    $(STA) -no_init -no_splash -threads $(STA_THREADS) -exit flow/l4/flat_model.tcl > $(L4_LOGS)/handoff_$*.log 2>&1 || \
	    { tail -20 $(L4_LOGS)/handoff_$*.log; exit 1; }
	@grep -h '^handoff_model: ' $(L4_LOGS)/handoff_$*.log
	test -s $@

# ----------------------------------------------------------------------------
# Copies of the final layouts
# ----------------------------------------------------------------------------
$(L4_HANDOFF_DIR)/malaita_rc_l4.gds: $(L4_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(L4_HANDOFF_DIR)/malaita_rc_l4.v: $(L4_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(L4_HANDOFF_DIR)/malaita_rc_l4.spef: $(L4_SPEF)
	@mkdir -p $(@D)
	cp $< $@

$(L4_HANDOFF_DIR)/propagation_lane.v: $(LANE_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(L4_HANDOFF_DIR)/propagation_lane.spef: $(LANE_SPEF)
	@mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------------
# Entry point
# ----------------------------------------------------------------------------
l4-handoff: $(L4_HANDOFF_VIEWS)
	@ls -l $^

.PHONY: l4-handoff
