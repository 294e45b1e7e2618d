# ============================================================================
# handoff.mk : hand-off views of the final layout
# ============================================================================

LAYOUT_DIR   ?= build/malaita_rc
LAYOUT_LOGS  ?= $(LAYOUT_DIR)/logs
HANDOFF_DIR  := $(LAYOUT_DIR)/handoff
HANDOFF_NAME := malaita_rc

FINAL_DB      := $(LAYOUT_DIR)/11_final.odb
FINAL_LAYOUT  := $(FINAL_DB) $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/final.spef
HANDOFF_TCL   := flow/handoff.tcl flow/common.tcl flow/settings.tcl

# Frozen outline in um
HANDOFF_OUTLINE := 233.712 146.070

HANDOFF_CORNER_ss := slow SS
HANDOFF_CORNER_ff := fast FF
HANDOFF_CORNERS   := slow SS fast FF

# Constraints come for each speed grade: malaita_rc_MODE.sdc at 900 ps for
# 1.11 GHz and malaita_rc_1250_MODE.sdc at 800 ps for 1.25 GHz.
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(HANDOFF_NAME), \
                   .gds .lef .v .spef _ss.lib _ff.lib _func.sdc _shift.sdc _1250_func.sdc _1250_shift.sdc)

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
# $(1) view, $(2) file, $(3) corners, $(4) constraints, $(5) mode, $(6) log,
# $(7) core period in ps, the layout's own when empty
define handoff_session
@mkdir -p $(HANDOFF_DIR) $(LAYOUT_LOGS)
$(if $(7),CORE_PERIOD=$(7)) BUILD_DIR=$(LAYOUT_DIR) FLOW_HOME=$(FLOW_HOME) CORNER_LIBS="$(3)" HANDOFF_VIEW=$(1) HANDOFF_FILE=$(2) \
    HANDOFF_SDC=$(4) HANDOFF_MODE=$(5) HANDOFF_OUTLINE="$(HANDOFF_OUTLINE)" \
    $(PNR) flow/handoff.tcl > $(LAYOUT_LOGS)/$(6).log 2>&1 || \
    { tail -20 $(LAYOUT_LOGS)/$(6).log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
$(HANDOFF_DIR)/$(HANDOFF_NAME).lef: $(FINAL_DB) $(HANDOFF_TCL)
	$(call handoff_session,lef,$@.new,,,,handoff_lef)
	$(call handoff_session,lef_check,$@.new,,,,handoff_lef_check)
	@grep -h '^lef_check: ' $(LAYOUT_LOGS)/handoff_lef_check.log
	mv $@.new $@

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------
# The models read the functional constraints without set_driving_cell,
# because the writer counts the input driver into every arc, the clock
# ports' included. A shift-mode model adds no arc, so none is written.
$(LAYOUT_DIR)/handoff_model_func.sdc: constraints/func.sdc
	sed '/^[[:space:]]*set_driving_cell[[:space:]]/d' $< > $@
	! grep -q set_driving_cell $@

$(HANDOFF_DIR)/$(HANDOFF_NAME)_%.lib: $(LAYOUT_DIR)/handoff_model_func.sdc $(FINAL_LAYOUT) $(HANDOFF_TCL)
	$(call handoff_session,liberty,$@,$(HANDOFF_CORNER_$*),$<,func,handoff_$*)
	test -s $@

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Written from the final layout at both corners, then read back without
# the database and compared endpoint by endpoint
$(HANDOFF_DIR)/$(HANDOFF_NAME)_%.sdc: constraints/%.sdc $(FINAL_LAYOUT) $(HANDOFF_TCL)
	$(call handoff_session,sdc,$@.new,$(HANDOFF_CORNERS),$<,$*,handoff_$*_sdc,900)
	$(call handoff_session,sdc_check,$@.new,$(HANDOFF_CORNERS),,$*,handoff_$*_sdc_check,900)
	@grep -h '^sdc_check: ' $(LAYOUT_LOGS)/handoff_$*_sdc_check.log
	mv $@.new $@

$(HANDOFF_DIR)/$(HANDOFF_NAME)_1250_%.sdc: constraints/%.sdc $(FINAL_LAYOUT) $(HANDOFF_TCL)
	$(call handoff_session,sdc,$@.new,$(HANDOFF_CORNERS),$<,$*,handoff_1250_$*_sdc,800)
	$(call handoff_session,sdc_check,$@.new,$(HANDOFF_CORNERS),,$*,handoff_1250_$*_sdc_check,800)
	@grep -h '^sdc_check: ' $(LAYOUT_LOGS)/handoff_1250_$*_sdc_check.log
	mv $@.new $@

# ----------------------------------------------------------------------------
# Copies of the final layout
# ----------------------------------------------------------------------------
$(HANDOFF_DIR)/$(HANDOFF_NAME).gds: $(LAYOUT_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(HANDOFF_NAME).v: $(FINAL_DB) $(LAYOUT_DIR)/final.v
	@mkdir -p $(@D)
	cp $(LAYOUT_DIR)/final.v $@

$(HANDOFF_DIR)/$(HANDOFF_NAME).spef: $(FINAL_DB) $(LAYOUT_DIR)/final.spef
	@mkdir -p $(@D)
	cp $(LAYOUT_DIR)/final.spef $@

# ----------------------------------------------------------------------------
# Entry point
# ----------------------------------------------------------------------------
# The views of LAYOUT_DIR's final layout, the base's unless it is given.
# make eco-handoff gives a change by metal's layout (eco/eco.mk). make
# handoff also writes the four-lane derivative's views (flow/l4/handoff.mk).
handoff-views: $(HANDOFF_VIEWS)
	@ls -l $^

handoff: handoff-views l4-handoff

.PHONY: handoff handoff-views
