// ============================================================================
// lanes_4.sv : configuration of the four-lane derivative
// ============================================================================
// The derivative's file list names this file in place of lanes_2.sv: four
// propagation lanes, each hardened once as propagation_lane and placed four
// times.

package rc_config;

  localparam int LANES = 4;

endpackage
