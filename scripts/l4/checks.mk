# ============================================================================
# checks.mk : the four-lane derivative's own checks over both levels
# ============================================================================
# Included by the top Makefile after tools/tools.mk and scripts/checks.mk.
# LANE_DIR and L4_DIR are the build folders of the lane and of the top,
# each holding final.v, final.def and final.spef, and L4_LANE_DIR holds the
# lane's Liberty. Reports go to L4_CHECKS. Each check prints its PASS or
# FAIL lines and then its completion line, and one that cannot run fails.

LANE_DIR      ?= build/propagation_lane
L4_DIR        ?= build/malaita_rc_l4
L4_LANE_DIR   ?= $(LANE_DIR)/views
L4_CHECKS     ?= $(L4_DIR)/checks
L4_SDC        ?= constraints/func.sdc
L4_SHIFT_SDC  ?= constraints/shift.sdc
LANE_SETTINGS ?= flow/lane/settings.tcl
L4_SETTINGS   ?= flow/l4/settings.tcl

LANE_NETLIST  ?= $(LANE_DIR)/final.v
LANE_DEF      ?= $(LANE_DIR)/final.def
LANE_SPEF     ?= $(LANE_DIR)/final.spef
L4_NETLIST    ?= $(L4_DIR)/final.v
L4_DEF        ?= $(L4_DIR)/final.def
L4_SPEF       ?= $(L4_DIR)/final.spef
LANE_LIB_SS   ?= $(L4_LANE_DIR)/propagation_lane_ss.lib
LANE_LIB_FF   ?= $(L4_LANE_DIR)/propagation_lane_ff.lib

STA           ?= sta
STA_THREADS   ?= 3
L4_LANES      := 4
L4_PERIOD     := 900

# ----------------------------------------------------------------------------
# Flat timing sessions
# ----------------------------------------------------------------------------
# One corner and one mode a session, in the timer, which links each lane
# instance to the lane's netlist and reads the lane's SPEF under its path.
# The platform has one set of extraction rules, so one SPEF of each level
# serves both corners.
L4_FLAT_ENV := CORE_PERIOD=$(L4_PERIOD) FLOW_HOME=$(FLOW_HOME) FLAT_LANES=$(L4_LANES) \
               FLAT_TOP_NETLIST=$(L4_NETLIST) FLAT_TOP_SPEF=$(L4_SPEF) \
               FLAT_LANE_NETLIST=$(LANE_NETLIST) FLAT_LANE_SPEF=$(LANE_SPEF) \
               FLAT_SDC=$(L4_SDC) FLAT_SHIFT_SDC=$(L4_SHIFT_SDC) FLAT_REPORTS=$(L4_CHECKS)

L4_CORNER_SS := slow SS
L4_CORNER_FF := fast FF

# A session that ends without a verdict line fails with one of its own.
# Its completion line is passed on with the verdicts.
# $(1) script, $(2) report name, $(3) corner, $(4) mode, $(5) more settings
define l4_session
mkdir -p $(L4_CHECKS); start=$$(date +%s); \
$(L4_FLAT_ENV) FLAT_CORNER="$(L4_CORNER_$(3))" FLAT_MODE=$(4) $(5) \
    $(STA) -no_init -no_splash -threads $(STA_THREADS) -exit $(1) > $(L4_CHECKS)/$(2).txt 2>&1 \
    && status=0 || status=$$?; \
grep -h '^[a-z_]*: \(PASS\|FAIL\)\|^complete, ' $(L4_CHECKS)/$(2).txt || { echo "$(2): FAIL, no verdict (exit $$status)"; status=1; }; \
echo "$(2) $$(( $$(date +%s) - start )) s" >> $(L4_CHECKS)/times.txt; \
exit $$status
endef

.PHONY: l4-lane-insertion l4-flat-timing l4-clock-report l4-clock-slew l4-vt-share l4-hold-cells l4-scan-flush l4-spares l4-checks

# ----------------------------------------------------------------------------
# Timing at 900 ps
# ----------------------------------------------------------------------------
# The top alone by the lane's Liberty as its own sign-off times it, then
# flat over both levels, at each corner, and the two port by port. The
# top's own slack may never exceed the flat one, since the top could then
# pass where the layout fails. It may fall short of it by L4_PESSIMISM_PS,
# the size of a driving cell counted into every arc.
L4_OPTIMISM_PS  ?= 0
L4_PESSIMISM_PS ?= 25

