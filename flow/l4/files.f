// ============================================================================
// files.f : RTL of the four-lane top, in compile order
// ============================================================================
rtl/config/lanes_4.sv
rtl/rc_pkg.sv
rtl/rc_tables_pkg.sv
rtl/sync_cell.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/revision_bit.sv
rtl/sram_sp_64x256.sv
rtl/sram_2p_128x64.sv
rtl/ahb_regs.sv
rtl/axi_reader.sv
rtl/record_buffer.sv
rtl/summary_store.sv
rtl/sequencer.sv
rtl/propagation_lane.sv
rtl/update_crossbar.sv
rtl/accumulator_bank.sv
rtl/offset_unit.sv
rtl/malaita_rc.sv
