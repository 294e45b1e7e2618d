# ============================================================================
# eco.mk : change by metal on the base layout's spare cells
# ============================================================================
# Included by the top Makefile. A change is given by its RTL patch and by
# its description in the spare kinds, a module in eco/, as in
# make eco ECO_RTL_PATCH=eco/NAME.patch ECO_CHANGE=NAME. The base is built
# from rtl/ and flow/ as they stand, and its final DEF must match the hash
# recorded when the base was signed off. The change then reconnects the
# base's spare cells and routes the touched nets again.

ECO_CHANGE    ?=
ECO_RTL_PATCH ?=
ECO_SCRIPT    := eco/$(ECO_CHANGE).py
ECO_TARGETS   := eco eco-rtl eco-base eco-plan eco-checks eco-equivalence eco-handoff

.PHONY: $(ECO_TARGETS)

# ----------------------------------------------------------------------------
# Pending change
# ----------------------------------------------------------------------------
# Without a complete change every target of this file stops at once, before
# it builds the base or anything else.
ifeq ($(strip $(ECO_CHANGE)),)
ECO_STOP := no change by metal is pending, give ECO_CHANGE=NAME (eco/NAME.py) and ECO_RTL_PATCH=eco/NAME.patch
else ifeq ($(strip $(ECO_RTL_PATCH)),)
ECO_STOP := change $(ECO_CHANGE) has no RTL patch, give ECO_RTL_PATCH
else ifneq ($(filter-out $(wildcard $(ECO_SCRIPT) $(ECO_RTL_PATCH)),$(ECO_SCRIPT) $(ECO_RTL_PATCH)),)
ECO_STOP := change $(ECO_CHANGE) lacks $(filter-out $(wildcard $(ECO_SCRIPT) $(ECO_RTL_PATCH)),$(ECO_SCRIPT) $(ECO_RTL_PATCH))
endif

ifdef ECO_STOP
$(ECO_TARGETS):
	@echo "eco: $(ECO_STOP)"
	@exit 1
else