# The grant loop's split of one core period less uncertainty, in ps: inside
# the launching lane up to its request port's driver, in the top up to the
# last driver before the capturing lane, and inside that lane to its enables
L4_GRANT_BUDGETS ?= 115 533 225

# The model session of each corner runs first and records the register from
# which the top's port budgets count, and the flat session counts from it.
l4_flat_SS  = $(call l4_session,scripts/l4/flat_timing.tcl,flat_timing_ss,SS,func,FLAT_GRANT_BUDGETS="$(L4_GRANT_BUDGETS)" \
                  FLAT_PORT_REFERENCE=$(L4_CHECKS)/port_reference_ss.txt)
l4_flat_FF  = $(call l4_session,scripts/l4/flat_timing.tcl,flat_timing_ff,FF,func,FLAT_GRANT_BUDGETS="$(L4_GRANT_BUDGETS)" \
                  FLAT_PORT_REFERENCE=$(L4_CHECKS)/port_reference_ff.txt)
l4_model_SS = $(call l4_session,scripts/l4/flat_timing.tcl,top_timing_ss,SS,func,FLAT_VIEW=model FLAT_LANE_LIB=$(LANE_LIB_SS) \
                  FLAT_PORT_REFERENCE=$(L4_CHECKS)/port_reference_ss.txt)
l4_model_FF = $(call l4_session,scripts/l4/flat_timing.tcl,top_timing_ff,FF,func,FLAT_VIEW=model FLAT_LANE_LIB=$(LANE_LIB_FF) \
                  FLAT_PORT_REFERENCE=$(L4_CHECKS)/port_reference_ff.txt)
l4_agree_SS = python3 scripts/l4/timing_agree.py $(L4_CHECKS)/ports_flat_slow.txt $(L4_CHECKS)/ports_model_slow.txt \
                  --optimism $(L4_OPTIMISM_PS) --pessimism $(L4_PESSIMISM_PS) --corner slow > $(L4_CHECKS)/timing_agree_ss.txt \
              && status=0 || status=$$?; grep -h '^timing_agree: \|^complete, ' $(L4_CHECKS)/timing_agree_ss.txt; exit $$status
l4_agree_FF = python3 scripts/l4/timing_agree.py $(L4_CHECKS)/ports_flat_fast.txt $(L4_CHECKS)/ports_model_fast.txt \
                  --optimism $(L4_OPTIMISM_PS) --pessimism $(L4_PESSIMISM_PS) --corner fast > $(L4_CHECKS)/timing_agree_ff.txt \
              && status=0 || status=$$?; grep -h '^timing_agree: \|^complete, ' $(L4_CHECKS)/timing_agree_ff.txt; exit $$status

l4-flat-timing:
	@rm -f $(L4_CHECKS)/port_reference_ss.txt $(L4_CHECKS)/port_reference_ff.txt
	@$(call check_parts_parallel,l4_model_SS+l4_flat_SS+l4_agree_SS l4_model_FF+l4_flat_FF+l4_agree_FF)

# ----------------------------------------------------------------------------
# Clock trees over both levels
# ----------------------------------------------------------------------------
l4_clock_SS_func  = $(call l4_session,scripts/l4/flat_clock_report.tcl,clock_ss_func,SS,func)
l4_clock_SS_shift = $(call l4_session,scripts/l4/flat_clock_report.tcl,clock_ss_shift,SS,shift)
l4_clock_FF_func  = $(call l4_session,scripts/l4/flat_clock_report.tcl,clock_ff_func,FF,func)
l4_clock_FF_shift = $(call l4_session,scripts/l4/flat_clock_report.tcl,clock_ff_shift,FF,shift)
l4_slew_SS_func   = $(call l4_session,scripts/l4/flat_clock_slew.tcl,clock_slew_ss_func,SS,func)
l4_slew_SS_shift  = $(call l4_session,scripts/l4/flat_clock_slew.tcl,clock_slew_ss_shift,SS,shift)
l4_slew_FF_func   = $(call l4_session,scripts/l4/flat_clock_slew.tcl,clock_slew_ff_func,FF,func)
l4_slew_FF_shift  = $(call l4_session,scripts/l4/flat_clock_slew.tcl,clock_slew_ff_shift,FF,shift)

