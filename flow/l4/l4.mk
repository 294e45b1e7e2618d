# ============================================================================
# l4.mk : four-lane top, from RTL to GDS with hardened lanes
# ============================================================================
# Included by the top Makefile after tools/tools.mk. The lanes come in as
# views of the level propagation_lane from L4_LANE_DIR. Stages that serve
# both levels run from flow/, the others from flow/l4/, all with the
# level's own settings.

L4_DIR       ?= build/malaita_rc_l4
L4_LOGS      := $(L4_DIR)/logs
L4_LANE_DIR  ?= build/propagation_lane/views
L4_RTL_LIST  := flow/l4/files.f
L4_SETTINGS  := flow/l4/settings.tcl
L4_SDC       ?= constraints/func.sdc
L4_SHIFT_SDC ?= constraints/shift.sdc
L4_INPUT     ?= $(L4_DIR)/synth.v
L4_LANE_VIEWS := $(L4_LANE_DIR)/propagation_lane.lef $(L4_LANE_DIR)/propagation_lane_ss.lib \
                 $(L4_LANE_DIR)/propagation_lane_ff.lib

# The tools' make include gives the tree builder's options for this level in
# L4_CTS_ARGS. The layout was closed with a bound on skew there, without
# which the AXI read registers came 49 ps after the mean clock arrival.
L4_CTS_ARGS ?=
L4_PNR      ?= $(PNR)

L4_ENV := FLOW_SETTINGS=$(L4_SETTINGS) BUILD_DIR=$(L4_DIR) NETLIST=$(L4_INPUT) SDC_FILE=$(L4_SDC) \
          SHIFT_SDC_FILE=$(L4_SHIFT_SDC) FLOW_HOME=$(FLOW_HOME) LANE_DIR=$(L4_LANE_DIR) CORE_PERIOD=900 \
          CTS_ARGS="$(L4_CTS_ARGS)"

