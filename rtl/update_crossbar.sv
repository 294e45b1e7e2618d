// ============================================================================
// update_crossbar.sv : lane requests onto the sixteen accumulator banks
// ============================================================================

module update_crossbar #(
  parameter int LANES = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_enable,

  input  logic [LANES-1:0]             take_valid,
  input  logic [LANES-1:0][3:0]        take_bank,
  input  logic [LANES-1:0][6:0]        take_word,
  input  logic [LANES-1:0]             take_half,
  input  logic [LANES-1:0][2:0]        take_slot,
  output logic [LANES-1:0]             take_grant,

  output logic [LANES-1:0]             ret_valid,
  output logic [LANES-1:0][2:0]        ret_slot,
  output logic [LANES-1:0][31:0]       ret_value,

  input  logic [LANES-1:0][3:0]        upd_valid,
  input  logic [LANES-1:0][3:0][3:0]   upd_bank,
  input  logic [LANES-1:0][3:0][6:0]   upd_word,
  input  logic [LANES-1:0]             upd_half,
  input  logic [LANES-1:0][3:0][31:0]  upd_value,
  output logic [LANES-1:0][3:0]        upd_grant,

  output logic [15:0]                  op_valid,
  output logic [15:0][1:0]             op_kind,
  output logic [15:0][6:0]             op_word,
  output logic [15:0]                  op_half,
  output logic [15:0][31:0]            op_value,
  input  logic [15:0][31:0]            bank_ret_value,

  input  logic                         dbg_valid,
  input  logic [3:0]                   dbg_bank,
  input  logic [6:0]                   dbg_word,
  input  logic                         dbg_half,
  output logic                         dbg_ret_valid,
  output logic [31:0]                  dbg_ret_value,

  output logic                         busy
);

  import rc_pkg::OP_ADD;
  import rc_pkg::OP_TAKE;
  import rc_pkg::OP_READ;

  // Cycles from op_valid at a bank port to its ret_value
  localparam int BANK_RET_LATENCY = 4;

  // A grant reaches the bank port one cycle later, through the op register
  localparam int RETURN_DELAY     = BANK_RET_LATENCY + 1;

  // Request sources of a lane, in priority order: take, then corners 0 to 3
  localparam int SOURCES          = 5;

  // ==========================================================================
  // Requests per bank
  // ==========================================================================

  logic [15:0][LANES-1:0][SOURCES-1:0] hit;
  logic [15:0][LANES-1:0][SOURCES-1:0] first;
  logic [15:0][LANES-1:0]              lane_request;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      for (int l = 0; l < LANES; l++) begin
        hit[b][l][0] = take_valid[l] && take_bank[l] == 4'(b);
        for (int c = 0; c < 4; c++) begin
          hit[b][l][c+1] = upd_valid[l][c] && upd_bank[l][c] == 4'(b);
        end

        first[b][l]        = hit[b][l] & (~hit[b][l] + SOURCES'(1));
        lane_request[b][l] = |hit[b][l];
      end
    end
  end

  // ==========================================================================
  // Round-robin over lanes
  // ==========================================================================

  // The mask holds the lanes after the last winner. When none of them
  // requests, the lowest requesting lane wins.
  logic [15:0][LANES-1:0] priority_mask;
  logic [15:0][LANES-1:0] lane_win;
  logic [15:0][LANES-1:0] lanes_after_win;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      logic [LANES-1:0] masked;

      masked = lane_request[b] & priority_mask[b];
      if (|masked) begin
        lane_win[b] = masked & (~masked + LANES'(1));
      end else begin
        lane_win[b] = lane_request[b] & (~lane_request[b] + LANES'(1));
      end

      lanes_after_win[b] = ~((lane_win[b] << 1) - LANES'(1));
    end
  end

  // ==========================================================================
  // Debug read
  // ==========================================================================

  // Held until its bank has no lane request
  logic        dbg_pending;
  logic [3:0]  dbg_pending_bank;
  logic [6:0]  dbg_pending_word;
  logic        dbg_pending_half;
  logic [15:0] dbg_grant;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      dbg_grant[b] = dbg_pending && dbg_pending_bank == 4'(b) && !(|lane_request[b]);
    end
  end

  // ==========================================================================
  // Grants
  // ==========================================================================

  logic [15:0][LANES-1:0][SOURCES-1:0] grant;

  always_comb begin
    take_grant = '0;
    upd_grant  = '0;

    for (int b = 0; b < 16; b++) begin
      for (int l = 0; l < LANES; l++) begin
        grant[b][l]   = first[b][l] & {SOURCES{lane_win[b][l]}};
        take_grant[l] = take_grant[l] | grant[b][l][0];
        for (int c = 0; c < 4; c++) begin
          upd_grant[l][c] = upd_grant[l][c] | grant[b][l][c+1];
        end
      end
    end
  end

  // ==========================================================================
  // Op registers
  // ==========================================================================

  logic [15:0]       next_valid;
  logic [15:0][1:0]  next_kind;
  logic [15:0][6:0]  next_word;
  logic [15:0]       next_half;
  logic [15:0][31:0] next_value;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      next_valid[b] = |lane_request[b] || dbg_grant[b];
      next_kind[b]  = dbg_grant[b] ? OP_READ : OP_ADD;
      next_word[b]  = {7{dbg_grant[b]}} & dbg_pending_word;
      next_half[b]  = dbg_grant[b] & dbg_pending_half;
      next_value[b] = '0;

      for (int l = 0; l < LANES; l++) begin
        if (grant[b][l][0]) begin
          next_kind[b] = OP_TAKE;
        end
        next_word[b] = next_word[b] | ({7{grant[b][l][0]}} & take_word[l]);
        next_half[b] = next_half[b] | (grant[b][l][0] & take_half[l]);

        for (int c = 0; c < 4; c++) begin
          next_word[b]  = next_word[b]  | ({7{grant[b][l][c+1]}}  & upd_word[l][c]);
          next_half[b]  = next_half[b]  | (grant[b][l][c+1] & upd_half[l]);
          next_value[b] = next_value[b] | ({32{grant[b][l][c+1]}} & upd_value[l][c]);
        end
      end
    end
  end

  for (genvar b = 0; b < 16; b++) begin : bank_port
    logic             bank_enable;
    logic             bank_clk;
    logic             valid_q;
    logic [LANES-1:1] mask_q;
    logic [1:0]       kind_q;
    logic [6:0]       word_q;
    logic             half_q;
    logic [31:0]      value_q;

    assign bank_enable = !rst_n
                       | (|lane_request[b])
                       | (dbg_pending && dbg_pending_bank == 4'(b))
                       | valid_q;

    clock_gate gate (
      .clk         (clk),
      .enable      (bank_enable),
      .test_enable (test_enable),
      .gclk        (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
        mask_q  <= '0;
      end else begin
        valid_q <= next_valid[b];
        if (|lane_request[b]) begin
          mask_q <= lanes_after_win[b][LANES-1:1];
        end
      end
    end

    always_ff @(posedge bank_clk) begin
      kind_q  <= next_kind[b];
      word_q  <= next_word[b];
      half_q  <= next_half[b];
      value_q <= next_value[b];
    end

    assign op_valid[b]      = valid_q;
    assign op_kind[b]       = kind_q;
    assign op_word[b]       = word_q;
    assign op_half[b]       = half_q;
    assign op_value[b]      = value_q;
    assign priority_mask[b] = {mask_q, 1'b0};
  end

  // ==========================================================================
  // Return steering
  // ==========================================================================

  // Each lane has at most one take granted per cycle, so one delay line per
  // lane carries its slot and bank to the cycle the bank returns the value.
  logic [LANES-1:0][RETURN_DELAY-1:0]      line_valid;
  logic [LANES-1:0][RETURN_DELAY-1:0][2:0] line_slot;
  logic [LANES-1:0][RETURN_DELAY-1:0][3:0] line_bank;
  logic [RETURN_DELAY-1:0]                 dbg_line_valid;
  logic [RETURN_DELAY-1:0][3:0]            dbg_line_bank;

  logic return_enable;
  logic return_clk;

  assign return_enable = !rst_n
                       | (|take_valid)
                       | (|line_valid)
                       | dbg_valid
                       | dbg_pending
                       | (|dbg_line_valid);

  clock_gate return_gate (
    .clk         (clk),
    .enable      (return_enable),
    .test_enable (test_enable),
    .gclk        (return_clk)
  );

  always_ff @(posedge return_clk) begin
    if (!rst_n) begin
      line_valid     <= '0;
      dbg_line_valid <= '0;
      dbg_pending    <= 1'b0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        line_valid[l] <= {line_valid[l][RETURN_DELAY-2:0], take_grant[l]};
      end
      dbg_line_valid <= {dbg_line_valid[RETURN_DELAY-2:0], |dbg_grant};

      if (dbg_valid) begin
        dbg_pending <= 1'b1;
      end else if (|dbg_grant) begin
        dbg_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge return_clk) begin
    for (int l = 0; l < LANES; l++) begin
      line_slot[l] <= {line_slot[l][RETURN_DELAY-2:0], take_slot[l]};
      line_bank[l] <= {line_bank[l][RETURN_DELAY-2:0], take_bank[l]};
    end
    dbg_line_bank <= {dbg_line_bank[RETURN_DELAY-2:0], dbg_pending_bank};

    if (dbg_valid) begin
      dbg_pending_bank <= dbg_bank;
      dbg_pending_word <= dbg_word;
      dbg_pending_half <= dbg_half;
    end
  end

  // 16:1 select per lane
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      ret_valid[l] = line_valid[l][RETURN_DELAY-1];
      ret_slot[l]  = line_slot[l][RETURN_DELAY-1];
      ret_value[l] = bank_ret_value[line_bank[l][RETURN_DELAY-1]];
    end
  end

  assign dbg_ret_valid = dbg_line_valid[RETURN_DELAY-1];
  assign dbg_ret_value = bank_ret_value[dbg_line_bank[RETURN_DELAY-1]];

  // ==========================================================================
  // Status
  // ==========================================================================

  assign busy = (|op_valid) | (|line_valid) | dbg_pending | (|dbg_line_valid);

endmodule
