// ============================================================================
// offset_unit.sv : quantizer offsets and launch descriptor streams
// ============================================================================

module offset_unit #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,

  input  logic [7:0]             cfg_factor_s,
  input  logic [5:0]             pass_frame,

  input  logic [LANES-1:0]       ofs_valid,
  input  logic [LANES-1:0][10:0] ofs_pos,
  input  logic [LANES-1:0][15:0] ofs_intra,
  input  logic [LANES-1:0][31:0] ofs_take,
  output logic [LANES-1:0]       ofs_afull,

  input  logic                   desc_valid,
  input  logic [63:0]            desc_data,
  output logic                   desc_ready,

  output logic [63:0]            fp_ofs_data,
  output logic                   fp_ofs_valid,
  input  logic                   fp_ofs_ready,
  output logic [63:0]            fp_lch_data,
  output logic                   fp_lch_valid,
  input  logic                   fp_lch_ready,

  output logic                   busy
);

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic logic [4:0] leading_zeros32(input logic [31:0] value);
    leading_zeros32 = 5'd31;
    for (int i = 0; i < 32; i++) begin
      if (value[i]) begin
        leading_zeros32 = 5'(31 - i);
      end
    end
  endfunction

  function automatic logic [3:0] leading_zeros16(input logic [15:0] value);
    leading_zeros16 = 4'd15;
    for (int i = 0; i < 16; i++) begin
      if (value[i]) begin
        leading_zeros16 = 4'(15 - i);
      end
    end
  endfunction

  // ==========================================================================
  // Log2 paths, one per lane
  // ==========================================================================

  logic [LANES-1:0]        result_nonempty;
  logic [LANES-1:0][17:0]  result_head;
  logic [LANES-1:0]        result_pop;
  logic [LANES-1:0]        path_busy;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_path

    // ------------------------------------------------------------------------
    // Sum stage: x = min(2^32 - 1, (ie << 8) + take)
    // ------------------------------------------------------------------------

    logic [15:0] intra_clamped;
    logic [32:0] sum;

    assign intra_clamped = (ofs_intra[lane] == 16'd0) ? 16'd1 : ofs_intra[lane];
    assign sum           = {9'd0, intra_clamped, 8'd0} + {1'b0, ofs_take[lane]};

    logic        sum_valid;
    logic [31:0] sum_value;
    logic [15:0] sum_intra;
    logic [10:0] sum_pos;
    logic        path_gclk;
    logic        normal_valid;
    logic        difference_valid;

    clock_gate u_path_gate (
      .clk         (clk),
      .enable      (ofs_valid[lane] || sum_valid || normal_valid || difference_valid),
      .test_enable (test_enable),
      .gclk        (path_gclk)
    );

    always_ff @(posedge path_gclk) begin
      sum_value <= sum[32] ? 32'hFFFF_FFFF : sum[31:0];
      sum_intra <= intra_clamped;
      sum_pos   <= ofs_pos[lane];
    end

    // ------------------------------------------------------------------------
    // Normalize stage: exponents and table indices of x and ie << 8
    // ------------------------------------------------------------------------

    logic [4:0]  sum_shift;
    logic [3:0]  intra_shift;
    logic [31:0] sum_normal;
    logic [15:0] intra_normal;

    assign sum_shift    = leading_zeros32(sum_value);
    assign intra_shift  = leading_zeros16(sum_intra);
    assign sum_normal   = sum_value << sum_shift;
    assign intra_normal = sum_intra << intra_shift;

    logic [4:0]  normal_exponent;
    logic [6:0]  normal_index_x;
    logic [6:0]  normal_index_intra;
    logic [10:0] normal_pos;

    // ie << 8 has 8 + lz16(ie) leading zeros, never more than x has.
    always_ff @(posedge path_gclk) begin
      normal_exponent    <= 5'd8 + {1'b0, intra_shift} - sum_shift;
      normal_index_x     <= sum_normal[30:24];
      normal_index_intra <= intra_normal[14:8];
      normal_pos         <= sum_pos;
    end

    // ------------------------------------------------------------------------
    // Difference stage: d = LOG2(x) - LOG2(ie << 8)
    // ------------------------------------------------------------------------

    logic [13:0] difference_sum;

    assign difference_sum = {1'b0, normal_exponent, 8'd0}
                          + {6'd0, rc_tables_pkg::log2t(normal_index_x)}
                          - {6'd0, rc_tables_pkg::log2t(normal_index_intra)};

    logic [12:0] difference_value;
    logic [10:0] difference_pos;

    always_ff @(posedge path_gclk) begin
      difference_value <= difference_sum[12:0];
      difference_pos   <= normal_pos;
    end

    // ------------------------------------------------------------------------
    // Magnitude: (S * d + 512) >> 10, clamp to 48, negate
    // ------------------------------------------------------------------------

    logic [20:0] scaled;
    logic [5:0]  magnitude;
    logic [6:0]  offset;

    assign scaled    = cfg_factor_s * difference_value + 21'd512;
    assign magnitude = (scaled[20:10] > 11'd48) ? 6'd48 : scaled[15:10];
    assign offset    = 7'd0 - {1'b0, magnitude};

    // ------------------------------------------------------------------------
    // Result FIFO
    // ------------------------------------------------------------------------

    // Entries are counted from the lane's push, so the FIFO behind the fixed
    // three-stage path can never overflow while ofs_afull is honoured.
    logic [17:0] result_mem [8];
    logic [2:0]  result_wr_ptr;
    logic [2:0]  result_rd_ptr;
    logic [3:0]  result_count;
    logic [3:0]  occupancy;
    logic [3:0]  occupancy_next;

    always_ff @(posedge path_gclk) begin
      if (difference_valid) begin
        result_mem[result_wr_ptr] <= {difference_pos, offset};
      end
    end

    assign occupancy_next = occupancy + 4'(ofs_valid[lane]) - 4'(result_pop[lane]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        sum_valid        <= 1'b0;
        normal_valid     <= 1'b0;
        difference_valid <= 1'b0;
        result_wr_ptr    <= '0;
        result_rd_ptr    <= '0;
        result_count     <= '0;
        occupancy        <= '0;
        ofs_afull[lane]  <= 1'b0;
      end else begin
        sum_valid        <= ofs_valid[lane];
        normal_valid     <= sum_valid;
        difference_valid <= normal_valid;
        if (difference_valid) begin
          result_wr_ptr <= result_wr_ptr + 3'd1;
        end
        if (result_pop[lane]) begin
          result_rd_ptr <= result_rd_ptr + 3'd1;
        end
        result_count    <= result_count + 4'(difference_valid) - 4'(result_pop[lane]);
        occupancy       <= occupancy_next;
        ofs_afull[lane] <= occupancy_next >= 4'd5;
      end
    end

    assign result_nonempty[lane] = result_count != 4'd0;
    assign result_head[lane]     = result_mem[result_rd_ptr];
    assign path_busy[lane]       = occupancy != 4'd0;

    result_overflow : assert property (@(posedge clk) disable iff (!rst_n)
      !(ofs_valid[lane] && (occupancy == 4'd8) && !result_pop[lane]));

  end

  // ==========================================================================
  // Round-robin merge
  // ==========================================================================

  logic [LANES-1:0]         merge_grant;
  logic                     merge_valid;
  logic [17:0]              merge_data;
  logic [$clog2(LANES)-1:0] merge_last;
  logic                     ofs_push;
  logic                     ofs_skid_valid;

  always_comb begin
    merge_grant = '0;
    merge_valid = 1'b0;
    for (int step = 1; step <= LANES; step++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (!merge_valid && result_nonempty[lane] && (lane == (int'(merge_last) + step) % LANES)) begin
          merge_valid       = 1'b1;
          merge_grant[lane] = 1'b1;
        end
      end
    end
    merge_data = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (merge_grant[lane]) begin
        merge_data = merge_data | result_head[lane];
      end
    end
  end

  assign ofs_push   = merge_valid && !ofs_skid_valid;
  assign result_pop = ofs_push ? merge_grant : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_last <= '0;
    end else if (ofs_push) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (merge_grant[lane]) begin
          merge_last <= $clog2(LANES)'(lane);
        end
      end
    end
  end

  // ==========================================================================
  // Offset stream slice
  // ==========================================================================

  // Two entries, so fp_ofs_ready only steers the slice's own flops and the
  // merge sees the registered skid state.
  logic        ofs_main_valid;
  logic [23:0] ofs_main_data;
  logic [23:0] ofs_skid_data;
  logic [23:0] ofs_word;

  assign ofs_word = {pass_frame, merge_data};

  always_ff @(posedge clk) begin
    if (!ofs_skid_valid) begin
      ofs_skid_data <= ofs_word;
    end
    if (!ofs_main_valid || fp_ofs_ready) begin
      ofs_main_data <= ofs_skid_valid ? ofs_skid_data : ofs_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ofs_main_valid <= 1'b0;
      ofs_skid_valid <= 1'b0;
    end else if (!ofs_main_valid || fp_ofs_ready) begin
      ofs_main_valid <= ofs_skid_valid || ofs_push;
      ofs_skid_valid <= 1'b0;
    end else if (ofs_push) begin
      ofs_skid_valid <= 1'b1;
    end
  end

  assign fp_ofs_valid = ofs_main_valid;
  assign fp_ofs_data  = {34'd0, ofs_main_data[23:18], 5'd0, ofs_main_data[17:7], 1'b0, ofs_main_data[6:0]};

  // ==========================================================================
  // Descriptor stream slice
  // ==========================================================================

  // Descriptor bits 63:32 are zero by format and are not stored.
  logic        lch_main_valid;
  logic        lch_skid_valid;
  logic [31:0] lch_main_data;
  logic [31:0] lch_skid_data;
  logic        lch_push;

  assign desc_ready = !lch_skid_valid;
  assign lch_push   = desc_valid && !lch_skid_valid;

  always_ff @(posedge clk) begin
    if (!lch_skid_valid) begin
      lch_skid_data <= desc_data[31:0];
    end
    if (!lch_main_valid || fp_lch_ready) begin
      lch_main_data <= lch_skid_valid ? lch_skid_data : desc_data[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lch_main_valid <= 1'b0;
      lch_skid_valid <= 1'b0;
    end else if (!lch_main_valid || fp_lch_ready) begin
      lch_main_valid <= lch_skid_valid || lch_push;
      lch_skid_valid <= 1'b0;
    end else if (lch_push) begin
      lch_skid_valid <= 1'b1;
    end
  end

  assign fp_lch_valid = lch_main_valid;
  assign fp_lch_data  = {32'd0, lch_main_data};

  // ==========================================================================
  // Busy
  // ==========================================================================

  assign busy = (|path_busy) || ofs_main_valid || ofs_skid_valid || lch_main_valid || lch_skid_valid;

endmodule