l4-clock-report:
	@$(call check_parts_parallel,l4_clock_SS_func l4_clock_SS_shift l4_clock_FF_func l4_clock_FF_shift)

l4-clock-slew:
	@$(call check_parts_parallel,l4_slew_SS_func l4_slew_SS_shift l4_slew_FF_func l4_slew_FF_shift)

# ----------------------------------------------------------------------------
# Hold-delay cells
# ----------------------------------------------------------------------------
# The aims of this file are those of the specification, section 15.9,
# each judged as an item of its own check.
L4_HOLD_CELL_AIM ?= 2200

l4-hold-cells:
	@$(call l4_session,scripts/l4/flat_hold_cells.tcl,hold_cells,SS,func,FLAT_HOLD_CELL_AIM=$(L4_HOLD_CELL_AIM))

# ----------------------------------------------------------------------------
# Threshold mix
# ----------------------------------------------------------------------------
l4-vt-share:
	@mkdir -p $(L4_CHECKS)
	@python3 scripts/l4/vt_share.py $(L4_DEF) $(LANE_DEF) --lanes $(L4_LANES) --limit 32 > $(L4_CHECKS)/vt_share.txt \
	    && status=0 || status=$$?; cat $(L4_CHECKS)/vt_share.txt; exit $$status

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------
# Each level against its own kinds, from its own settings, and the groups
# of both in one map, as three parts
spare_kinds = $(shell awk '/^setting spare_cells/,/^}/' $(1) 2>/dev/null | awk 'NF == 2 && $$1 != "setting" {print $$1}')
L4_SPARE_REACH := 20
L4_SPARE_AIM   ?= 1.2

l4-spares:
	@mkdir -p $(L4_CHECKS)
	@echo "parts: 3"; failed=0; \
	for level in top lane; do \
	    if test $$level = top; then def=$(L4_DEF); kinds="$(call spare_kinds,$(L4_SETTINGS))"; \
	    else def=$(LANE_DEF); kinds="$(call spare_kinds,$(LANE_SETTINGS))"; fi; \
	    if test -z "$$kinds"; then echo "spare_reach: FAIL, no spare kinds for the $$level"; failed=1; continue; fi; \
	    python3 scripts/spare_reach.py $$def --kinds "$$kinds" --limit $(L4_SPARE_REACH) \
	        --map $(L4_CHECKS)/spare_groups_$$level.txt > $(L4_CHECKS)/spare_reach_$$level.txt || failed=1; \
	    sed "s/^spare_reach: /spare_reach: $$level, /" $(L4_CHECKS)/spare_reach_$$level.txt; \
	done; \
	python3 scripts/l4/spare_map.py $(L4_DEF) $(LANE_DEF) --lanes $(L4_LANES) --aim $(L4_SPARE_AIM) \
	    --map $(L4_CHECKS)/spare_map.txt || failed=1; \
	exit $$failed

# ----------------------------------------------------------------------------
# Scan flush
# ----------------------------------------------------------------------------
# The top's netlist runs with the lane's netlist as its module and the kit
# cell models of scripts/checks.mk. Both netlists are copied first, since a
# layout run may replace them meanwhile.
L4_SCAN_DIR     := $(L4_CHECKS)/scan_flush
L4_SCAN_SOURCES  = $(KIT_CELLS) $(RTL_MODELS) $(L4_SCAN_DIR)/top.v $(L4_SCAN_DIR)/lane.v \
                   $(L4_SCAN_DIR)/scan_chains.sv tests/scan/scan_flush_tb.sv

