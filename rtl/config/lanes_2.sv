// ============================================================================
// lanes_2.sv : configuration of the two-lane block
// ============================================================================
// A design's file list names one configuration file, ahead of the units.
// This one is the default: two propagation lanes, as released.

package rc_config;

  localparam int LANES = 2;

endpackage
