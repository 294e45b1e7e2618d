# ============================================================================
# flow.mk : layout stages of malaita_rc, from netlist to GDS
# ============================================================================
# Included by the top Makefile after tools/tools.mk, which gives PNR, the
# place-and-route tool with its thread count pinned. Each stage reads the
# database of the one before it and writes its own, so any stage can be
# run again alone.

LAYOUT_DIR   ?= build/malaita_rc
LAYOUT_LOGS  := $(LAYOUT_DIR)/logs
LAYOUT_SDC   ?= constraints/func.sdc
SHIFT_SDC    ?= constraints/shift.sdc
LAYOUT_INPUT ?= $(LAYOUT_DIR)/synth.v
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KLAYOUT      ?= klayout
OPENROAD     ?= openroad

# The stage scripts read these from their environment (flow/settings.tcl)
LAYOUT_ENV := BUILD_DIR=$(LAYOUT_DIR) NETLIST=$(LAYOUT_INPUT) SDC_FILE=$(LAYOUT_SDC) \
              SHIFT_SDC_FILE=$(SHIFT_SDC) FLOW_HOME=$(FLOW_HOME)

LAYOUT_COMMON := flow/settings.tcl flow/common.tcl flow/hold_repair.tcl $(LAYOUT_SDC) $(SHIFT_SDC)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# $(1) stage script, $(2) stage database
define layout_stage
@mkdir -p $(LAYOUT_LOGS)
$(LAYOUT_ENV) $(PNR) $(1) > $(LAYOUT_LOGS)/$(notdir $(basename $(2))).log 2>&1 || \
    { tail -20 $(LAYOUT_LOGS)/$(notdir $(basename $(2))).log; exit 1; }
@grep -h '^[0-9][0-9_]*[a-z_]*  \|^eco: ' $(LAYOUT_LOGS)/$(notdir $(basename $(2))).log || true
endef

$(LAYOUT_DIR)/1_floorplan.odb: flow/floorplan.tcl $(LAYOUT_INPUT) $(LAYOUT_COMMON)
	$(call layout_stage,$<,$@)

$(LAYOUT_DIR)/2_macros.odb: flow/macros.tcl $(LAYOUT_DIR)/1_floorplan.odb $(LAYOUT_COMMON)
	$(call layout_stage,$<,$@)

$(LAYOUT_DIR)/3_pins.odb: flow/pins.tcl $(LAYOUT_DIR)/2_macros.odb $(LAYOUT_COMMON)
	$(call layout_stage,$<,$@)

$(LAYOUT_DIR)/4_pdn.odb: flow/pdn.tcl $(LAYOUT_DIR)/3_pins.odb $(LAYOUT_COMMON)
	$(call layout_stage,$<,$@)

$(LAYOUT_DIR)/5_scan_swap.odb: flow/scan_swap.tcl $(LAYOUT_DIR)/4_pdn.odb $(LAYOUT_COMMON)
	$(call layout_stage,$<,$@)

$(LAYOUT_DIR)/6_place.odb: flow/place.tcl $(LAYOUT_DIR)/5_scan_swap.odb $(LAYOUT_COMMON)
	$(call layout_stage,$<,$@)

$(LAYOUT_DIR)/6_1_spares.odb: flow/spares.tcl $(LAYOUT_DIR)/6_place.odb $(LAYOUT_COMMON)
	$(call layout_stage,$<,$@)

$(LAYOUT_DIR)/7_scan_stitch.odb $(LAYOUT_DIR)/placed.def &: flow/scan_stitch.tcl $(LAYOUT_DIR)/6_1_spares.odb $(LAYOUT_COMMON)
	$(call layout_stage,$<,$(LAYOUT_DIR)/7_scan_stitch.odb)

$(LAYOUT_DIR)/8_cts.odb: flow/cts.tcl flow/scan_order.tcl $(LAYOUT_DIR)/7_scan_stitch.odb $(LAYOUT_COMMON)
	$(call layout_stage,$<,$@)

$(LAYOUT_DIR)/10_route.odb $(LAYOUT_DIR)/route.spef &: flow/route.tcl $(LAYOUT_DIR)/8_cts.odb $(LAYOUT_COMMON)
	$(call layout_stage,$<,$(LAYOUT_DIR)/10_route.odb)

$(LAYOUT_DIR)/10_1_eco.odb: flow/eco.tcl $(LAYOUT_DIR)/10_route.odb $(LAYOUT_DIR)/route.spef $(LAYOUT_COMMON)
	$(call layout_stage,$<,$@)

$(LAYOUT_DIR)/11_final.odb $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/final.spef &: flow/final.tcl $(LAYOUT_DIR)/10_1_eco.odb $(LAYOUT_COMMON)
	$(call layout_stage,$<,$(LAYOUT_DIR)/11_final.odb)

# ----------------------------------------------------------------------------
# GDS and picture
# ----------------------------------------------------------------------------
$(LAYOUT_DIR)/final.gds: flow/gds_merge.py $(LAYOUT_DIR)/final.def
	$(KLAYOUT) -zz -rd def_file=$(LAYOUT_DIR)/final.def -rd gds_file=$@ \
	    -rd platform=$(PLATFORM_DIR) -r flow/gds_merge.py > $(LAYOUT_LOGS)/gds.log 2>&1 || \
	    { tail -20 $(LAYOUT_LOGS)/gds.log; exit 1; }

$(LAYOUT_DIR)/layout.png: scripts/layout_picture.tcl $(LAYOUT_DIR)/final.def
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(LAYOUT_DIR)/final.def LAYOUT_PNG=$@ LAYOUT_WIDTH=640 \
	    $(OPENROAD) -exit -no_init -no_splash scripts/layout_picture.tcl > $(LAYOUT_LOGS)/picture.log 2>&1

# ----------------------------------------------------------------------------
# Layout checks
# ----------------------------------------------------------------------------
# One shell line, so that a check of several parts can run each in a
# subshell (check_parts in the Makefile). The verdict lines and the
# completion line are shown.
# $(1) script, $(2) stage, $(3) report name, $(4) corner libraries
define layout_check
mkdir -p $(LAYOUT_DIR)/reports; \
$(LAYOUT_ENV) STAGE=$(2) CORNER_LIBS="$(4)" $(PNR) $(1) > $(LAYOUT_DIR)/reports/$(3).txt 2>&1 \
    && status=0 || status=$$?; grep -h '^[a-z_]*: \(PASS\|FAIL\)\|^complete, ' $(LAYOUT_DIR)/reports/$(3).txt; \
exit $$status
endef

check-floorplan: $(LAYOUT_DIR)/7_scan_stitch.odb
	$(call layout_check,scripts/check_floorplan.tcl,7_scan_stitch,check_floorplan,slow SS fast FF)

clock_report_slow = $(call layout_check,scripts/clock_report.tcl,11_final,clock_slow,slow SS)
clock_report_fast = $(call layout_check,scripts/clock_report.tcl,11_final,clock_fast,fast FF)

clock-report: $(LAYOUT_DIR)/11_final.odb
	@$(call check_parts,clock_report_slow clock_report_fast)

vt-share: $(LAYOUT_DIR)/11_final.odb
	$(call layout_check,scripts/vt_share.tcl,11_final,vt_share,slow SS fast FF)

bank_loop_slow = $(call layout_check,scripts/bank_loop.tcl,11_final,bank_loop_slow,slow SS)
bank_loop_fast = $(call layout_check,scripts/bank_loop.tcl,11_final,bank_loop_fast,fast FF)

bank-loop: $(LAYOUT_DIR)/11_final.odb
	@$(call check_parts,bank_loop_slow bank_loop_fast)

# Every cell within SPARE_REACH um of a spare group that still holds
# every kind, and the groups' map
SPARE_KINDS := $(shell awk '/^setting spare_cells/,/^}/' flow/settings.tcl | awk 'NF == 2 && $$1 != "setting" {print $$1}')
SPARE_REACH := 20

spare-reach: $(LAYOUT_DIR)/final.def
	@mkdir -p $(LAYOUT_DIR)/reports
	python3 scripts/spare_reach.py $(LAYOUT_DIR)/final.def --kinds "$(SPARE_KINDS)" --limit $(SPARE_REACH) \
	    --map $(LAYOUT_DIR)/reports/spare_map.txt | tee $(LAYOUT_DIR)/reports/spare_reach.txt

# Router violations, unrouted nets, open supplies, unconstrained endpoints
# and slack misses that signoff/pending does not list
layout-gate: $(LAYOUT_DIR)/11_final.odb
	$(call layout_check,flow/gate.tcl,11_final,gate,slow SS fast FF)

# The gate on spoilt copies of the route reports and shift constraints,
# where it must fail with each fault (scripts/gate_fail.sh)
layout-gate-fail: $(LAYOUT_DIR)/11_final.odb flow/gate.tcl scripts/gate_fail.sh
	scripts/gate_fail.sh $(LAYOUT_DIR) $(SHIFT_SDC) $(LAYOUT_DIR)_gate_fail \
	    env $(filter-out BUILD_DIR=% SHIFT_SDC_FILE=%,$(LAYOUT_ENV)) STAGE=11_final CORNER_LIBS="slow SS fast FF" $(PNR)

# ----------------------------------------------------------------------------
# Entry points
# ----------------------------------------------------------------------------
place: $(LAYOUT_DIR)/placed.def
route: $(LAYOUT_DIR)/10_route.odb
layout: $(LAYOUT_DIR)/final.gds $(LAYOUT_DIR)/layout.png
layout-checks: check-floorplan clock-report clock-slew vt-share bank-loop spare-reach

.PHONY: place route layout layout-checks layout-gate layout-gate-fail check-floorplan clock-report vt-share bank-loop spare-reach