l4-scan-flush: $(KIT_CELLS)
	$(call checks_input,$(L4_NETLIST))
	$(call checks_input,$(LANE_NETLIST))
	rm -rf $(L4_SCAN_DIR) && mkdir -p $(L4_SCAN_DIR)
	cp $(L4_NETLIST) $(L4_SCAN_DIR)/top.v
	cp $(LANE_NETLIST) $(L4_SCAN_DIR)/lane.v
	python3 scripts/l4/scan_flush.py $(L4_SCAN_DIR)/top.v $(L4_SCAN_DIR)/lane.v --lanes $(L4_LANES) \
	    --package $(L4_SCAN_DIR)/scan_chains.sv | tee $(L4_SCAN_DIR)/chains.txt
	$(call simulate_netlist,$(L4_SCAN_SOURCES),scan_flush_tb,$(L4_SCAN_DIR)/shift.log)
	grep '^chain\|^SCAN' $(L4_SCAN_DIR)/shift.log
	grep -q '^SCAN FLUSH PASS' $(L4_SCAN_DIR)/shift.log
	! grep -q 'FAIL\|ERROR' $(L4_SCAN_DIR)/shift.log
	@$(check_complete)

# ----------------------------------------------------------------------------
# Lane insertion planned at the top
# ----------------------------------------------------------------------------
# The top balances each lane's clock pin against the lane's earliest and
# latest register at SS as its settings give them, which must be those of
# the lane's views within L4_INSERTION_PS.
L4_INSERTION_PS ?= 1.0
L4_LANE_ARRIVAL ?= $(LANE_DIR)/reports/clock_arrival_ss.txt

l4-lane-insertion:
	$(call checks_input,$(L4_LANE_ARRIVAL))
	@planned="$$(sed -n 's/^setting lane_insertion *{\(.*\)}.*/\1/p' $(L4_SETTINGS))"; 	measured="$$(awk '$$1 == "SS" {print $$3, $$5}' $(L4_LANE_ARRIVAL))"; 	echo "$$planned $$measured" | awk -v limit=$(L4_INSERTION_PS) \
	    'NF != 4 {print "lane_insertion: FAIL, planned {" $$1 " " $$2 "} or measured figures missing"; exit 1} \
	     {d1 = $$1 - $$3; d2 = $$2 - $$4; if (d1 < 0) d1 = -d1; if (d2 < 0) d2 = -d2; \
	      verdict = (d1 <= limit && d2 <= limit) ? "PASS" : "FAIL"; \
	      printf "lane_insertion: %s, planned %s to %s ps, lane views %s to %s ps at SS\n", verdict, $$1, $$2, $$3, $$4; \
	      print "complete, verdicts: 1"; exit verdict != "PASS"}'

# ----------------------------------------------------------------------------
# Floorplan and routing aims
# ----------------------------------------------------------------------------
L4_BANK_REACH_AIM ?= 140
L4_OVERFLOW_AIM   ?= 0

l4-bank-reach:
	@mkdir -p $(L4_CHECKS)
	@python3 scripts/l4/bank_reach.py $(L4_DEF) --aim $(L4_BANK_REACH_AIM) > $(L4_CHECKS)/bank_reach.txt \
	    && status=0 || status=$$?; grep -h '^[a-z_]*: \(PASS\|FAIL\)\|^complete, ' $(L4_CHECKS)/bank_reach.txt; \
	    exit $$status

l4-route-overflow:
	@echo "parts: 2"; failed=0; \
	python3 scripts/route_overflow.py $(L4_DIR)/reports/stages.txt --name top_overflow_aim --level top \
	    --aim $(L4_OVERFLOW_AIM) || failed=1; \
	python3 scripts/route_overflow.py $(LANE_DIR)/reports/stages.txt --name lane_overflow_aim --level lane \
	    --aim $(L4_OVERFLOW_AIM) || failed=1; \
	exit $$failed

.PHONY: l4-bank-reach l4-route-overflow

# ----------------------------------------------------------------------------
# All
# ----------------------------------------------------------------------------
L4_CHECK_TARGETS := l4-lane-insertion l4-flat-timing l4-clock-report l4-clock-slew l4-vt-share l4-hold-cells \
                    l4-scan-flush l4-spares l4-bank-reach l4-route-overflow

# Each check's failing items are judged against signoff/pending, as
# make signoff judges them
l4-checks:
	@$(call own_checks_run,$(L4_CHECK_TARGETS))
	@python3 scripts/own_checks.py --pending signoff/pending --logs $(OWN_LOGS) --targets $(L4_CHECK_TARGETS)
