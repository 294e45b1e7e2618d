# ============================================================================
# proofs.mk : proofs of the lane's surviving mutants 19 and 95
# ============================================================================
# Runs alone (make -f formal/lane_mutants/proofs.mk mutant-proofs) or
# included by the top Makefile. A proof that must hold passes only on
# dprove's "Networks are equivalent", and a variant that must differ only on
# a counterexample. An undecided proof, a crash or a time-out fails.

SHELL := bash

BUILD         ?= build
FORMAL_DIR    ?= $(BUILD)/formal

# Seconds for each of a proof's two steps
PROOF_TIMEOUT ?= 600

LANE_MUTANTS   := formal/lane_mutants
PROOF_MODEL    := $(LANE_MUTANTS)/proof_model.py
PROOF_PACKAGES := rtl/config/lanes_4.sv rtl/rc_pkg.sv rtl/rc_tables_pkg.sv

# ----------------------------------------------------------------------------
# Proofs and their expected results
# ----------------------------------------------------------------------------
LANE_PROOFS     := m19 m95 s19 s95 b19 b95
CROSSBAR_PROOFS := upd_2 upd_4 upd_2_broken upd_4_broken
TAINT_PROOFS    := taint_2 taint_4 taint_2_broken taint_4_broken
HOLDING_PROOFS  := m19 m95 upd_2 upd_4 taint_2 taint_4
PROOFS          := $(LANE_PROOFS) $(CROSSBAR_PROOFS) $(TAINT_PROOFS)
PROOF_VERDICTS  := $(PROOFS:%=$(FORMAL_DIR)/%/verdict)

# Edit of the lane and output compared only while its valid is high
MUTATION_m19 := mutant_19
MUTATION_s19 := mutant_19
MUTATION_b19 := fault_19
MUTATION_m95 := mutant_95
MUTATION_s95 := mutant_95
MUTATION_b95 := fault_95
QUALIFY_m19  := --qualify ofs_intra
QUALIFY_b19  := --qualify ofs_intra
QUALIFY_m95  := --qualify upd_word
QUALIFY_b95  := --qualify upd_word

.PHONY: mutant-proofs

# A proof's line is not a verdict line, so the completion line counts none.
mutant-proofs: $(PROOF_VERDICTS)
	cat $^ | tee $(FORMAL_DIR)/verdicts.txt
	@echo "complete, verdicts: 0"

# Settings of each proof, rewritten only when they change
$(PROOFS:%=$(FORMAL_DIR)/%/settings): $(FORMAL_DIR)/%/settings: FORCE
	@mkdir -p $(@D)
	@echo '$(MUTATION_$*) $(QUALIFY_$*) $(filter $*,$(HOLDING_PROOFS)) $(PROOF_TIMEOUT)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# ----------------------------------------------------------------------------
# Proof designs
# ----------------------------------------------------------------------------
# Mutations are applied to a copy of the RTL in the proof's own folder, and
# refused if the RTL no longer matches them exactly.
$(LANE_PROOFS:%=$(FORMAL_DIR)/%/design.sv): $(FORMAL_DIR)/%/design.sv: $(FORMAL_DIR)/%/settings \
        rtl/propagation_lane.sv $(PROOF_MODEL) $(LANE_MUTANTS)/proofs.mk $(wildcard $(LANE_MUTANTS)/*.diff)
	cp rtl/propagation_lane.sv $(@D)/mutant_lane.sv
	patch -s --fuzz=0 --no-backup-if-mismatch $(@D)/mutant_lane.sv < $(LANE_MUTANTS)/$(MUTATION_$*).diff
	python3 $(PROOF_MODEL) lane $(QUALIFY_$*) rtl/propagation_lane.sv $(@D)/mutant_lane.sv > $@.new
	mv $@.new $@

$(CROSSBAR_PROOFS:%=$(FORMAL_DIR)/%/design.sv): $(FORMAL_DIR)/%/design.sv: $(FORMAL_DIR)/%/settings \
        rtl/update_crossbar.sv $(PROOF_MODEL) $(LANE_MUTANTS)/proofs.mk
	python3 $(PROOF_MODEL) crossbar --lanes $(word 2,$(subst _, ,$*)) \
	    $(if $(findstring broken,$*),--every-cycle) rtl/update_crossbar.sv > $@.new
	mv $@.new $@

$(TAINT_PROOFS:%=$(FORMAL_DIR)/%/design.sv): $(FORMAL_DIR)/%/design.sv: $(FORMAL_DIR)/%/settings \
        rtl/offset_unit.sv $(PROOF_MODEL) $(LANE_MUTANTS)/proofs.mk $(LANE_MUTANTS)/fault_offset.diff
	cp rtl/offset_unit.sv $(@D)/offset_unit.sv
	$(if $(findstring broken,$*),patch -s --fuzz=0 --no-backup-if-mismatch \
	    $(@D)/offset_unit.sv < $(LANE_MUTANTS)/fault_offset.diff)
	python3 $(PROOF_MODEL) taint --lanes $(word 2,$(subst _, ,$*)) $(@D)/offset_unit.sv > $@.new
	mv $@.new $@

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------
# The verdict file is written only when the result is the expected one. A
# step that runs out of time exits with 124. Each proof runs on one thread,
# so that make's -j sets the count. ABC runs with a short TMPDIR, because it
# can hang on a long one.
PROOF_SCRIPT = read_slang $(PROOF_PACKAGES:%=$(CURDIR)/%) design.sv --top proof_top --threads 1; \
               script $(CURDIR)/$(LANE_MUTANTS)/aiger.ys

$(PROOF_VERDICTS): $(FORMAL_DIR)/%/verdict: $(FORMAL_DIR)/%/design.sv $(FORMAL_DIR)/%/settings \
        $(LANE_MUTANTS)/aiger.ys
	@rm -f $@
	@start=$$(date +%s); cd $(@D); \
	YOSYS_MAX_THREADS=1 timeout $(PROOF_TIMEOUT) yosys -q -l yosys.log -p '$(PROOF_SCRIPT)' > /dev/null 2>&1 \
	    || { echo "$*: FAIL, yosys exit $$?, see $(@D)/yosys.log"; exit 1; }; \
	TMPDIR=/tmp timeout $(PROOF_TIMEOUT) yosys-abc -c 'read_aiger proof.aig; print_stats; dprove -v' \
	    > dprove.log 2>&1 || { echo "$*: FAIL, dprove exit $$?, see $(@D)/dprove.log"; exit 1; }; \
	frame=$$(grep -o 'was asserted in frame [0-9]*' dprove.log | grep -o '[0-9]*$$' || true); \
	if grep -q '^Networks are equivalent\.' dprove.log && test -z "$$frame"; then found=holds; \
	elif grep -q '^Networks are not equivalent\.' dprove.log && test -n "$$frame"; then found=differs; \
	else found=undecided; fi; \
	expected=$(if $(filter $*,$(HOLDING_PROOFS)),holds,differs); \
	line="$* $$found$${frame:+ in frame $$frame}, $$(( $$(date +%s) - start )) s"; \
	if test $$found = $$expected; then echo "$$line" | tee verdict; \
	else echo "$*: FAIL, expected to $${expected%s}, $$line"; exit 1; fi
