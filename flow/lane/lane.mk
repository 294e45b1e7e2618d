# ============================================================================
# lane.mk : propagation_lane from RTL to GDS and its views for the top
# ============================================================================
# Included after tools/tools.mk, which gives SYNTH and PNR, and may give
# LANE_PNR, the place-and-route command with the repair effort that the lane
# closes with. The stages are the two-lane block's wherever they serve,
# reading flow/lane/settings.tcl through FLOW_SETTINGS. The lane has one
# grade, at 900 ps.

LANE_DIR       ?= build/propagation_lane
LANE_LOGS      := $(LANE_DIR)/logs
LANE_VIEWS     ?= $(LANE_DIR)/views
LANE_RTL_LIST  ?= flow/lane/files.f
LANE_SDC       ?= constraints/lane.sdc
LANE_SHIFT_SDC ?= constraints/lane_shift.sdc
LANE_INPUT     ?= $(LANE_DIR)/synth.v
LANE_SYNTH_TCL ?= tools/synth.tcl
LANE_PNR       ?= $(PNR)
LANE_PERIOD    := 900
LANE_OUTLINE   := 67.824 68.040
PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/asap7
KLAYOUT        ?= klayout

LANE_ENV := CORE_PERIOD=$(LANE_PERIOD) FLOW_SETTINGS=flow/lane/settings.tcl BUILD_DIR=$(LANE_DIR) \
            NETLIST=$(LANE_INPUT) SDC_FILE=$(LANE_SDC) SHIFT_SDC_FILE=$(LANE_SHIFT_SDC) FLOW_HOME=$(FLOW_HOME)

LANE_COMMON := flow/lane/settings.tcl flow/common.tcl flow/hold_repair.tcl $(LANE_SDC) $(LANE_SHIFT_SDC)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(LANE_INPUT): $(LANE_RTL_LIST) $(call listed,$(LANE_RTL_LIST)) $(LANE_SDC) $(LANE_SYNTH_TCL)
	mkdir -p $(LANE_DIR)/synth
	CORE_PERIOD=$(LANE_PERIOD) SYNTH_TOP=propagation_lane \
	    $(SYNTH) $(LANE_SYNTH_TCL) $(LANE_RTL_LIST) $(LANE_SDC) $@ $(LANE_DIR)/synth > $(LANE_DIR)/synth/synth.log 2>&1
	$(SYNTH_SUMMARY) $(LANE_DIR)/synth/synth.log

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# $(1) stage script, $(2) stage database
define lane_stage
@mkdir -p $(LANE_LOGS)
$(LANE_ENV) $(LANE_PNR) $(1) > $(LANE_LOGS)/$(notdir $(basename $(2))).log 2>&1 || \
    { tail -20 $(LANE_LOGS)/$(notdir $(basename $(2))).log; exit 1; }
@grep -h '^[0-9][0-9_]*[a-z_]*  \|^eco: ' $(LANE_LOGS)/$(notdir $(basename $(2))).log || true
endef

$(LANE_DIR)/1_floorplan.odb: flow/floorplan.tcl $(LANE_INPUT) $(LANE_COMMON)
	$(call lane_stage,$<,$@)

$(LANE_DIR)/2_taps.odb: flow/lane/taps.tcl $(LANE_DIR)/1_floorplan.odb $(LANE_COMMON)
	$(call lane_stage,$<,$@)

$(LANE_DIR)/3_pins.odb: flow/lane/pins.tcl $(LANE_DIR)/2_taps.odb $(LANE_COMMON)
	$(call lane_stage,$<,$@)

$(LANE_DIR)/4_pdn.odb: flow/lane/pdn.tcl $(LANE_DIR)/3_pins.odb $(LANE_COMMON)
	$(call lane_stage,$<,$@)

$(LANE_DIR)/5_scan_swap.odb: flow/scan_swap.tcl $(LANE_DIR)/4_pdn.odb $(LANE_COMMON)
	$(call lane_stage,$<,$@)

$(LANE_DIR)/6_place.odb: flow/place.tcl $(LANE_DIR)/5_scan_swap.odb $(LANE_COMMON)
	$(call lane_stage,$<,$@)

$(LANE_DIR)/6_1_spares.odb: flow/lane/spares.tcl $(LANE_DIR)/6_place.odb $(LANE_COMMON)
	$(call lane_stage,$<,$@)

$(LANE_DIR)/7_scan_stitch.odb $(LANE_DIR)/placed.def &: flow/lane/scan_stitch.tcl $(LANE_DIR)/6_1_spares.odb $(LANE_COMMON)
	$(call lane_stage,$<,$(LANE_DIR)/7_scan_stitch.odb)

