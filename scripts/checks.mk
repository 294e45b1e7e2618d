# ============================================================================
# checks.mk : scan flush, reset X-check, latency and clock slew targets
# ============================================================================
# Included by the top Makefile after tools/tools.mk and flow/flow.mk. Each
# simulation target copies the netlist that it tests into its own folder
# first, because the layout may replace it during the run. A check that
# cannot run fails.

include tools/checks.mk

CHECKS_DIR     := $(OUT)/checks
SCAN_DIR       := $(CHECKS_DIR)/scan_flush
XCHECK_DIR     := $(CHECKS_DIR)/reset_xcheck
LATENCY_DIR    := $(CHECKS_DIR)/latency
SCAN_NETLIST   ?= $(ROUTED_NETLIST)
XCHECK_NETLIST ?= $(ROUTED_NETLIST)

checks_input = test -s $(1) || { echo "$(1) is missing or empty"; exit 1; }

.PHONY: scan-flush reset-xcheck latency clock-slew

# ----------------------------------------------------------------------------
# Kit cell models
# ----------------------------------------------------------------------------
# The platform has Verilog for its RVT cells only, so the copy renames them
# into the L and SL cells as well. Flop and latch outputs get 10 ps, so that
# no capture races the clock tree, which has no delay in these runs.
KIT_CELL_DIR   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELL_FILES := $(wildcard $(KIT_CELL_DIR)/asap7sc7p5t_*.v) $(KIT_CELL_DIR)/empty.v
KIT_CELLS      := $(CHECKS_DIR)/kit_cells.v

$(KIT_CELLS): $(KIT_CELL_FILES)
	@mkdir -p $(@D)
	for vt in R L SL; do \
	    for file in $(KIT_CELL_FILES); do \
	        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" \
	            -e 's/\bbuf (\(QN\?, int_fwire_IQN\?\));/buf #(0.01) (\1);/' $$file; \
	    done; \
	done > $@.new
	grep -q '^module SDFHx1_ASAP7_75t_SL ' $@.new
	mv $@.new $@

# ----------------------------------------------------------------------------
# Scan flush
# ----------------------------------------------------------------------------
SCAN_SOURCES = $(KIT_CELLS) $(RTL_MODELS) $(SCAN_DIR)/netlist.v $(SCAN_DIR)/scan_chains.sv \
               tests/scan/scan_flush_tb.sv

scan-flush: $(KIT_CELLS)
	$(call checks_input,$(SCAN_NETLIST))
	rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	cp $(SCAN_NETLIST) $(SCAN_DIR)/netlist.v
	python3 scripts/scan_flush.py $(SCAN_DIR)/netlist.v --top $(TOP) \
	    --package $(SCAN_DIR)/scan_chains.sv | tee $(SCAN_DIR)/chains.txt
	$(call simulate_netlist,$(SCAN_SOURCES),scan_flush_tb,$(SCAN_DIR)/shift.log)
	grep '^chain\|^SCAN' $(SCAN_DIR)/shift.log
	grep -q '^SCAN FLUSH PASS' $(SCAN_DIR)/shift.log
	! grep -q 'FAIL\|ERROR' $(SCAN_DIR)/shift.log
	@$(check_complete)

# ----------------------------------------------------------------------------
# Reset X-check
# ----------------------------------------------------------------------------
XCHECK_SOURCES = $(KIT_CELLS) $(RTL_MODELS) $(XCHECK_DIR)/netlist.v scripts/reset_xcheck.sv

reset-xcheck: $(KIT_CELLS)
	$(call checks_input,$(XCHECK_NETLIST))
	rm -rf $(XCHECK_DIR) && mkdir -p $(XCHECK_DIR)
	cp $(XCHECK_NETLIST) $(XCHECK_DIR)/netlist.v
	$(call simulate_netlist,$(XCHECK_SOURCES),reset_xcheck,$(XCHECK_DIR)/reset.log)
	grep '^check\|known\|^RESET' $(XCHECK_DIR)/reset.log
	grep -q '^RESET XCHECK PASS' $(XCHECK_DIR)/reset.log
	! grep -q 'FAIL\|ERROR' $(XCHECK_DIR)/reset.log
	@$(check_complete)

# ----------------------------------------------------------------------------
# Latency
# ----------------------------------------------------------------------------
LATENCY_SOURCES = $(RTL) $(RTL_MODELS) $(KIT_MODELS) tests/latency/latency_tb.sv

latency:
	rm -rf $(LATENCY_DIR) && mkdir -p $(LATENCY_DIR)
	python3 tests/latency/run_latency.py --log $(LATENCY_DIR)/latency.log --seconds $(CHECK_SECONDS) -- \
	    $(call simulate_rtl,$(LATENCY_SOURCES),latency_tb)
	@$(check_complete)

# ----------------------------------------------------------------------------
# Clock-tree slew
# ----------------------------------------------------------------------------
clock_slew_slow = $(call layout_check,scripts/clock_slew.tcl,11_final,clock_slew_slow,slow SS)
clock_slew_fast = $(call layout_check,scripts/clock_slew.tcl,11_final,clock_slew_fast,fast FF)

clock-slew: $(LAYOUT_DIR)/11_final.odb
	@$(call check_parts,clock_slew_slow clock_slew_fast)

# ----------------------------------------------------------------------------
# Routing aim
# ----------------------------------------------------------------------------
# Overflowed gcells after global routing's repair, aimed at none as for the
# derivative (specification, section 15.9)
OVERFLOW_AIM ?= 0

route-overflow:
	@python3 scripts/route_overflow.py $(LAYOUT_DIR)/reports/stages.txt --level two-lane --aim $(OVERFLOW_AIM)

.PHONY: route-overflow
