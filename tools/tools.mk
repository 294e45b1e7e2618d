# ============================================================================
# tools.mk : synthesis, layout, simulation and equivalence commands
# ============================================================================

# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------
FLOW_HOME   ?= /opt/orfs/flow
PNR_THREADS ?= 8
export FLOW_HOME

SYNTH := gatesyn
PNR   := laypnr -exit -no_init -no_splash -threads $(PNR_THREADS)
SIM   := poppy sim
EQ    := eqcheck

# Each level of the four-lane derivative repeats its layout at its own
# thread count. The propagation lane closes its grant loop with the repair
# trading more area for period and closing every reachable end, and the
# derivative's top bounds the tree's skew, without which its AXI read
# registers came 49 ps after the mean clock arrival.
LANE_PNR_THREADS := 4
LANE_PNR := PNR_AREA_PER_PERIOD=20 PNR_CLOSE_REACHABLE=1 PNR_EFFORT=high \
            laypnr -exit -no_init -no_splash -threads $(LANE_PNR_THREADS)
L4_PNR_THREADS := 6
L4_PNR      := laypnr -exit -no_init -no_splash -threads $(L4_PNR_THREADS)
L4_CTS_ARGS := -max_skew 40

# ----------------------------------------------------------------------------
# Slow-corner libraries, as synthesis reads them
# ----------------------------------------------------------------------------
LIB_DIR    := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS  := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
SLOW_LIBS  += $(foreach vt,LVT RVT SLVT,\
                $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
MACRO_LIBS := $(LIB_DIR)/fakeram7_64x256.lib $(LIB_DIR)/fakeregfile_128x64.lib

# Layout may also size flops and latches into the other thresholds
CHECK_LIBS := $(SLOW_LIBS) $(foreach vt,RVT SLVT,$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) $(MACRO_LIBS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The synthesis log's summary lines: its self-check and its cell count
# against the clock. Each level's synthesis prints them.
SYNTH_SUMMARY := grep -h 'FLOW-040\|PROOF-001'

# $(1) file list, $(2) SDC, $(3) netlist, $(4) report folder
define synthesize
mkdir -p $(4)
$(SYNTH) tools/synth.tcl $(1) $(2) $(3) $(4) 2>&1 | tee $(4)/synth.log
$(SYNTH_SUMMARY) $(4)/synth.log > $(4)/summary.txt
awk '$$3 ~ /_ASAP7_75t_/ {all += $$1; if ($$3 ~ /_SL$$/) slvt += $$1} \
     END {printf "SLVT cells: %d of %d (%.1f%%)\n", slvt, all, 100 * slvt / all}' $(4)/cells.txt >> $(4)/summary.txt
endef

# Same run with the units kept apart, for their cell counts only
define count_units
mkdir -p $(4)
$(SYNTH) tools/synth.tcl $(1) $(2) $(3) $(4) units > $(4)/synth.log 2>&1
endef

# ----------------------------------------------------------------------------
# Equivalence of a layout netlist with the RTL
# ----------------------------------------------------------------------------
# The checker refuses paths through links and inputs in its working folder,
# so it runs in the real folder with every input one level below. The scan
# outputs are taken off both sides and the scan enable is held at 0. Where
# the RTL leaves a value unknown (a read past an array's end), any netlist
# value is accepted there. A level with one clock keeps the checker's guard
# against pulses on clocks and resets, which two clocks rule out.
# $(1) working folder, $(2) netlist, $(3) RTL files, $(4) synthesis stages
define check_equivalence
$(call check_level_equivalence,$(1),$(2),$(3),$(4),$(TOP),clk hclk,scan_en,,)
endef

# Any level, with hardened blocks compared at their pins. Block inputs that
# the RTL ties low and the layout rewires, such as a lane's scan inputs, are
# tied low again in the netlist copy (tie_pins.py).
# $(1) to $(4) as above, $(5) top, $(6) clocks, $(7) scan enable, $(8) black
# boxes, $(9) block pins to tie low, as MODULE.PIN
define check_level_equivalence
rm -rf $(1)
mkdir -p $(1)/in
$(SYNTH) ref --top $(strip $(5)) $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) $(addprefix --blackbox ,$(8)) \
    --remove-port scan_out --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(3) > $(1)/ref.log 2>&1
python3 tools/drop_output.py scan_out < $(2) | python3 tools/tie_pins.py $(9) > $(1)/in/netlist.v
cp -r $(4) $(1)/in/stages
sed -e 's|@LIBS@|$(foreach lib,$(CHECK_LIBS),"$(realpath $(lib))",)|; s|,\]|]|' -e 's|@TOP@|$(strip $(5))|g' \
    -e "s|@CLOCKS@|$(subst $(equivalence_space),$(equivalence_comma) ,$(patsubst %,'%',$(6)))|" -e 's|@SCAN_ENABLE@|$(strip $(7))|' \
    -e 's|@CONTROL_RULE@|$(if $(word 2,$(6)),off,on)|' tools/eqcheck.job > $(1)/job.yaml
if grep -q '^x ' $(1)/in/ref.findings; then sed -i 's|^golden_x: free|golden_x: dont_care|' $(1)/job.yaml; fi
cd $(1) && status=0 && $(EQ) --config job.yaml > eqcheck.log 2>&1 || status=$$?; echo $$status > status; \
    grep 'Verdict' eqcheck.log; exit $$status
endef

# The checker's exit status when it finds a difference; 2 is no answer
EQ_DIFFERENCE := 1

equivalence_comma := ,
equivalence_space := $(subst ,, )
