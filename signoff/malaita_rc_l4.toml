# ============================================================================
# malaita_rc_l4.toml : sign-off of the four-lane top
# ============================================================================
include = ["signoff/malaita_rc_l4.limits.toml"]
design  = "designs/malaita_rc_l4.json"

# ----------------------------------------------------------------------------
# Results of the flow
# ----------------------------------------------------------------------------
[files]
synth = "build/malaita_rc_l4/synth.v"
def   = "build/malaita_rc_l4/final.def"
gds   = "build/malaita_rc_l4/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# The constraints take the core period in ps from CORE_PERIOD.
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "900" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "900" }

# ----------------------------------------------------------------------------
# Port budgets the specification leaves open
# ----------------------------------------------------------------------------
# In functional mode the scan ports get half a core period, so that a chain
# ending on a fabric flop fits the crossing bound of one core period.
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.45]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.45]

# The fabric reset is an AHB signal and gets the AHB budget in both modes.
[[timing.port]]
name     = "hresetn"
input_ns = [0.0, 1.25]

# In shift the tester moves the scan enable and the scan inputs within a
# quarter of the period after the test clocks' edge, and strobes the scan
# outputs a quarter of the period ahead of the next one.
[[timing.port]]
name     = "scan_en"
modes    = ["shift"]
input_ns = [0.0, 1.25]

[[timing.port]]
name     = "scan_in*"
modes    = ["shift"]
input_ns = [0.0, 1.25]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 1.25]

# In shift the functional ports keep their functional budgets.
[[timing.port]]
name      = "m_axi_*"
modes     = ["shift"]
input_ns  = [0.0, 0.405]
output_ns = [0.0, 0.405]

[[timing.port]]
name      = "fp_*"
modes     = ["shift"]
input_ns  = [0.0, 0.315]
output_ns = [0.0, 0.315]

[[timing.port]]
name      = "ahb_*"
modes     = ["shift"]
input_ns  = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name      = "irq"
modes     = ["shift"]
output_ns = [0.0, 1.25]

# Every input, clocks included, is driven as the specification's data ports
# are, and every output carries their load.
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5

# ----------------------------------------------------------------------------
# Hardened lanes
# ----------------------------------------------------------------------------
# The four lanes are one hardened block, signed off as propagation_lane, and
# are simulated here as their RTL.
[[macro]]
name  = "propagation_lane"
lef   = "build/propagation_lane/views/propagation_lane.lef"
gds   = "build/propagation_lane/views/propagation_lane.gds"
lib   = { slow = "build/propagation_lane/views/propagation_lane_ss.lib", typical = "build/propagation_lane/views/propagation_lane_tt.lib", fast = "build/propagation_lane/views/propagation_lane_ff.lib" }
model = ["rtl/propagation_lane.sv"]

# ----------------------------------------------------------------------------
# SRAM macros, with the project's own models
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0, "g_lane*.u_lane/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's flops are swapped for scan flops after the floorplan and stitched after global placement into 16 chains, each through one scan segment of one lane; the RTL ties the lanes' scan inputs low, and a lane reads them only while its test enable, scan_en, is high"

# ----------------------------------------------------------------------------
# Latches, constant outputs and unread inputs
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["m_axi_arid", "m_axi_arsize", "m_axi_arburst", "m_axi_arcache",
          "m_axi_arprot", "m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]",
          "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_arlen[4]", "m_axi_arlen[5]",
          "m_axi_arlen[6]", "m_axi_arlen[7]"]
reason = "AXI read fields that the master never varies: ID 0, 32-byte beats, INCR bursts, cache 0011, protection 000, 32-byte aligned addresses and bursts of at most 16 beats"

[[allow]]
what   = "constant_output"
names  = ["fp_ofs_data[7]", "fp_ofs_data[19]", "fp_ofs_data[20]", "fp_ofs_data[21]", "fp_ofs_data[22]", "fp_ofs_data[23]",
          "fp_ofs_data[30]", "fp_ofs_data[31]", "fp_ofs_data[32]", "fp_ofs_data[33]", "fp_ofs_data[34]", "fp_ofs_data[35]",
          "fp_ofs_data[36]", "fp_ofs_data[37]", "fp_ofs_data[38]", "fp_ofs_data[39]", "fp_ofs_data[40]", "fp_ofs_data[41]",
          "fp_ofs_data[42]", "fp_ofs_data[43]", "fp_ofs_data[44]", "fp_ofs_data[45]", "fp_ofs_data[46]", "fp_ofs_data[47]",
          "fp_ofs_data[48]", "fp_ofs_data[49]", "fp_ofs_data[50]", "fp_ofs_data[51]", "fp_ofs_data[52]", "fp_ofs_data[53]",
          "fp_ofs_data[54]", "fp_ofs_data[55]", "fp_ofs_data[56]", "fp_ofs_data[57]", "fp_ofs_data[58]", "fp_ofs_data[59]",
          "fp_ofs_data[60]", "fp_ofs_data[61]", "fp_ofs_data[62]", "fp_ofs_data[63]"]
reason = "offset word bits that its format leaves zero"

[[allow]]
what   = "constant_output"
names  = ["fp_lch_data[32]", "fp_lch_data[33]", "fp_lch_data[34]", "fp_lch_data[35]", "fp_lch_data[36]", "fp_lch_data[37]",
          "fp_lch_data[38]", "fp_lch_data[39]", "fp_lch_data[40]", "fp_lch_data[41]", "fp_lch_data[42]", "fp_lch_data[43]",
          "fp_lch_data[44]", "fp_lch_data[45]", "fp_lch_data[46]", "fp_lch_data[47]", "fp_lch_data[48]", "fp_lch_data[49]",
          "fp_lch_data[50]", "fp_lch_data[51]", "fp_lch_data[52]", "fp_lch_data[53]", "fp_lch_data[54]", "fp_lch_data[55]",
          "fp_lch_data[56]", "fp_lch_data[57]", "fp_lch_data[58]", "fp_lch_data[59]", "fp_lch_data[60]", "fp_lch_data[61]",
          "fp_lch_data[62]", "fp_lch_data[63]"]
reason = "launch descriptor bits that its format leaves zero"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from clk to hclk flops, holding the last core bit for half a period"

[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "registers are whole words, and a sequential transfer is taken as a non-sequential one"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "core reset, asserted at any time and released through the two-flop reset synchronizer; it also gates the four valid outputs, so that they are low as it falls"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "test mode holds the reset synchronizer's output released, so rst_n reaches only its asynchronous clears and the gates of the four valid outputs"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.start_req", "u_regs.fabric_in_reset", "u_regs.dbg_request"]
reason = "start request, fabric reset flag and debug request, each through a two-flop sync_cell into clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.start_ack", "u_regs.core_ready", "u_regs.core_dbg_ack"]
reason = "start acknowledge, core ready and debug acknowledge, each through a two-flop sync_cell into hclk"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.config_shadow*", "u_regs.dbg_address*"]
reason = "shadow configuration and debug address stay stable from the request until the core, enabled by the synchronized request, has taken them"

[[crossing]]
scheme = "qualified"
from   = ["u_sequencer.run_cycles*", "u_sequencer.stall_cycles*", "u_sequencer.run_error", "u_sequencer.dbg_data*"]
reason = "run results and debug data stay stable until the fabric, enabled by the synchronized acknowledge, has taken them"

# ----------------------------------------------------------------------------
# Static IR drop
# ----------------------------------------------------------------------------
[power]
mode = "func"