L4_COMMON := $(L4_SETTINGS) flow/common.tcl flow/hold_repair.tcl $(L4_SDC) $(L4_SHIFT_SDC) $(L4_LANE_VIEWS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The lanes stay black boxes, timed by their slow-corner Liberty
L4_RTL           := $(call listed,$(L4_RTL_LIST))
L4_SYNTH_THREADS ?= 4
L4_SYNTH_ENV := CORE_PERIOD=900 SYNTH_TOP=malaita_rc SYNTH_BLACKBOXES=propagation_lane \
                SYNTH_BLOCK_LIBS=$(L4_LANE_DIR)/propagation_lane_ss.lib SYNTH_THREADS=$(L4_SYNTH_THREADS)

# $(1) file list, $(2) SDC, $(3) netlist, $(4) report folder
define synthesize_l4
mkdir -p $(4)
$(L4_SYNTH_ENV) $(SYNTH) tools/synth.tcl $(1) $(2) $(3) $(4) 2>&1 | tee $(4)/synth.log
$(SYNTH_SUMMARY) $(4)/synth.log > $(4)/summary.txt
endef

define count_units_l4
mkdir -p $(4)
$(L4_SYNTH_ENV) $(SYNTH) tools/synth.tcl $(1) $(2) $(3) $(4) units > $(4)/synth.log 2>&1
endef

$(L4_INPUT): $(L4_RTL_LIST) $(L4_RTL) constraints/func.sdc tools/synth.tcl $(L4_LANE_DIR)/propagation_lane_ss.lib
	$(call synthesize_l4,$(L4_RTL_LIST),constraints/func.sdc,$@,$(L4_DIR)/synth)

$(L4_DIR)/units/cells_by_unit.txt: $(L4_INPUT)
	$(call count_units_l4,$(L4_RTL_LIST),constraints/func.sdc,$(L4_DIR)/units/unused.v,$(L4_DIR)/units)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# $(1) stage script, $(2) stage database, $(3) more of its environment
define l4_stage
@mkdir -p $(L4_LOGS)
$(L4_ENV) $(3) $(L4_PNR) $(1) > $(L4_LOGS)/$(notdir $(basename $(2))).log 2>&1 || \
    { tail -20 $(L4_LOGS)/$(notdir $(basename $(2))).log; exit 1; }
@grep -h '^[0-9][0-9_]*[a-z_]*  \|^eco: ' $(L4_LOGS)/$(notdir $(basename $(2))).log || true
endef

$(L4_DIR)/1_floorplan.odb: flow/floorplan.tcl $(L4_INPUT) $(L4_COMMON)
	$(call l4_stage,$<,$@)

$(L4_DIR)/2_macros.odb: flow/l4/macros.tcl $(L4_DIR)/1_floorplan.odb $(L4_COMMON)
	$(call l4_stage,$<,$@)

$(L4_DIR)/3_pins.odb: flow/pins.tcl $(L4_DIR)/2_macros.odb $(L4_COMMON)
	$(call l4_stage,$<,$@)

$(L4_DIR)/4_pdn.odb: flow/l4/pdn.tcl $(L4_DIR)/3_pins.odb $(L4_COMMON)
	$(call l4_stage,$<,$@)

$(L4_DIR)/5_scan_swap.odb: flow/scan_swap.tcl $(L4_DIR)/4_pdn.odb $(L4_COMMON)
	$(call l4_stage,$<,$@)

$(L4_DIR)/6_place.odb: flow/l4/place.tcl flow/l4/free_point.tcl $(L4_DIR)/5_scan_swap.odb $(L4_COMMON)
	$(call l4_stage,$<,$@)

$(L4_DIR)/6_1_spares.odb: flow/l4/spares.tcl $(L4_DIR)/6_place.odb $(L4_COMMON)
	$(call l4_stage,$<,$@)

$(L4_DIR)/7_scan_stitch.odb $(L4_DIR)/placed.def &: flow/l4/scan_stitch.tcl $(L4_DIR)/6_1_spares.odb $(L4_COMMON)
	$(call l4_stage,$<,$(L4_DIR)/7_scan_stitch.odb)

$(L4_DIR)/8_cts.odb: flow/l4/cts.tcl flow/l4/lane_clocks.tcl flow/l4/free_point.tcl $(L4_DIR)/7_scan_stitch.odb $(L4_COMMON)
	$(call l4_stage,$<,$@)

$(L4_DIR)/10_route.odb $(L4_DIR)/route.spef $(L4_DIR)/reports/first_route_limits.txt &: flow/l4/route.tcl \
        flow/l4/route_limits.tcl $(L4_DIR)/8_cts.odb $(L4_COMMON)
	$(call l4_stage,$<,$(L4_DIR)/10_route.odb)

$(L4_DIR)/10_1_eco.odb $(L4_DIR)/eco.spef &: flow/l4/eco.tcl $(L4_DIR)/10_route.odb $(L4_DIR)/route.spef $(L4_COMMON)
	$(call l4_stage,$<,$(L4_DIR)/10_1_eco.odb,ECO_ROUND=1)

$(L4_DIR)/10_2_eco.odb $(L4_DIR)/eco_2.spef &: flow/l4/eco.tcl $(L4_DIR)/10_1_eco.odb $(L4_DIR)/eco.spef $(L4_COMMON)
	$(call l4_stage,$<,$(L4_DIR)/10_2_eco.odb,ECO_ROUND=2)

$(L4_DIR)/11_final.odb $(L4_DIR)/final.def $(L4_DIR)/final.v $(L4_DIR)/final.spef &: flow/l4/final.tcl $(L4_DIR)/10_2_eco.odb $(L4_COMMON)
	$(call l4_stage,$<,$(L4_DIR)/11_final.odb)

# ----------------------------------------------------------------------------
# GDS with the lanes merged
# ----------------------------------------------------------------------------
$(L4_DIR)/final.gds: flow/l4/gds_merge.py $(L4_DIR)/final.def $(L4_LANE_DIR)/propagation_lane.gds
	$(KLAYOUT) -zz -rd def_file=$(L4_DIR)/final.def -rd gds_file=$@ -rd platform=$(PLATFORM_DIR) \
	    -rd lane_lef=$(L4_LANE_DIR)/propagation_lane.lef -rd lane_gds=$(L4_LANE_DIR)/propagation_lane.gds \
	    -r flow/l4/gds_merge.py > $(L4_LOGS)/gds.log 2>&1 || { tail -20 $(L4_LOGS)/gds.log; exit 1; }

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# One shell line, as layout_check in flow/flow.mk
# $(1) script, $(2) stage, $(3) report name, $(4) corner libraries
define l4_check
mkdir -p $(L4_DIR)/reports; \
$(L4_ENV) STAGE=$(2) CORNER_LIBS="$(4)" $(L4_PNR) $(1) > $(L4_DIR)/reports/$(3).txt 2>&1 \
    && status=0 || status=$$?; grep -h '^[a-z_]*: \(PASS\|FAIL\)\|^complete, ' $(L4_DIR)/reports/$(3).txt; \
exit $$status
endef

l4-check-floorplan: $(L4_DIR)/7_scan_stitch.odb $(L4_DIR)/reports/first_route_limits.txt
	$(call l4_check,flow/l4/check_floorplan.tcl,7_scan_stitch,check_floorplan,slow SS fast FF)

# Release 1.7's floorplan with the netlist that synthesis gives on the
# corrected views: the floorplan check must fail its rules on the
# sequencer's region and on the nets that cross a macro. The first global
# route stands in for the route stage, whose repair ran away there.
L4_FLOORPLAN_1_7 := $(L4_DIR)_floorplan_1_7
L4_FLOORPLAN_1_7_ENV := $(L4_ENV) FLOW_SETTINGS=flow/l4/settings_release_1_7.tcl BUILD_DIR=$(L4_FLOORPLAN_1_7)

l4-floorplan-fail: $(L4_INPUT) flow/l4/settings_release_1_7.tcl
	$(MAKE) --no-print-directory $(L4_FLOORPLAN_1_7)/8_cts.odb L4_DIR=$(L4_FLOORPLAN_1_7) \
	    L4_SETTINGS=flow/l4/settings_release_1_7.tcl L4_INPUT=$(L4_INPUT)
	$(L4_FLOORPLAN_1_7_ENV) $(L4_PNR) flow/l4/first_route.tcl > $(L4_FLOORPLAN_1_7)/logs/first_route.log 2>&1 \
	    || { tail -20 $(L4_FLOORPLAN_1_7)/logs/first_route.log; exit 1; }
	$(L4_FLOORPLAN_1_7_ENV) STAGE=7_scan_stitch CORNER_LIBS="slow SS fast FF" $(L4_PNR) flow/l4/check_floorplan.tcl \
	    > $(L4_FLOORPLAN_1_7)/reports/check_floorplan.txt 2>&1 && status=0 || status=$$?; \
	grep -h '^FAIL\|^check_floorplan: ' $(L4_FLOORPLAN_1_7)/reports/check_floorplan.txt; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL sequencer_region' $(L4_FLOORPLAN_1_7)/reports/check_floorplan.txt \
	    || ! grep -q '^FAIL limit_crossings' $(L4_FLOORPLAN_1_7)/reports/check_floorplan.txt; then \
	    echo "l4-floorplan-fail: the floorplan check did not fail both rules on release 1.7's floorplan (exit $$status)"; exit 1; fi; \
	echo "l4-floorplan-fail: the floorplan check failed both rules on release 1.7's floorplan, as it must"

l4-layout-gate: $(L4_DIR)/11_final.odb
	$(call l4_check,flow/gate.tcl,11_final,gate,slow SS fast FF)

# The gate on spoilt copies of the top's route reports and shift
# constraints, where it must fail with each fault (scripts/gate_fail.sh)
l4-gate-fail: $(L4_DIR)/11_final.odb flow/gate.tcl scripts/gate_fail.sh
	scripts/gate_fail.sh $(L4_DIR) $(L4_SHIFT_SDC) $(L4_DIR)_gate_fail \
	    env $(filter-out BUILD_DIR=% SHIFT_SDC_FILE=%,$(L4_ENV)) STAGE=11_final CORNER_LIBS="slow SS fast FF" $(L4_PNR)

# Constraints and taps on the placed top, in every mode and corner, with the
# lanes read from their views
l4-early: $(L4_DIR)/placed.def
	signoff run signoff/malaita_rc_l4.toml --early $(L4_DIR)/placed.def

# Equivalence of the top's last routed netlist with its RTL, the lanes
# compared at their pins as black boxes. The RTL ties the lanes' scan inputs
# low, and the scan stitch drives them from top flops, which shift alone
# reads, so the netlist copy ties them low again.
L4_EQUIVALENCE_BOXES := propagation_lane
L4_EQUIVALENCE_TIED  := propagation_lane.scan_in

l4-equivalence: $(L4_DIR)/equivalence/passed
	@$(check_complete)

$(L4_DIR)/equivalence/passed: $(L4_DIR)/final.v $(L4_INPUT)
	$(call check_level_equivalence,$(realpath $(L4_DIR))/equivalence,$(L4_DIR)/final.v,$(L4_RTL),$(L4_DIR)/synth/stages,\
	    malaita_rc,clk hclk,scan_en,$(L4_EQUIVALENCE_BOXES),$(L4_EQUIVALENCE_TIED))
	touch $@

# The same proof on a copy of the netlist with one NAND2 made a NOR2, which
# must end with the checker's difference
l4-equivalence-fail: $(L4_DIR)/final.v $(L4_INPUT) scripts/swap_cell.py
	$(call swap_nand,$(L4_DIR)/final.v,$(L4_DIR)/swapped.v)
	$(MAKE) --no-print-directory l4-equivalence-swapped || true
	$(call require_difference,$(realpath $(L4_DIR))/equivalence_swapped)

l4-equivalence-swapped:
	$(call check_level_equivalence,$(realpath $(L4_DIR))/equivalence_swapped,$(L4_DIR)/swapped.v,$(L4_RTL),\
	    $(L4_DIR)/synth/stages,malaita_rc,clk hclk,scan_en,$(L4_EQUIVALENCE_BOXES),$(L4_EQUIVALENCE_TIED))

# ----------------------------------------------------------------------------
# Entry points
# ----------------------------------------------------------------------------
l4-synth: $(L4_INPUT)
l4-units: $(L4_DIR)/units/cells_by_unit.txt
l4-place: $(L4_DIR)/placed.def
l4-route: $(L4_DIR)/10_route.odb
l4-layout: $(L4_DIR)/final.gds

.PHONY: l4-synth l4-units l4-place l4-route l4-layout l4-check-floorplan l4-floorplan-fail l4-layout-gate l4-gate-fail \
        l4-early l4-equivalence l4-equivalence-fail l4-equivalence-swapped

# Every accumulate loop in one cycle with no exception, on the top's
# layout, where the banks stand
l4_bank_loop_slow = $(call l4_check,scripts/bank_loop.tcl,11_final,bank_loop_slow,slow SS)
l4_bank_loop_fast = $(call l4_check,scripts/bank_loop.tcl,11_final,bank_loop_fast,fast FF)

l4-bank-loop: $(L4_DIR)/11_final.odb
	@$(call check_parts,l4_bank_loop_slow l4_bank_loop_fast)

.PHONY: l4-bank-loop
