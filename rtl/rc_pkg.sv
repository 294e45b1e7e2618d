// ============================================================================
// rc_pkg.sv : shared constants and bank mapping functions
// ============================================================================

package rc_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int BANKS            = 16;
  localparam int POS_W            = 11;
  localparam int WORD_W           = 7;
  localparam int SLOT_W           = 3;

  // Scan chain segments that each propagation lane declares: with four
  // lanes, each of the 16 chains passes through one segment of one lane.
  localparam int LANE_SCAN_SEGMENTS = 4;

  // Cycles from a bank op_valid port sample to its ret_value.
  localparam int BANK_RET_LATENCY = 4;

  // --------------------------------------------------------------------------
  // Frame types and bank operations
  // --------------------------------------------------------------------------
  localparam logic [1:0] TYPE_I  = 2'd0;
  localparam logic [1:0] TYPE_P  = 2'd1;
  localparam logic [1:0] TYPE_B  = 2'd2;

  localparam logic [1:0] OP_ADD  = 2'd0;
  localparam logic [1:0] OP_TAKE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;

  // --------------------------------------------------------------------------
  // Bank mapping
  // --------------------------------------------------------------------------
  // Only the low four bits of each product matter, so the multiplies stay 4x4.
  function automatic logic [3:0] bank_of(input logic [10:0] pos, input logic [3:0] k, input logic [3:0] m);
    logic [3:0] k_term;
    logic [3:0] m_term;
    k_term  = 4'(k * pos[7:4]);
    m_term  = 4'(m * {1'b0, pos[10:8]});
    bank_of = pos[3:0] + k_term + m_term;
  endfunction

  function automatic logic [6:0] word_of(input logic [10:0] pos);
    word_of = pos[10:4];
  endfunction

endpackage