$(LANE_DIR)/8_cts.odb: flow/lane/cts.tcl flow/scan_order.tcl $(LANE_DIR)/7_scan_stitch.odb $(LANE_COMMON)
	$(call lane_stage,$<,$@)

$(LANE_DIR)/10_route.odb: flow/route.tcl $(LANE_DIR)/8_cts.odb $(LANE_COMMON)
	$(call lane_stage,$<,$@)

$(LANE_DIR)/10_1_eco.odb: flow/eco.tcl $(LANE_DIR)/10_route.odb $(LANE_COMMON)
	$(call lane_stage,$<,$@)

$(LANE_DIR)/11_final.odb $(LANE_DIR)/final.def $(LANE_DIR)/final.v $(LANE_DIR)/final.spef &: flow/final.tcl $(LANE_DIR)/10_1_eco.odb $(LANE_COMMON)
	$(call lane_stage,$<,$(LANE_DIR)/11_final.odb)

$(LANE_DIR)/final.gds: flow/gds_merge.py $(LANE_DIR)/final.def
	$(KLAYOUT) -zz -rd def_file=$(LANE_DIR)/final.def -rd gds_file=$@ \
	    -rd platform=$(PLATFORM_DIR) -r flow/gds_merge.py > $(LANE_LOGS)/gds.log 2>&1 || \
	    { tail -20 $(LANE_LOGS)/gds.log; exit 1; }

# ----------------------------------------------------------------------------
# Views for the top
# ----------------------------------------------------------------------------
# The abstract comes from the common hand-off script and is checked against
# the frozen outline.
$(LANE_VIEWS)/propagation_lane.lef: $(LANE_DIR)/11_final.odb flow/handoff.tcl
	@mkdir -p $(@D) $(LANE_LOGS)
	$(LANE_ENV) HANDOFF_VIEW=lef HANDOFF_FILE=$@.new HANDOFF_MODE=func \
	    $(LANE_PNR) flow/handoff.tcl > $(LANE_LOGS)/view_lef.log 2>&1 || { tail -20 $(LANE_LOGS)/view_lef.log; exit 1; }
	$(LANE_ENV) HANDOFF_VIEW=lef_check HANDOFF_FILE=$@.new HANDOFF_MODE=func HANDOFF_OUTLINE="$(LANE_OUTLINE)" \
	    $(LANE_PNR) flow/handoff.tcl > $(LANE_LOGS)/view_lef_check.log 2>&1 || { tail -20 $(LANE_LOGS)/view_lef_check.log; exit 1; }
	@grep -h '^lef_check: ' $(LANE_LOGS)/view_lef_check.log
	mv $@.new $@

# The models read the functional constraints without set_driving_cell, which
# the writer would count into every arc, and without the scan enable's case
# analysis, so that the top's shift mode finds the scan arcs too.
$(LANE_DIR)/views_model.sdc: $(LANE_SDC)
	sed -e '/^[[:space:]]*set_driving_cell[[:space:]]/d' -e '/^[[:space:]]*set_case_analysis[[:space:]]/d' $< > $@
	! grep -q 'set_driving_cell\|set_case_analysis' $@

LANE_CORNER_ss := slow SS
LANE_CORNER_tt := typical TT
LANE_CORNER_ff := fast FF

# The writer's own model, which the top's synthesis and layout read, with
# the clock arcs that the same session measured beside it. The typical
# corner's serves only as the input of its published view, and is kept,
# since make would otherwise delete it as an intermediate file.
.SECONDARY: $(foreach corner,ss tt ff,$(LANE_VIEWS)/model/propagation_lane_$(corner).lib)

$(LANE_VIEWS)/model/propagation_lane_%.lib: $(LANE_DIR)/views_model.sdc $(LANE_DIR)/11_final.odb $(LANE_DIR)/final.spef \
        flow/lane/views.tcl flow/lane/view_margin.py
	@mkdir -p $(@D) $(LANE_LOGS)
	$(LANE_ENV) CORNER_LIBS="$(LANE_CORNER_$*)" VIEW_FILE=$@ VIEW_SDC=$< \
	    $(LANE_PNR) flow/lane/views.tcl > $(LANE_LOGS)/view_$*.log 2>&1 || { tail -20 $(LANE_LOGS)/view_$*.log; exit 1; }
	test -s $@ && test -s $@.arcs

# The published views, which sign-off, the flat checks and the hand-off
# read: every table that falls short of the path search is corrected, and
# every constraint and clock-to-output arc carries the guard band derived in
# the specification, section 15.9.
LANE_VIEW_GUARD_PS ?= 1

