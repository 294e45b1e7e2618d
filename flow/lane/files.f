// ============================================================================
// files.f : RTL of propagation_lane in compile order
// ============================================================================
rtl/config/lanes_4.sv
rtl/rc_pkg.sv
rtl/rc_tables_pkg.sv
rtl/clock_gate.sv
rtl/propagation_lane.sv
