# ============================================================================
# records.mk : excerpts of the final layout for the run records
# ============================================================================
# Included by the top Makefile after flow/flow.mk. Every excerpt lands in
# $(RECORDS_DIR) ready to be pasted into a record under runs/.

RECORDS_DIR   := $(LAYOUT_DIR)/records
RECORDS_BENCH := $(RECORDS_DIR)/bench
RECORDS_MODEL := $(RECORDS_DIR)/model
RECORDS_JOBS  ?= 2
EXCERPTS      := python3 scripts/record_excerpts.py

.PHONY: records records-loop records-paths records-workload records-picture records-hold records-macro-hold

records: records-loop records-paths records-workload records-picture records-hold records-macro-hold

# ----------------------------------------------------------------------------
# Accumulate loop
# ----------------------------------------------------------------------------
# The tables come from the reports of the bank-loop layout check, which
# runs again first.
records-loop: bank-loop
	@mkdir -p $(RECORDS_DIR)
	$(EXCERPTS) loop --slow $(LAYOUT_DIR)/reports/bank_loop_slow.txt \
	    --fast $(LAYOUT_DIR)/reports/bank_loop_fast.txt --out $(RECORDS_DIR)

# ----------------------------------------------------------------------------
# Hold-delay cells by the pins that their chains end at
# ----------------------------------------------------------------------------
records-hold: $(RECORDS_DIR)/hold_cells.txt

$(RECORDS_DIR)/hold_cells.txt: scripts/hold_cells.tcl $(LAYOUT_DIR)/11_final.odb $(LAYOUT_COMMON)
	@mkdir -p $(RECORDS_DIR)
	$(LAYOUT_ENV) STAGE=11_final CORNER_LIBS="slow SS" $(PNR) scripts/hold_cells.tcl > $@.log 2>&1 || \
	    { tail -20 $@.log; exit 1; }
	sed -n '/^chain end/,$$p' $@.log > $@

# ----------------------------------------------------------------------------
# Hold at the macro inputs, by port, at each corner
# ----------------------------------------------------------------------------
records-macro-hold: $(RECORDS_DIR)/macro_hold_ff.txt $(RECORDS_DIR)/macro_hold_ss.txt

$(RECORDS_DIR)/macro_hold_ff.txt $(RECORDS_DIR)/macro_hold_ss.txt: $(RECORDS_DIR)/macro_hold_%.txt: \
        scripts/macro_hold.tcl $(LAYOUT_DIR)/11_final.odb $(LAYOUT_COMMON)
	@mkdir -p $(RECORDS_DIR)
	$(LAYOUT_ENV) STAGE=11_final CORNER_LIBS="$(if $(filter ff,$*),fast FF,slow SS)" $(PNR) scripts/macro_hold.tcl \
	    > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	grep -q '^macro_hold: [0-9]* macro input pins' $@.log
	sed -n '/^pin /,$$p' $@.log > $@

# ----------------------------------------------------------------------------
# Worst paths with the final SPEF
# ----------------------------------------------------------------------------
records-paths: $(RECORDS_DIR)/path_excerpts.rst

$(RECORDS_DIR)/path_excerpts.rst: scripts/path_excerpts.tcl $(LAYOUT_DIR)/11_final.odb $(LAYOUT_COMMON)
	@mkdir -p $(RECORDS_DIR)
	$(LAYOUT_ENV) STAGE=11_final CORNER_LIBS="slow SS fast FF" EXCERPT_DIR=$(RECORDS_DIR) \
	    $(PNR) scripts/path_excerpts.tcl > $(RECORDS_DIR)/path_excerpts.log 2>&1 || \
	    { tail -20 $(RECORDS_DIR)/path_excerpts.log; exit 1; }
	grep '^path_excerpts:' $(RECORDS_DIR)/path_excerpts.log

# ----------------------------------------------------------------------------
# Rerun cycles of the reference workload
# ----------------------------------------------------------------------------
# The testbench is built as the bench target builds it, with a passive
# probe bound into each lane that sorts the cycles in which a lane leaves a
# waiting record unread. Its counts print after the testbench's verdict.
# The model's estimate goes beside them.
WORKLOAD_RUN = $(shell python3 -c 'import json; print(next(run for run in json.load(open("design.json"))["bench"]["plusargs"] if run.split()[0] == "+test=workload"))')

$(RECORDS_BENCH)/obj/bench: $(RTL) $(RTL_MODELS) $(KIT_MODELS) $(BENCH) scripts/stall_causes.sv design.json
	rm -rf $(RECORDS_BENCH) && mkdir -p $(RECORDS_BENCH)
	verilator --binary --timing --build-jobs $(RECORDS_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	    --timescale $(call design,["bench"]["timescale"]) --top-module $(call design,["bench"]["top"]) \
	    -Mdir $(RECORDS_BENCH)/obj -o bench $(RTL) $(RTL_MODELS) $(KIT_MODELS) $(BENCH) \
	    scripts/stall_causes.sv > $(RECORDS_BENCH)/build.log 2>&1 || \
	    { tail -20 $(RECORDS_BENCH)/build.log; exit 1; }

$(RECORDS_BENCH)/workload.log: $(RECORDS_BENCH)/obj/bench $(CASES)
	$< $(WORKLOAD_RUN) +period_ns=$(call design,["clocks"][0]["period_ns"]) > $@.new 2>&1 || \
	    { tail -20 $@.new; exit 1; }
	grep -v '^- \|^STALL ' $@.new | tail -n 1 | grep -q '^BENCH PASS'
	! grep -q 'BENCH FAIL\|%Error\|%Fatal' $@.new
	mv $@.new $@

$(RECORDS_MODEL)/estimate.txt: $(MODEL_SRC)
	$(MAKE) -f model/Makefile BUILD=$(abspath $(RECORDS_MODEL)) all
	$(RECORDS_MODEL)/rc_model estimate > $@

records-workload: $(RECORDS_BENCH)/workload.log $(RECORDS_MODEL)/estimate.txt
	$(EXCERPTS) workload --log $(RECORDS_BENCH)/workload.log \
	    --estimate $(RECORDS_MODEL)/estimate.txt --run "$(WORKLOAD_RUN)" --out $(RECORDS_DIR)

# ----------------------------------------------------------------------------
# Placement by unit
# ----------------------------------------------------------------------------
# Highlights need openroad's GUI, which runs here without a display. The
# committed copy in runs/ is refreshed by its own target.
records-picture: $(RECORDS_DIR)/placement_units.png

$(RECORDS_DIR)/placement_units.png: scripts/unit_picture.tcl $(LAYOUT_DIR)/final.def
	@mkdir -p $(RECORDS_DIR)
	rm -f $@
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(LAYOUT_DIR)/final.def LAYOUT_PNG=$@ LAYOUT_WIDTH=900 \
	    $(OPENROAD) -gui -exit -no_init -no_splash scripts/unit_picture.tcl > $(RECORDS_DIR)/unit_picture.log 2>&1
	grep '^unit_picture: \(PASS\|FAIL\)' $(RECORDS_DIR)/unit_picture.log || tail -20 $(RECORDS_DIR)/unit_picture.log
	grep -q '^unit_picture: PASS' $(RECORDS_DIR)/unit_picture.log
	test -s $@

runs/placement_units.png: $(RECORDS_DIR)/placement_units.png
	cp $< $@