$(LANE_VIEWS)/propagation_lane_%.lib: $(LANE_VIEWS)/model/propagation_lane_%.lib flow/lane/view_margin.py
	@mkdir -p $(LANE_DIR)/reports
	python3 flow/lane/view_margin.py apply $< $<.arcs $(LANE_VIEW_GUARD_PS) $@.new $(LANE_DIR)/reports/view_margin_$*.txt
	mv $@.new $@

# The platform has one set of extraction rules, so one SPEF serves every
# corner.
$(LANE_VIEWS)/propagation_lane.spef: $(LANE_DIR)/final.spef
	@mkdir -p $(@D)
	cp $< $@

$(LANE_VIEWS)/propagation_lane.v: $(LANE_DIR)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(LANE_VIEWS)/propagation_lane.gds: $(LANE_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

LANE_VIEW_FILES := $(addprefix $(LANE_VIEWS)/propagation_lane, .lef .gds .v .spef _ss.lib _tt.lib _ff.lib)

# ----------------------------------------------------------------------------
# Checks of the final layout
# ----------------------------------------------------------------------------
# Every cell within LANE_SPARE_REACH um of a spare group that still holds
# every kind, and the share of SLVT cells
LANE_SPARE_KINDS := $(shell awk '/^setting spare_cells/,/^}/' flow/lane/settings.tcl | awk 'NF == 2 && $$1 != "setting" {print $$1}')
LANE_SPARE_REACH := 20

lane_spare_reach = python3 scripts/spare_reach.py $(LANE_DIR)/final.def --kinds "$(LANE_SPARE_KINDS)" \
                       --limit $(LANE_SPARE_REACH) --map $(LANE_DIR)/reports/spare_map.txt \
                       | tee $(LANE_DIR)/reports/spare_reach.txt
lane_vt_share    = $(LANE_ENV) STAGE=11_final $(LANE_PNR) scripts/vt_share.tcl > $(LANE_DIR)/reports/vt_share.txt 2>&1 \
                       && status=0 || status=$$?; grep -h '^vt_share: \|^complete, ' $(LANE_DIR)/reports/vt_share.txt; \
                   exit $$status

lane-spare-reach: $(LANE_DIR)/final.def
	@mkdir -p $(LANE_DIR)/reports
	$(lane_spare_reach)

lane-vt-share: $(LANE_DIR)/11_final.odb
	@mkdir -p $(LANE_DIR)/reports
	$(lane_vt_share)

lane-checks: $(LANE_DIR)/final.def $(LANE_DIR)/11_final.odb
	@mkdir -p $(LANE_DIR)/reports
	@$(call check_parts,lane_spare_reach lane_vt_share)

# One shell line, as layout_check in flow/flow.mk
# $(1) script, $(2) stage, $(3) report name, $(4) corner libraries
define lane_check
mkdir -p $(LANE_DIR)/reports; \
$(LANE_ENV) STAGE=$(2) CORNER_LIBS="$(4)" $(LANE_PNR) $(1) > $(LANE_DIR)/reports/$(3).txt 2>&1 \
    && status=0 || status=$$?; grep -h '^[a-z_]*: \(PASS\|FAIL\)\|^complete, ' $(LANE_DIR)/reports/$(3).txt; \
exit $$status
endef

# Outline, keep-outs, pin map, layers and scan segments on the placed lane
lane-check-floorplan: $(LANE_DIR)/7_scan_stitch.odb
	$(call lane_check,flow/lane/check_floorplan.tcl,7_scan_stitch,check_floorplan,slow SS fast FF)

# The floorplan check on a spoilt copy of the placed lane, read with a copy
# of the settings that routes signals up to M7 and allows 400 um2 for hold:
# it must fail the rules on utilization, keep-outs, pin edges and order,
# routing layers and scan segments.
LANE_FLOORPLAN_FAIL := $(LANE_DIR)_floorplan_fail
LANE_FLOORPLAN_RULES := utilization keep_outs pin_edges pin_order routing_layers scan_chains

lane-floorplan-fail: $(LANE_DIR)/7_scan_stitch.odb flow/lane/check_floorplan.tcl scripts/lane_floorplan_spoil.tcl
	rm -rf $(LANE_FLOORPLAN_FAIL) && mkdir -p $(LANE_FLOORPLAN_FAIL)/reports
	sed -e 's/^setting signal_layers .*/setting signal_layers   M2-M7/' \
	    -e 's/^setting hold_allowance .*/setting hold_allowance   400/' flow/lane/settings.tcl > $(LANE_FLOORPLAN_FAIL)/settings.tcl
	! cmp -s flow/lane/settings.tcl $(LANE_FLOORPLAN_FAIL)/settings.tcl
	$(LANE_ENV) SPOILT_DB=$(LANE_FLOORPLAN_FAIL)/7_scan_stitch.odb $(LANE_PNR) scripts/lane_floorplan_spoil.tcl \
	    > $(LANE_FLOORPLAN_FAIL)/spoil.log 2>&1 || { tail -20 $(LANE_FLOORPLAN_FAIL)/spoil.log; exit 1; }
	grep '^spoil: ' $(LANE_FLOORPLAN_FAIL)/spoil.log
	$(LANE_ENV) FLOW_SETTINGS=$(LANE_FLOORPLAN_FAIL)/settings.tcl BUILD_DIR=$(LANE_FLOORPLAN_FAIL) STAGE=7_scan_stitch \
	    CORNER_LIBS="slow SS fast FF" $(LANE_PNR) flow/lane/check_floorplan.tcl > $(LANE_FLOORPLAN_FAIL)/reports/check_floorplan.txt 2>&1 \
	    && status=0 || status=$$?; \
	grep -h '^FAIL\|^check_floorplan: ' $(LANE_FLOORPLAN_FAIL)/reports/check_floorplan.txt; \
	missed=$$(for rule in $(LANE_FLOORPLAN_RULES); do \
	    grep -q "^FAIL $$rule " $(LANE_FLOORPLAN_FAIL)/reports/check_floorplan.txt || echo $$rule; done); \
	if [ $$status -ne 1 ] || [ -n "$$missed" ]; then \
	    echo "lane-floorplan-fail: the check ended with status $$status, rules not failed: $${missed:-none}"; exit 1; fi; \
	echo "lane-floorplan-fail: the floorplan check failed every spoilt rule, as it must"

# Router violations of every detailed route, unrouted nets, open supplies,
# unconstrained endpoints and slack misses that signoff/pending does not
# list
lane-layout-gate: $(LANE_DIR)/11_final.odb
	$(call lane_check,flow/gate.tcl,11_final,gate,slow SS fast FF)

# The gate on spoilt copies of the lane's route reports and shift
# constraints, where it must fail with each fault (scripts/gate_fail.sh)
lane-gate-fail: $(LANE_DIR)/11_final.odb flow/gate.tcl scripts/gate_fail.sh
	scripts/gate_fail.sh $(LANE_DIR) $(LANE_SHIFT_SDC) $(LANE_DIR)_gate_fail \
	    env $(filter-out BUILD_DIR=% SHIFT_SDC_FILE=%,$(LANE_ENV)) STAGE=11_final CORNER_LIBS="slow SS fast FF" $(LANE_PNR)

# Constraints and taps on the placed lane, in every mode and corner
lane-early: $(LANE_DIR)/placed.def
	signoff run signoff/propagation_lane.toml --early $(LANE_DIR)/placed.def

# Equivalence of the lane's last routed netlist with its RTL
lane-equivalence: $(LANE_DIR)/equivalence/passed
	@$(check_complete)

$(LANE_DIR)/equivalence/passed: $(LANE_DIR)/final.v $(LANE_INPUT)
	$(call check_level_equivalence,$(realpath $(LANE_DIR))/equivalence,$(LANE_DIR)/final.v,$(call listed,$(LANE_RTL_LIST)),\
	    $(LANE_DIR)/synth/stages,propagation_lane,clk,test_enable,,)
	touch $@

# The same proof on a copy of the netlist with one NAND2 made a NOR2, which
# must end with the checker's difference
lane-equivalence-fail: $(LANE_DIR)/final.v $(LANE_INPUT) scripts/swap_cell.py
	$(call swap_nand,$(LANE_DIR)/final.v,$(LANE_DIR)/swapped.v)
	$(MAKE) --no-print-directory lane-equivalence-swapped || true
	$(call require_difference,$(realpath $(LANE_DIR))/equivalence_swapped)

lane-equivalence-swapped:
	$(call check_level_equivalence,$(realpath $(LANE_DIR))/equivalence_swapped,$(LANE_DIR)/swapped.v,\
	    $(call listed,$(LANE_RTL_LIST)),$(LANE_DIR)/synth/stages,propagation_lane,clk,test_enable,,)

# ----------------------------------------------------------------------------
# Entry points
# ----------------------------------------------------------------------------
lane-synth: $(LANE_INPUT)
lane-layout: $(LANE_DIR)/final.gds
lane-views: $(LANE_VIEW_FILES)
	@ls -l $^

.PHONY: lane-synth lane-layout lane-views lane-checks lane-spare-reach lane-vt-share lane-check-floorplan \
        lane-layout-gate lane-gate-fail lane-floorplan-fail lane-early \
        lane-equivalence lane-equivalence-fail lane-equivalence-swapped