ECO_DIR      := $(BUILD)/eco/$(ECO_CHANGE)
ECO_RTL_DIR  := $(ECO_DIR)/rtl
ECO_RTL_LIST := $(ECO_DIR)/files.f
ECO_NETLIST  := $(ECO_DIR)/synth.v
ECO_EDITS    := $(ECO_DIR)/edits.tcl
ECO_FINAL    := $(ECO_DIR)/11_final.odb $(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/final.spef
BASE_HASH    := eco/base_def.sha256

eco: $(ECO_DIR)/final.gds

# ----------------------------------------------------------------------------
# Changed RTL
# ----------------------------------------------------------------------------
# A copy of rtl/ with the patch applied, and its file list, taken from the
# copy so that a patch may add a file
eco-rtl: $(ECO_RTL_LIST)

$(ECO_RTL_LIST): $(ECO_RTL_PATCH) $(RTL_LIST) $(RTL) $(RTL_MODELS)
	rm -rf $(ECO_RTL_DIR) && mkdir -p $(ECO_DIR)
	cp -r rtl $(ECO_RTL_DIR)
	for patch in $(ECO_RTL_PATCH); do patch -s -d $(ECO_DIR) -p1 --no-backup-if-mismatch < $$patch; done
	sed -e 's|^rtl/|$(ECO_RTL_DIR)/|' $(ECO_RTL_DIR)/files.f > $@

# The new RTL synthesized, against which sign-off proves the changed layout
$(ECO_NETLIST): $(ECO_RTL_LIST) constraints/func.sdc tools/synth.tcl tools/tools.mk
	$(call synthesize,$(ECO_RTL_LIST),constraints/func.sdc,$@,$(ECO_DIR)/synth)

# ----------------------------------------------------------------------------
# Base
# ----------------------------------------------------------------------------
# The base's final DEF, byte for byte the one that was signed off
eco-base: $(ECO_DIR)/base.checked

$(ECO_DIR)/base.checked: $(FINAL_DEF) $(BASE_HASH)
	@mkdir -p $(@D)
	sha256sum $(FINAL_DEF) | cut -d ' ' -f 1 > $@.new
	@if ! cmp -s $@.new $(BASE_HASH); then \
	    echo "base DEF $(FINAL_DEF) hashes to $$(cat $@.new), signed-off base is $$(cat $(BASE_HASH))"; \
	    rm $@.new; exit 1; fi
	mv $@.new $@

# ----------------------------------------------------------------------------
# Plan and layout
# ----------------------------------------------------------------------------
ECO_LIBS := $(filter-out $(MACRO_LIBS),$(CHECK_LIBS))

eco-plan: $(ECO_EDITS)

$(ECO_EDITS): eco/plan.py eco/netlist.py $(ECO_SCRIPT) $(ECO_DIR)/base.checked $(ROUTED_NETLIST)
	@mkdir -p $(ECO_DIR)/reports
	python3 eco/plan.py --netlist $(ROUTED_NETLIST) --def $(FINAL_DEF) --liberty $(ECO_LIBS) \
	    --patch $(ECO_SCRIPT) --edits $@ --report $(ECO_DIR)/reports/plan.txt \
	    --registers $(ECO_DIR)/registers.txt

$(ECO_FINAL) &: eco/apply.tcl $(ECO_EDITS) $(OUT)/11_final.odb $(OUT)/final.spef $(LAYOUT_COMMON)
	@mkdir -p $(ECO_DIR)/logs
	BUILD_DIR=$(ECO_DIR) BASE_DB=$(OUT)/11_final.odb BASE_SPEF=$(OUT)/final.spef EDITS=$(ECO_EDITS) \
	    SDC_FILE=$(LAYOUT_SDC) SHIFT_SDC_FILE=$(SHIFT_SDC) FLOW_HOME=$(FLOW_HOME) \
	    $(PNR) eco/apply.tcl > $(ECO_DIR)/logs/12_patch.log 2>&1 || \
	    { tail -20 $(ECO_DIR)/logs/12_patch.log; exit 1; }
	@grep -h '^eco_patch: \|^12_patch ' $(ECO_DIR)/logs/12_patch.log

$(ECO_DIR)/final.gds: flow/gds_merge.py $(ECO_DIR)/final.def
	$(KLAYOUT) -zz -rd def_file=$(ECO_DIR)/final.def -rd gds_file=$@ \
	    -rd platform=$(PLATFORM_DIR) -r flow/gds_merge.py > $(ECO_DIR)/logs/gds.log 2>&1 || \
	    { tail -20 $(ECO_DIR)/logs/gds.log; exit 1; }

# ----------------------------------------------------------------------------
# Equivalence of the changed layout with the new RTL
# ----------------------------------------------------------------------------
ECO_RTL = $(call listed,$(ECO_RTL_LIST))

eco-equivalence: $(ECO_DIR)/equivalence/passed

# The spare flops take the names of the registers that they hold, in a copy
$(ECO_DIR)/equivalence/passed: $(ECO_DIR)/final.v $(ECO_NETLIST) eco/name_registers.py
	python3 eco/name_registers.py $(ECO_DIR)/registers.txt $(ECO_NETLIST) $(ECO_DIR)/final.v > $(ECO_DIR)/final_named.v
	$(call check_equivalence,$(realpath $(BUILD))/eco/$(ECO_CHANGE)/equivalence,$(ECO_DIR)/final_named.v,$(ECO_RTL),$(ECO_DIR)/synth/stages)
	touch $@

# ----------------------------------------------------------------------------
# Own checks on the changed layout
# ----------------------------------------------------------------------------
# The layout checks read the changed database in place of the base's, and
# the simulations take its netlist and the new RTL. The floorplan check and
# the spare reach stay on the base, whose placement the change keeps.
eco-checks: $(ECO_FINAL) $(ECO_RTL_LIST)
	status=0; \
	$(MAKE) --no-print-directory clock-report clock-slew vt-share bank-loop LAYOUT_DIR=$(ECO_DIR) \
	    -o $(ECO_DIR)/11_final.odb -o $(ECO_DIR)/final.def || status=1; \
	$(MAKE) --no-print-directory scan-flush reset-xcheck SCAN_NETLIST=$(ECO_DIR)/final.v \
	    XCHECK_NETLIST=$(ECO_DIR)/final.v CHECKS_DIR=$(ECO_DIR)/checks || status=1; \
	$(MAKE) --no-print-directory latency RTL="$(ECO_RTL)" CHECKS_DIR=$(ECO_DIR)/checks || status=1; \
	python3 scripts/spare_reach.py $(ECO_DIR)/final.def --kinds "$(SPARE_KINDS)" --map-only \
	    --map $(ECO_DIR)/reports/spare_map.txt | tee $(ECO_DIR)/reports/spare_reach.txt || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Hand-off views of the changed layout
# ----------------------------------------------------------------------------
# make handoff builds the base's views
eco-handoff: $(ECO_DIR)/final.gds
	$(MAKE) --no-print-directory handoff-views LAYOUT_DIR=$(ECO_DIR) -o $(ECO_DIR)/11_final.odb \
	    -o $(ECO_DIR)/final.def -o $(ECO_DIR)/final.v -o $(ECO_DIR)/final.spef -o $(ECO_DIR)/final.gds

endif
