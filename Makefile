# ============================================================================
# Makefile : model, bench, synthesis, layout, checks and sign-off
# ============================================================================

SHELL       := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

TOP    := malaita_rc
BUILD  := build
OUT    := $(BUILD)/$(TOP)
STAMPS := $(BUILD)/stamps

# ----------------------------------------------------------------------------
# Speed grades
# ----------------------------------------------------------------------------
# One layout is closed at the 1.25 GHz grade and signed off at both. The
# constraints read the core period in ps from CORE_PERIOD, and each grade's
# sign-off configuration sets its own.
export CORE_PERIOD ?= 800
CONFIG      := signoff/$(TOP)_1250.toml
SLOW_CONFIG := signoff/$(TOP).toml
CONFIGS     := $(CONFIG) $(SLOW_CONFIG)

# Entries of a file list, without comments and blank lines
listed = $(shell sed -e 's|//.*||' -e 's|\#.*||' $(1) 2>/dev/null)

RTL_LIST   := rtl/files.f
RTL        := $(call listed,$(RTL_LIST))
RTL_MODELS := $(wildcard rtl/models/*.sv)
BENCH_LIST := tb/files.f
BENCH      := $(call listed,$(BENCH_LIST))
KIT_MODELS := $(wildcard tb/models/*.sv)
CASES      := $(shell find tests/cases -type f 2>/dev/null | sort)
MODEL_SRC  := $(wildcard model/*.c model/*.h) model/Makefile

# Results of the layout stages in flow/flow.mk
SYNTH_NETLIST  := $(OUT)/synth.v
SYNTH_SDC      := $(OUT)/synth.sdc
SYNTH_REPORTS  := $(OUT)/synth
PLACED_DEF     ?= $(OUT)/placed.def
ROUTED_NETLIST ?= $(OUT)/final.v
FINAL_DEF      ?= $(OUT)/final.def
FINAL_GDS      ?= $(OUT)/final.gds
OWN_CHECKS     ?= check-floorplan clock-report clock-slew vt-share bank-loop spare-reach route-overflow layout-gate \
                  equivalence scan-flush reset-xcheck latency revision-equivalence

.PHONY: all model cases bench synth units early equivalence signoff signoff-l4 ci clean FORCE
all: synth

include tools/tools.mk
-include flow/flow.mk
-include flow/handoff.mk
-include flow/lane/lane.mk
-include flow/l4/l4.mk
include scripts/checks.mk
-include scripts/l4/checks.mk
-include flow/l4/handoff.mk
-include scripts/l4/records.mk
-include formal/lane_mutants/proofs.mk
-include scripts/records.mk
-include eco/eco.mk

# ============================================================================
# Content stamps
# ============================================================================
# A stamp holds the hash of its inputs' content and is rewritten only when
# that hash changes, so a stage follows content rather than dates.
define stamp
$(STAMPS)/$(1).sha: FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) /dev/null | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stamp,model,$(MODEL_SRC)))
$(eval $(call stamp,bench,$(RTL_LIST) $(RTL) $(RTL_MODELS) $(BENCH_LIST) $(BENCH) $(KIT_MODELS) $(CASES) design.json))
$(eval $(call stamp,synth,$(RTL_LIST) $(RTL) constraints/func.sdc tools/synth.tcl tools/tools.mk))

# ============================================================================
# Design description of the 1.25 GHz grade
# ============================================================================
# design_1250.json is committed and generated from design.json, so that both
# grades list the same sources and bench.
design_1250.json: design.json scripts/grade_design.py
	python3 scripts/grade_design.py design.json 0.8 $@

# ============================================================================
# Reference model and test cases
# ============================================================================
model: $(BUILD)/model/rc_model

$(BUILD)/model/rc_model: $(STAMPS)/model.sha
	rm -f $@
	$(MAKE) -f model/Makefile BUILD=$(abspath $(BUILD)/model) all

# The cases are committed, so this target rewrites files of the checkout
cases: $(BUILD)/model/rc_model
	$(MAKE) -f model/Makefile BUILD=$(abspath $(BUILD)/model) cases

# ============================================================================
# Testbench on the RTL, as sign-off runs it
# ============================================================================
BENCH_DIR := $(BUILD)/bench
design     = $(shell python3 -c 'import json; print(json.load(open("design.json"))$(1))')

# Kit cells instantiated in the RTL take the testbench's own models here.
# The simulator's closing report lines begin with "- " and are skipped when
# the last line is read.
bench: $(BENCH_DIR)/results.txt

$(BENCH_DIR)/results.txt: $(STAMPS)/bench.sha
	rm -rf $(BENCH_DIR) && mkdir -p $(BENCH_DIR)
	verilator --binary --timing --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
	    --timescale $(call design,["bench"]["timescale"]) --top-module $(call design,["bench"]["top"]) \
	    -Mdir $(BENCH_DIR)/obj -o bench $(RTL) $(RTL_MODELS) $(KIT_MODELS) $(BENCH) > $(BENCH_DIR)/build.log 2>&1
	python3 -c 'import json; [print(run) for run in json.load(open("design.json"))["bench"]["plusargs"]]' | \
	while read -r plusargs; do \
	    name=$$(echo "$$plusargs" | sed -e 's/^+//' -e 's/ +/,/g'); \
	    $(BENCH_DIR)/obj/bench $$plusargs +period_ns=$(call design,["clocks"][0]["period_ns"]) \
	        > "$(BENCH_DIR)/$$name.log" 2>&1 || true; \
	    if grep -v '^- ' "$(BENCH_DIR)/$$name.log" | tail -n 1 | grep -q '^BENCH PASS' && \
	       ! grep -q 'BENCH FAIL\|%Error\|%Fatal' "$(BENCH_DIR)/$$name.log"; then \
	        echo "pass $$name"; else echo "FAIL $$name"; fi; \
	done | tee $@.new
	! grep -q '^FAIL' $@.new
	mv $@.new $@

# ============================================================================
# Synthesis
# ============================================================================
synth: $(SYNTH_NETLIST) $(SYNTH_SDC)

$(SYNTH_NETLIST): $(STAMPS)/synth.sha
	$(call synthesize,$(RTL_LIST),constraints/func.sdc,$@,$(SYNTH_REPORTS))

$(SYNTH_SDC): $(SYNTH_NETLIST)
	cp constraints/func.sdc $@

# Cell counts by unit, from a second run that keeps the units apart
units: $(OUT)/units/cells_by_unit.txt

$(OUT)/units/cells_by_unit.txt: $(STAMPS)/synth.sha
	$(call count_units,$(RTL_LIST),constraints/func.sdc,$(OUT)/units/unused.v,$(OUT)/units)

# ============================================================================
# Checks on the layout
# ============================================================================
# Constraints and taps on the placed design, in every mode and corner
early: $(PLACED_DEF)
	signoff run $(CONFIG) --early $(PLACED_DEF)

# Equivalence of the last routed netlist with the RTL
equivalence: $(OUT)/equivalence/passed
	@$(check_complete)

$(OUT)/equivalence/passed: $(ROUTED_NETLIST) $(SYNTH_NETLIST)
	$(call check_equivalence,$(realpath $(BUILD))/$(TOP)/equivalence,$(ROUTED_NETLIST),$(RTL),$(SYNTH_REPORTS)/stages)
	touch $@

# A level's proof on a copy of its netlist with its first NAND2 made a
# NOR2, and the check that it ended with the checker's difference
# $(1) netlist, $(2) copy
define swap_nand
python3 scripts/swap_cell.py \
    $$(sed -n 's/^ *NAND2x1_ASAP7_75t_[A-Z]* \(_[0-9]*_\) .*/\1/p' $(1) | head -1) NOR2x1_ASAP7_75t_R < $(1) > $(2)
endef

# $(1) working folder of the proof
require_difference = test "$$(cat $(1)/status 2>/dev/null)" = "$(EQ_DIFFERENCE)" \
    || { echo "the proof on the swapped copy ended with status $$(cat $(1)/status 2>/dev/null || echo none)"; exit 1; }; \
    echo "the proof on the swapped copy found the difference, as it must"

# ============================================================================
# Equivalence with release 1.4
# ============================================================================
# The two-lane block's RTL is held equal to release 1.4's across later
# changes. The release's rtl/ is taken from its commit (and patched, where a
# release carried its change as patches), the later mends of REVISION_MENDS
# are applied from this checkout, and the result is synthesized. That netlist
# is proved against the present rtl/ as the reference. The present rtl/'s own
# netlist is then proved against the patched release RTL, so the proof holds
# both ways. With REVISION_SWAP="INSTANCE CELL" one cell of a copy of the
# release netlist is swapped first, and the proof must then fail.
REVISION_COMMIT  := b72dfd5
REVISION_PATCHES :=
REVISION_MENDS   := formal/revision/register_port_mend.patch
REVISION_DIR     := $(BUILD)/revision
REVISION_SOURCE  := $(REVISION_DIR)/source
REVISION_LIST    := $(REVISION_DIR)/files.f
REVISION_NETLIST := $(REVISION_DIR)/synth.v
REVISION_SWAP    ?=
REVISION_CHECK   := $(REVISION_DIR)/equivalence$(if $(REVISION_SWAP),_swapped)

.PHONY: revision-equivalence

revision-equivalence: $(REVISION_CHECK)/passed
	@$(check_complete)

# Checked on every run, and rewritten only when the name resolves to
# another commit
$(REVISION_DIR)/commit: FORCE
	@mkdir -p $(@D)
	@git rev-parse --verify --quiet '$(REVISION_COMMIT)^{commit}' > /dev/null || \
	    test "$$(git rev-parse --is-shallow-repository)" != true || git fetch --quiet --unshallow || true
	@git rev-parse --verify --quiet '$(REVISION_COMMIT)^{commit}' > $@.new || \
	    { rm -f $@.new; echo "commit $(REVISION_COMMIT) is not in this checkout (a full clone is needed)"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(REVISION_LIST): $(REVISION_DIR)/commit $(REVISION_MENDS)
	rm -rf $(REVISION_SOURCE) && mkdir -p $(REVISION_SOURCE)
	git archive $$(cat $<) rtl $(REVISION_PATCHES) | tar -x -C $(REVISION_SOURCE)
	$(foreach patch,$(REVISION_PATCHES),\
	    patch -s -d $(REVISION_SOURCE) -p1 --fuzz=0 --no-backup-if-mismatch < $(REVISION_SOURCE)/$(patch);)
	$(foreach patch,$(REVISION_MENDS),\
	    patch -s -d $(REVISION_SOURCE) -p1 --fuzz=0 --no-backup-if-mismatch < $(patch);)
	sed -e 's|^rtl/|$(REVISION_SOURCE)/rtl/|' $(REVISION_SOURCE)/rtl/files.f > $@

$(REVISION_NETLIST): $(REVISION_LIST) constraints/func.sdc tools/synth.tcl tools/tools.mk
	$(call synthesize,$(REVISION_LIST),constraints/func.sdc,$@,$(REVISION_DIR)/synth)

$(REVISION_CHECK)/passed: $(REVISION_NETLIST) $(SYNTH_NETLIST) $(RTL_LIST) $(RTL) scripts/swap_cell.py \
        $(if $(REVISION_SWAP),FORCE)
ifneq ($(REVISION_SWAP),)
	python3 scripts/swap_cell.py $(REVISION_SWAP) < $(REVISION_NETLIST) > $(REVISION_DIR)/swapped.v
	$(call check_equivalence,$(realpath $(BUILD))/revision/equivalence_swapped,$(REVISION_DIR)/swapped.v,$(RTL),$(REVISION_DIR)/synth/stages)
else
	$(call check_equivalence,$(realpath $(BUILD))/revision/equivalence,$(REVISION_NETLIST),$(RTL),$(REVISION_DIR)/synth/stages)
	$(call check_equivalence,$(realpath $(BUILD))/revision/equivalence_back,$(SYNTH_NETLIST),$(call listed,$(REVISION_LIST)),$(SYNTH_REPORTS)/stages)
endif
	touch $@

# ============================================================================
# Sign-off
# ============================================================================
# The two-lane block from a clean build to GDS, then the sign-off command
# under both grades and the project's own checks, then the four-lane
# derivative: the lane to its views and its sign-off, the top to GDS and
# its sign-off, and the derivative's own checks. It runs outside CI. The
# sign-off runs stand on a line of their own, because make -n still runs
# each line that calls make. A build step that fails is listed in
# signoff.failed. Each own check's output and status go to OWN_LOGS, and
# scripts/own_checks.py judges them against signoff/pending: the run ends
# with one line for every configuration's verdict and the own checks'
# state, and fails if anything failed that the list does not hold. A check
# without its completion lines fails whatever the list holds.
SIGNOFF_FAILED := $(BUILD)/signoff.failed
OWN_LOGS       := $(BUILD)/own_checks
L4_CONFIGS     := signoff/propagation_lane.toml signoff/malaita_rc_l4.toml
L4_OWN_CHECKS  ?= lane-checks lane-check-floorplan lane-layout-gate lane-equivalence l4-check-floorplan l4-layout-gate \
                  l4-equivalence l4-bank-loop $(L4_CHECK_TARGETS) mutant-proofs
SIGNOFF_LOGS    = $(foreach config,$(1),$(basename $(notdir $(config)))=$(BUILD)/signoff_$(basename $(notdir $(config))).log)

# Runs each named check, keeping its output and status, and shows the output
# $(1) targets
define own_checks_run
mkdir -p $(OWN_LOGS); \
for check in $(1); do \
    $(MAKE) --no-print-directory $$check > $(OWN_LOGS)/$$check.log 2>&1 && status=0 || status=$$?; \
    echo $$status > $(OWN_LOGS)/$$check.status; cat $(OWN_LOGS)/$$check.log; \
done
endef

# Runs every part of a check, even after one failed, and exits with the
# worst status. The first line gives the number of parts, and each part ends
# with a completion line of its own.
# $(1) names of the parts' make variables
define check_parts
echo "parts: $(words $(1))"; worst=0; \
$(foreach part,$(1),( $(call $(part)) ) || { status=$$?; test $$status -le $$worst || worst=$$status; };) \
exit $$worst
endef

# The same for parts that share no file, run side by side. Parts joined by +
# form a chain that runs in order. Each part's output is printed once all
# have ended, in the order given, and a part that left no status fails.
# Every failing command is guarded, since the recipe shell stops on the
# first unguarded one.
# $(1) chains of the parts' make variables
define check_parts_parallel
echo "parts: $(words $(subst +, ,$(1)))"; worst=0; outputs=$$(mktemp -d); \
$(foreach chain,$(1),( $(foreach part,$(subst +, ,$(chain)),( $(call $(part)) ) > $$outputs/$(part).log 2>&1 \
    && echo 0 > $$outputs/$(part).status || echo $$? > $$outputs/$(part).status;) ) & ) wait; \
$(foreach part,$(subst +, ,$(1)),cat $$outputs/$(part).log || echo "$(part): FAIL, no output"; \
    status=$$(cat $$outputs/$(part).status 2>/dev/null || echo 2); test $$status -le $$worst || worst=$$status;) \
rm -rf $$outputs; exit $$worst
endef

# Completion line of a check that prints no verdict line and is judged by its
# exit status alone
check_complete = echo "complete, verdicts: 0"

# $(1) targets, $(2) row scope, $(3) configurations
own_checks_judge = python3 scripts/own_checks.py --pending signoff/pending --logs $(OWN_LOGS) --targets $(1) \
                       --scope $(2) --steps $(SIGNOFF_FAILED) --signoff $(call SIGNOFF_LOGS,$(3))

signoff:
	rm -rf $(OUT) $(STAMPS) $(SIGNOFF_FAILED) $(OWN_LOGS)
	$(MAKE) synth $(FINAL_DEF) $(FINAL_GDS)
	for config in $(CONFIGS); do \
	    signoff run $$config 2>&1 | tee $(BUILD)/signoff_$$(basename $$config .toml).log || true; \
	done
	@$(call own_checks_run,$(OWN_CHECKS))
	$(MAKE) signoff-l4 OWN_JUDGE=no || true
	@$(call own_checks_judge,$(OWN_CHECKS) $(L4_OWN_CHECKS),all,$(CONFIGS) $(L4_CONFIGS))

# The derivative alone, from a clean build of both levels. Run by itself it
# judges its own checks against the rows that name them.
OWN_JUDGE ?= yes

signoff-l4:
	rm -rf $(LANE_DIR) $(L4_DIR)
	$(MAKE) lane-views lane-layout || echo "lane-layout" >> $(SIGNOFF_FAILED)
	signoff run signoff/propagation_lane.toml 2>&1 | tee $(BUILD)/signoff_propagation_lane.log || true
	$(MAKE) l4-layout || echo "l4-layout" >> $(SIGNOFF_FAILED)
	signoff run signoff/malaita_rc_l4.toml 2>&1 | tee $(BUILD)/signoff_malaita_rc_l4.log || true
	@$(call own_checks_run,$(L4_OWN_CHECKS))
ifeq ($(OWN_JUDGE),yes)
	@$(call own_checks_judge,$(L4_OWN_CHECKS),targets,$(L4_CONFIGS))
endif

# ============================================================================
# Continuous integration
# ============================================================================
# Each step runs even after an earlier one failed. A step whose input an
# earlier step did not leave fails at once, so that nothing is built twice.
CI_STEPS := signoff-function latency synth flow layout-gate early check-floorplan equivalence
CI_STEPS += revision-equivalence
present   = test -f $(1) || { echo "$(1) is missing"; exit 1; }

# The derivative's steps run side by side with these, the lane through its
# views and its checks first, then the top through detailed routing to GDS
# and its checks. A step named side:STEP starts in the background and runs
# beside the steps after it: the early sign-off reads only the placed DEF,
# so each level's starts once its placement is done and runs while the
# layout goes on. Its output follows the other steps' when it ends.
CI_DERIVATIVE_STEPS := lane-layout side:lane-early lane-checks lane-check-floorplan lane-layout-gate lane-equivalence
CI_DERIVATIVE_STEPS += l4-place side:l4-early l4-layout l4-check-floorplan l4-layout-gate l4-equivalence

# Runs each step of $(1) and prints its time, then the counts of passed and
# failed steps on the last line, headed by $(2)
define ci_run
passed=0; failed=0; sides=""; \
for step in $(1); do \
    name=$${step#side:}; \
    if [ "$$name" != "$$step" ]; then \
        ( start=$$(date +%s); \
          $(MAKE) --no-print-directory ci-$$name > $(BUILD)/ci_$$name.log 2>&1 && status=0 || status=$$?; \
          seconds=$$(($$(date +%s) - start)); \
          echo "==== $$name $$([ $$status -eq 0 ] && echo passed || echo FAILED) in $$((seconds / 60)) min $$((seconds % 60)) s" \
              >> $(BUILD)/ci_$$name.log; \
          exit $$status ) & \
        sides="$$sides $$name=$$!"; echo "==== $$name started beside the next steps"; continue; \
    fi; \
    echo "==== $$step"; start=$$(date +%s); \
    if $(MAKE) --no-print-directory ci-$$step; then \
        passed=$$((passed + 1)); verdict=passed; \
    else \
        failed=$$((failed + 1)); verdict=FAILED; \
    fi; \
    seconds=$$(($$(date +%s) - start)); \
    echo "==== $$step $$verdict in $$((seconds / 60)) min $$((seconds % 60)) s"; \
done; \
for job in $$sides; do \
    wait $${job#*=} && passed=$$((passed + 1)) || failed=$$((failed + 1)); \
    echo "==== $${job%=*}, beside"; cat $(BUILD)/ci_$${job%=*}.log; \
done; \
echo "$(2)$$passed passed, $$failed failed"
endef

# The derivative's steps count one by one, and a side run that ended
# without its counts counts as one failed step.
ci:
	@mkdir -p $(BUILD); \
	$(MAKE) --no-print-directory ci-derivative > $(BUILD)/ci_derivative.log 2>&1 & derivative=$$!; \
	begin=$$(date +%s); \
	$(call ci_run,$(CI_STEPS),main steps: ); \
	echo "==== derivative, side by side"; \
	wait $$derivative && side_status=0 || side_status=$$?; \
	cat $(BUILD)/ci_derivative.log; \
	counts=$$(sed -n 's/^derivative steps: \([0-9]*\) passed, \([0-9]*\) failed$$/\1 \2/p' $(BUILD)/ci_derivative.log | tail -n 1); \
	if [ -z "$$counts" ]; then counts="0 1"; elif [ $$side_status -ne 0 ] && [ "$${counts#* }" = 0 ]; then counts="$${counts% *} 1"; fi; \
	passed=$$((passed + $${counts% *})); failed=$$((failed + $${counts#* })); \
	seconds=$$(($$(date +%s) - begin)); \
	echo "$$passed passed, $$failed failed in $$((seconds / 60)) min $$((seconds % 60)) s"; \
	test $$failed -eq 0

.PHONY: $(addprefix ci-,$(subst side:,,$(CI_STEPS) $(CI_DERIVATIVE_STEPS))) ci-derivative

ci-signoff-function:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage
	signoff run $(SLOW_CONFIG) --only design,bench

ci-latency:
	$(MAKE) latency

ci-synth:
	$(MAKE) synth

# Through detailed routing, to the netlist that equivalence reads
ci-flow:
	$(call present,$(SYNTH_NETLIST))
	$(MAKE) $(ROUTED_NETLIST)

# Router violations of every detailed route, unrouted nets, open supplies,
# unconstrained endpoints and slack that signoff/pending does not list
ci-layout-gate:
	$(call present,$(ROUTED_NETLIST))
	$(MAKE) layout-gate

ci-early:
	$(call present,$(PLACED_DEF))
	$(MAKE) early

ci-check-floorplan:
	$(call present,$(PLACED_DEF))
	$(MAKE) check-floorplan

ci-equivalence:
	$(call present,$(ROUTED_NETLIST))
	$(MAKE) equivalence

# Needs no layout, only the release commit in the clone's history
ci-revision-equivalence:
	$(MAKE) revision-equivalence

ci-derivative:
	@$(call ci_run,$(CI_DERIVATIVE_STEPS),derivative steps: ); \
	test $$failed -eq 0

# The lane to its views, then each of its checks
ci-lane-layout:
	$(MAKE) lane-views lane-layout

ci-lane-checks:
	$(call present,$(LANE_DIR)/final.def)
	$(MAKE) lane-checks

ci-lane-check-floorplan:
	$(call present,$(LANE_DIR)/placed.def)
	$(MAKE) lane-check-floorplan

ci-lane-layout-gate:
	$(call present,$(LANE_DIR)/final.v)
	$(MAKE) lane-layout-gate

ci-lane-early:
	$(call present,$(LANE_DIR)/placed.def)
	$(MAKE) lane-early

ci-lane-equivalence:
	$(call present,$(LANE_DIR)/final.v)
	$(MAKE) lane-equivalence

# The top on the lane's views to its placement, then through detailed
# routing to GDS, then each of its checks
ci-l4-place:
	$(foreach view,$(L4_LANE_VIEWS),$(call present,$(view));)
	$(MAKE) l4-place

ci-l4-layout:
	$(call present,$(L4_DIR)/placed.def)
	$(MAKE) l4-layout

ci-l4-check-floorplan:
	$(call present,$(L4_DIR)/placed.def)
	$(MAKE) l4-check-floorplan

ci-l4-layout-gate:
	$(call present,$(L4_DIR)/final.v)
	$(MAKE) l4-layout-gate

ci-l4-early:
	$(call present,$(L4_DIR)/placed.def)
	$(MAKE) l4-early

ci-l4-equivalence:
	$(call present,$(L4_DIR)/final.v)
	$(MAKE) l4-equivalence

clean:
	rm -rf $(BUILD)/*

FORCE:
