// ============================================================================
// record_buffer.sv : ping-pong record buffers and lane dispatch
// ============================================================================

module record_buffer #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,

  input  logic [10:0]            cfg_width,
  input  logic [10:0]            cfg_height,
  input  logic [11:0]            cfg_blocks,

  output logic [1:0]             chunk_free_count,
  input  logic                   claim_valid,
  input  logic [6:0]             claim_beats,
  input  logic                   claim_last,

  input  logic                   rb_wvalid,
  input  logic [255:0]           rb_wdata,

  input  logic                   pass_go,
  output logic                   pass_dispatched,

  output logic [LANES-1:0]       rec_valid,
  output logic [LANES-1:0][96:0] rec_data,
  input  logic [LANES-1:0]       rec_afull,

  output logic                   dispatch_stall,
  output logic                   busy
);

  // ==========================================================================
  // Buffer bookkeeping
  // ==========================================================================

  typedef enum logic [1:0] {
    BUFFER_FREE,
    BUFFER_FILLING,
    BUFFER_FULL,
    BUFFER_DRAINING
  } buffer_state_t;

  buffer_state_t buffer_state     [2];
  logic [5:0]    buffer_last_word [2];
  logic          buffer_frame_end [2];

  logic          claim_select;
  logic          fill_select;
  logic [5:0]    fill_addr;
  logic          read_select;
  logic [5:0]    read_addr;
  logic          word_select;
  logic          word_chunk_end;
  logic          word_release;

  logic          pass_active;
  logic          frame_reads_done;
  logic          read_issue;
  logic          final_dispatch;
  logic          fill_last_word;
  logic          read_last_word;

  logic [255:0]  buffer_rdata [2];
  logic [255:0]  word;

  assign chunk_free_count = 2'(buffer_state[0] == BUFFER_FREE) + 2'(buffer_state[1] == BUFFER_FREE);

  assign fill_last_word = fill_addr == buffer_last_word[fill_select];
  assign read_last_word = read_addr == buffer_last_word[read_select];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_state[0]  <= BUFFER_FREE;
      buffer_state[1]  <= BUFFER_FREE;
      claim_select     <= 1'b0;
      fill_select      <= 1'b0;
      fill_addr        <= 6'd0;
      read_select      <= 1'b0;
      read_addr        <= 6'd0;
      word_select      <= 1'b0;
      word_chunk_end   <= 1'b0;
      frame_reads_done <= 1'b0;
    end else begin
      // Claims, in order
      if (claim_valid) begin
        buffer_state[claim_select] <= BUFFER_FILLING;
        claim_select               <= !claim_select;
      end

      // Fill
      if (rb_wvalid) begin
        if (fill_last_word) begin
          buffer_state[fill_select] <= BUFFER_FULL;
          fill_select               <= !fill_select;
          fill_addr                 <= 6'd0;
        end else begin
          fill_addr <= fill_addr + 6'd1;
        end
      end

      // Read, and release once the last word of the chunk has left the
      // macro's read port
      if (read_issue) begin
        word_select    <= read_select;
        word_chunk_end <= read_last_word;
        if (read_last_word) begin
          buffer_state[read_select] <= BUFFER_DRAINING;
          read_select               <= !read_select;
          read_addr                 <= 6'd0;
          frame_reads_done          <= buffer_frame_end[read_select];
        end else begin
          read_addr <= read_addr + 6'd1;
        end
      end

      if (word_release) begin
        buffer_state[word_select] <= BUFFER_FREE;
      end

      if (final_dispatch) begin
        for (int b = 0; b < 2; b++) begin
          if (buffer_state[b] == BUFFER_DRAINING) begin
            buffer_state[b] <= BUFFER_FREE;
          end
        end
      end

      if (pass_go && !pass_active) begin
        frame_reads_done <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (claim_valid) begin
      buffer_last_word[claim_select] <= 6'(claim_beats - 7'd1);
      buffer_frame_end[claim_select] <= claim_last;
    end
  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic       write_here;
    logic       read_here;

    assign write_here = rb_wvalid && fill_select == 1'(b);
    assign read_here  = read_issue && read_select == 1'(b);

    sram_sp_64x256 u_record_ram (
      .clk         (clk),
      .test_enable (test_mode),
      .enable      (write_here || read_here),
      .write       (write_here),
      .addr        (write_here ? fill_addr : read_addr),
      .wdata       (rb_wdata),
      .rdata       (buffer_rdata[b])
    );

    // A buffer is either filling or being read, never both.
    single_port : assert property (@(posedge clk) disable iff (!rst_n) !(write_here && read_here));
  end

  assign word = word_select ? buffer_rdata[1] : buffer_rdata[0];

  // ==========================================================================
  // Dispatch groups
  // ==========================================================================

  // Each cycle a group of LANES consecutive records goes out, record r of
  // the frame to lane r mod LANES. Only three lanes need records carried
  // from one word into the next.

  logic [11:0]      records_left;
  logic [LANES-1:0] lane_fed;
  logic             group_ready;
  logic             group_blocked;
  logic             dispatch;
  logic             read_wanted;
  logic             word_ready;
  logic             word_emptied;
  logic [63:0]      lane_record [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_fed
    assign lane_fed[l] = records_left > 12'(l);
  end

  assign group_blocked  = |(rec_afull & lane_fed);
  assign dispatch       = pass_active && group_ready && !group_blocked;
  assign final_dispatch = dispatch && records_left <= 12'(LANES);
  assign word_ready     = buffer_state[read_select] == BUFFER_FULL;
  assign read_issue     = pass_active && !frame_reads_done && word_ready && read_wanted;
  assign word_release   = word_chunk_end && word_emptied;

  if (LANES == 4) begin : g_whole_word
    logic word_valid;

    assign group_ready  = word_valid;
    assign read_wanted  = !word_valid || dispatch;
    assign word_emptied = dispatch;

    for (genvar l = 0; l < 4; l++) begin : g_select
      assign lane_record[l] = word[64*l +: 64];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        word_valid <= 1'b0;
      end else if (pass_go && !pass_active) begin
        word_valid <= 1'b0;
      end else if (read_issue) begin
        word_valid <= 1'b1;
      end else if (dispatch) begin
        word_valid <= 1'b0;
      end
    end

  end else if (LANES == 2) begin : g_half_word
    logic word_valid;
    logic second_half;

    assign group_ready  = word_valid;
    assign read_wanted  = !word_valid || (dispatch && second_half);
    assign word_emptied = dispatch && second_half;

    for (genvar l = 0; l < 2; l++) begin : g_select
      assign lane_record[l] = second_half ? word[64*(l+2) +: 64] : word[64*l +: 64];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        word_valid  <= 1'b0;
        second_half <= 1'b0;
      end else if (pass_go && !pass_active) begin
        word_valid  <= 1'b0;
        second_half <= 1'b0;
      end else if (read_issue) begin
        word_valid  <= 1'b1;
        second_half <= 1'b0;
      end else if (dispatch) begin
        word_valid  <= !second_half;
        second_half <= !second_half;
      end
    end

  end else begin : g_carry
    // Fewer than three records left in a word move to the carry register,
    // so a group can span two words and two buffers.
    logic        word_valid;
    logic [1:0]  word_offset;
    logic [1:0]  carry_count;
    logic [63:0] carry_record [2];
    logic [1:0]  carry_index [2];

    logic [2:0]  records_needed;
    logic [2:0]  word_records;
    logic [2:0]  available;
    logic [2:0]  offset_after;
    logic [2:0]  word_records_after;
    logic [1:0]  carry_after;

    assign records_needed = (records_left >= 12'd3) ? 3'd3 : records_left[2:0];
    assign word_records   = word_valid ? 3'd4 - 3'(word_offset) : 3'd0;
    assign available      = 3'(carry_count) + word_records;
    assign group_ready    = available >= records_needed;

    assign offset_after       = dispatch ? 3'(word_offset) + 3'd3 - 3'(carry_count) : 3'(word_offset);
    assign carry_after        = dispatch ? 2'd0 : carry_count;
    assign word_records_after = (word_valid && offset_after < 3'd4) ? 3'd4 - offset_after : 3'd0;
    assign read_wanted        = 3'(carry_after) + word_records_after < 3'd3;
    assign word_emptied       = word_valid && read_wanted;

    assign carry_index[0] = offset_after[1:0];
    assign carry_index[1] = offset_after[1:0] + 2'd1;

    for (genvar l = 0; l < 3; l++) begin : g_select
      logic [1:0] index;
      assign index          = word_offset + 2'(l) - carry_count;
      assign lane_record[l] = (2'(l) < carry_count) ? carry_record[l < 2 ? l : 1] : word[64*index +: 64];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        word_valid  <= 1'b0;
        word_offset <= 2'd0;
        carry_count <= 2'd0;
      end else if (pass_go && !pass_active) begin
        word_valid  <= 1'b0;
        word_offset <= 2'd0;
        carry_count <= 2'd0;
      end else begin
        if (read_issue) begin
          word_valid  <= 1'b1;
          word_offset <= 2'd0;
        end else if (word_emptied) begin
          word_valid <= 1'b0;
        end else begin
          word_offset <= offset_after[1:0];
        end
        carry_count <= read_wanted ? carry_after + word_records_after[1:0] : carry_after;
      end
    end

    // Records only move into the carry register after a dispatch has
    // emptied it, so both entries can be loaded together.
    always_ff @(posedge clk) begin
      if (read_wanted && word_records_after != 3'd0) begin
        carry_record[0] <= word[64*carry_index[0] +: 64];
        carry_record[1] <= word[64*carry_index[1] +: 64];
      end
    end
  end

  // ==========================================================================
  // Positions and lane outputs
  // ==========================================================================

  // Raster split of a small record count into rows and columns
  function automatic logic [12:0] split(input logic [2:0] count, input logic [10:0] width);
    logic [10:0] column;
    logic [1:0]  row;
    column = 11'(count);
    row    = 2'd0;
    for (int i = 0; i < 2; i++) begin
      if (column >= width) begin
        column = column - width;
        row    = row + 2'd1;
      end
    end
    split = {row, column};
  endfunction

  // Positions of a group step by LANES. For two and four lanes the low
  // position bits equal the lane number, so only the upper bits are counted.
  localparam int POS_LOW    = (LANES == 4) ? 2 : (LANES == 2) ? 1 : 0;
  localparam int GROUP_STEP = LANES >> POS_LOW;
  localparam int COLUMN_W   = $clog2(LANES + 1);
  localparam int ROW_W      = (LANES == 4) ? 2 : 1;

  logic [10:POS_LOW]   group_pos;
  logic [12:0]         lane_step;
  logic [COLUMN_W-1:0] step_column;
  logic [ROW_W-1:0]    step_row;

  assign lane_step = split(3'(LANES), cfg_width);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_pos   <= '0;
      step_column <= '0;
      step_row    <= '0;
    end else if (pass_go && !pass_active) begin
      group_pos   <= '0;
      step_column <= lane_step[COLUMN_W-1:0];
      step_row    <= lane_step[11+ROW_W-1:11];
    end else if (dispatch) begin
      group_pos <= group_pos + (11 - POS_LOW)'(GROUP_STEP);
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [10:0]       x;
    logic [10:0]       y;
    logic [12:0]       start;
    logic [11:0]       x_sum;
    logic [11:0]       x_wrap;
    logic [10:POS_LOW] record_group;
    logic [10:0]       x_out;
    logic [10:0]       y_out;
    logic [63:0]       record_out;

    assign start  = split(3'(l), cfg_width);
    assign x_sum  = {1'b0, x} + 12'(step_column);
    assign x_wrap = x_sum - {1'b0, cfg_width};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        x <= 11'd0;
        y <= 11'd0;
      end else if (pass_go && !pass_active) begin
        x <= start[10:0];
        y <= 11'(start[12:11]);
      end else if (dispatch) begin
        if (x_wrap[11]) begin
          x <= x_sum[10:0];
          y <= y + 11'(step_row);
        end else begin
          x <= x_wrap[10:0];
          y <= y + 11'(step_row) + 11'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rec_valid[l] <= 1'b0;
      end else begin
        rec_valid[l] <= dispatch && lane_fed[l];
      end
    end

    always_ff @(posedge clk) begin
      if (dispatch) begin
        record_group <= group_pos + (11 - POS_LOW)'(POS_LOW == 0 ? l : 0);
        x_out        <= x;
        y_out        <= y;
        record_out   <= lane_record[l];
      end
    end

    assign rec_data[l] = {(11'(record_group) << POS_LOW) | 11'(POS_LOW == 0 ? 0 : l), y_out, x_out, record_out};
  end

  // ==========================================================================
  // Pass control
  // ==========================================================================

  logic pass_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_active     <= 1'b0;
      records_left    <= 12'd0;
      pass_pipe       <= 1'b0;
      pass_dispatched <= 1'b0;
      dispatch_stall  <= 1'b0;
    end else begin
      if (pass_go && !pass_active) begin
        pass_active  <= 1'b1;
        records_left <= cfg_blocks;
      end else if (final_dispatch) begin
        pass_active  <= 1'b0;
        records_left <= 12'd0;
      end else if (dispatch) begin
        records_left <= records_left - 12'(LANES);
      end

      // Report the end of dispatch once the last records sit in the lane FIFOs.
      pass_pipe       <= final_dispatch;
      pass_dispatched <= pass_pipe;

      dispatch_stall <= pass_active && group_ready && group_blocked;
    end
  end

  assign busy = pass_active || (|rec_valid) || pass_pipe || pass_dispatched ||
                buffer_state[0] != BUFFER_FREE || buffer_state[1] != BUFFER_FREE;

endmodule
