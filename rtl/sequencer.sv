// ============================================================================
// sequencer.sv : run control, frame types and pass order
// ============================================================================

module sequencer #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             start,
  output logic             running,
  output logic             run_done,

  input  logic [10:0]      cfg_width,
  input  logic [10:0]      cfg_height,
  input  logic [6:0]       cfg_frames,
  input  logic [7:0]       cfg_cut_thr,
  input  logic [7:0]       cfg_b_thr,
  input  logic             cfg_uncoded_anchor,
  input  logic [1:0]       cfg_gop_max,
  input  logic [31:9]      cfg_summary_base,
  input  logic [31:9]      cfg_record_base,
  input  logic [31:9]      cfg_frame_stride,
  input  logic [3:0]       cfg_bank_k,
  input  logic [3:0]       cfg_bank_m,
  output logic [11:0]      cfg_blocks,

  output logic             fetch_valid,
  input  logic             fetch_ready,
  output logic             fetch_summary,
  output logic [31:5]      fetch_addr,
  output logic [9:0]       fetch_beats,

  output logic             sb_rd_en,
  output logic [5:0]       sb_rd_addr,
  input  logic [255:0]     sb_rd_data,

  output logic             clear_start,
  output logic             pass_go,
  input  logic             pass_dispatched,
  output logic [1:0]       pass_type,
  output logic             pass_prev_half,
  output logic             pass_next_half,
  output logic             pass_take,
  output logic             pass_launch,
  output logic [5:0]       pass_frame,

  output logic             desc_valid,
  output logic [63:0]      desc_data,
  input  logic             desc_ready,

  input  logic [LANES-1:0] lane_busy,
  input  logic             xbar_busy,
  input  logic [15:0]      bank_busy,
  input  logic             ofs_busy,
  input  logic             reader_busy,
  input  logic             dispatch_stall,
  input  logic             axi_error,

  output logic [31:0]      run_cycles,
  output logic [31:0]      stall_cycles,
  output logic             run_error,

  input  logic             dbg_req,
  input  logic [10:0]      dbg_pos,
  input  logic             dbg_half,
  output logic             dbg_valid,
  output logic [3:0]       dbg_bank,
  output logic [6:0]       dbg_word,
  output logic             dbg_half_out,
  input  logic             dbg_ret_valid,
  input  logic [31:0]      dbg_ret_value,
  output logic             dbg_ack,
  output logic [31:0]      dbg_data
);

  import rc_pkg::*;

  // ==========================================================================
  // Declarations
  // ==========================================================================

  typedef enum logic [4:0] {
    RUN_IDLE,
    RUN_GEOMETRY,
    RUN_SUMMARY_WAIT,
    RUN_SCORE_READ,
    RUN_SCORE_WAIT,
    RUN_SCORE_MULTIPLY,
    RUN_SCORE_DECIDE,
    RUN_CLEAR,
    RUN_CLEAR_WAIT,
    RUN_PASS_SETUP,
    RUN_PASS_DESCRIPTOR,
    RUN_LAUNCH_WAIT,
    RUN_PASS_GO,
    RUN_PASS_DISPATCH,
    RUN_PASS_DRAIN,
    RUN_ZERO_DESCRIPTOR,
    RUN_FINAL_DRAIN,
    RUN_DONE
  } run_state_t;

  typedef enum logic [2:0] {
    WALK_IDLE,
    WALK_SCAN,
    WALK_ELEMENT,
    WALK_ADDRESS,
    WALK_FETCH,
    WALK_QUEUED,
    WALK_END
  } walk_state_t;

  typedef enum logic [1:0] {
    DEBUG_IDLE,
    DEBUG_PENDING,
    DEBUG_WAIT
  } debug_state_t;

  run_state_t   run_state;
  walk_state_t  walk_state;
  debug_state_t debug_state;

  // Geometry
  logic [11:0]  blocks_sum;
  logic [10:0]  rows_left;
  logic         config_bad;
  logic [5:0]   last_frame;

  // Scoring and frame types
  logic [5:0]   score_frame;
  logic [1:0]   score_pipe;
  logic [31:0]  inter_sum;
  logic [39:0]  multiplicand;
  logic [7:0]   cut_bits;
  logic [7:0]   easy_bits;
  logic [39:0]  cut_product;
  logic [39:0]  easy_product;
  logic [39:0]  inter_scaled;
  logic         scene_cut;
  logic         easy_frame;
  logic [5:0]   anchor_frame;
  logic [2:0]   anchor_distance;
  logic [2:0]   gop_length;
  logic         gop_reached;
  logic         anchor_here;
  logic         anchor_parity;
  logic [5:0]   launch_anchor;
  logic [1:0]   frame_type [64];

  // Drain and clear
  logic         quiet;
  logic         quiet_q;
  logic [1:0]   drain_count;
  logic         drained;
  logic [2:0]   clear_guard;

  // Walk over mini-GOPs
  logic         walk_begin;
  logic [5:0]   walk_end;
  logic [5:0]   walk_start;
  logic [5:0]   walk_frame;
  logic [5:0]   walk_scan;
  logic         walk_half;
  logic         walk_extra;
  logic [31:9]  address_sum;
  logic [31:9]  address_stride;
  logic [5:0]   address_bits;

  logic         queue_valid;
  logic [5:0]   queue_frame;
  logic [1:0]   queue_type;
  logic         queue_prev;
  logic         queue_next;
  logic         queue_launch;

  // Descriptors and counters
  logic [31:0]  descriptor_word;
  logic [31:9]  fetch_base;
  logic [5:0]   zero_frame;
  logic [7:0]   run_sequence;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic logic [31:0] descriptor(input logic [5:0]  frame,
                                             input logic [1:0]  kind,
                                             input logic        zero_map,
                                             input logic [11:0] count,
                                             input logic [2:0]  length,
                                             input logic [7:0]  number);
    descriptor = {number, length, count, zero_map, kind, frame};
  endfunction

  assign config_bad = cfg_width < 11'd2 || cfg_height == 11'd0 || cfg_frames < 7'd2 || cfg_frames > 7'd64;
  assign last_frame = 6'(cfg_frames - 7'd1);

  assign inter_scaled    = {2'd0, inter_sum, 6'd0};
  assign scene_cut       = inter_scaled >= cut_product;
  assign easy_frame      = inter_scaled <= easy_product;
  assign anchor_distance = 3'(score_frame - anchor_frame);
  // GOP_MAX of 0 keeps the mini-GOP of four frames; 1 to 3 set nmax
  assign gop_length      = (cfg_gop_max == 2'd0) ? 3'd4 : {1'b0, cfg_gop_max};
  assign anchor_here     = score_frame == last_frame || gop_reached || scene_cut || !easy_frame;

  assign quiet   = !(|lane_busy) && !xbar_busy && !(|bank_busy) && !ofs_busy;
  assign drained = drain_count == 2'd3;

  assign walk_begin = run_state == RUN_CLEAR;

  assign running = run_state != RUN_IDLE;

  // ==========================================================================
  // Run results
  // ==========================================================================

  // These have no reset and hold while rst_n is low. The fabric takes them
  // a few hclk cycles after the run's end, and a core reset in that time
  // must not change them. A START clears them.
  logic geometry_bad;

  assign geometry_bad = run_state == RUN_GEOMETRY && (config_bad || blocks_sum > 12'd2048);

  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (run_state == RUN_IDLE && start) begin
        run_error    <= 1'b0;
        run_cycles   <= 32'd0;
        stall_cycles <= 32'd0;
      end else if (run_state != RUN_IDLE) begin
        run_cycles   <= run_cycles + 32'd1;
        stall_cycles <= stall_cycles + 32'(dispatch_stall);
        if (axi_error || geometry_bad) begin
          run_error <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Run control
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_state     <= RUN_IDLE;
      run_done      <= 1'b0;
      run_sequence  <= 8'd0;
      fetch_valid   <= 1'b0;
      sb_rd_en      <= 1'b0;
      clear_start   <= 1'b0;
      pass_go       <= 1'b0;
      desc_valid    <= 1'b0;
      queue_valid   <= 1'b0;
      score_pipe    <= 2'd0;
      quiet_q       <= 1'b0;
      drain_count   <= 2'd0;
      clear_guard   <= 3'd0;
    end else begin
      run_done    <= 1'b0;
      sb_rd_en    <= 1'b0;
      clear_start <= 1'b0;
      pass_go     <= 1'b0;
      score_pipe  <= {score_pipe[0], sb_rd_en};
      quiet_q     <= quiet;

      // Drain: three quiet samples in a row, since the first one may still
      // describe the cycle before the wait began.
      if ((run_state == RUN_CLEAR_WAIT && clear_guard == 3'd4) ||
          run_state == RUN_LAUNCH_WAIT || run_state == RUN_PASS_DRAIN || run_state == RUN_FINAL_DRAIN) begin
        if (!quiet_q) begin
          drain_count <= 2'd0;
        end else if (!drained) begin
          drain_count <= drain_count + 2'd1;
        end
      end else begin
        drain_count <= 2'd0;
      end

      // Walker fetches and queue
      if (walk_state == WALK_ADDRESS && address_bits == 6'd0) begin
        fetch_valid <= 1'b1;
      end else if (fetch_valid && fetch_ready) begin
        fetch_valid <= 1'b0;
      end
      if (walk_state == WALK_FETCH && fetch_valid && fetch_ready) begin
        queue_valid <= 1'b1;
      end

      case (run_state)
        RUN_IDLE: begin
          if (start) begin
            run_state <= RUN_GEOMETRY;
          end
        end

        // B = W * H by repeated addition, stopping once past 2048 blocks
        RUN_GEOMETRY: begin
          if (geometry_bad) begin
            run_state <= RUN_DONE;
          end else if (rows_left == 11'd0) begin
            fetch_valid <= 1'b1;
            run_state   <= RUN_SUMMARY_WAIT;
          end
        end

        RUN_SUMMARY_WAIT: begin
          if (!fetch_valid && !reader_busy) begin
            run_state <= RUN_SCORE_READ;
          end
        end

        // Frame scores, one summary word at a time
        RUN_SCORE_READ: begin
          sb_rd_en  <= 1'b1;
          run_state <= RUN_SCORE_WAIT;
        end

        RUN_SCORE_WAIT: begin
          if (score_pipe[1]) begin
            run_state <= RUN_SCORE_MULTIPLY;
          end
        end

        RUN_SCORE_MULTIPLY: begin
          if (cut_bits == 8'd0 && easy_bits == 8'd0) begin
            run_state <= RUN_SCORE_DECIDE;
          end
        end

        RUN_SCORE_DECIDE: begin
          if (score_frame == last_frame) begin
            run_state <= RUN_CLEAR;
          end else begin
            run_state <= RUN_SCORE_READ;
          end
        end

        // Accumulator clear
        RUN_CLEAR: begin
          clear_start <= 1'b1;
          clear_guard <= 3'd0;
          run_state   <= RUN_CLEAR_WAIT;
        end

        // The banks raise busy a few cycles after clear_start, so the drain
        // check waits out a short guard first.
        RUN_CLEAR_WAIT: begin
          if (clear_guard != 3'd4) begin
            clear_guard <= clear_guard + 3'd1;
          end else if (drained) begin
            run_state <= RUN_PASS_SETUP;
          end
        end

        // Passes
        RUN_PASS_SETUP: begin
          if (queue_valid) begin
            queue_valid <= 1'b0;
            if (queue_launch) begin
              desc_valid <= 1'b1;
              run_state  <= RUN_PASS_DESCRIPTOR;
            end else begin
              run_state <= RUN_PASS_GO;
            end
          end
        end

        RUN_PASS_DESCRIPTOR: begin
          if (desc_ready) begin
            desc_valid <= 1'b0;
            run_state  <= RUN_LAUNCH_WAIT;
          end
        end

        // The offset unit takes the descriptor into its output register at
        // once. Offsets must not start before the encoder has accepted it,
        // so the pass waits until the unit is empty again.
        RUN_LAUNCH_WAIT: begin
          if (drained) begin
            run_state <= RUN_PASS_GO;
          end
        end

        RUN_PASS_GO: begin
          pass_go   <= 1'b1;
          run_state <= RUN_PASS_DISPATCH;
        end

        RUN_PASS_DISPATCH: begin
          if (pass_dispatched) begin
            run_state <= RUN_PASS_DRAIN;
          end
        end

        RUN_PASS_DRAIN: begin
          if (drained) begin
            if (!pass_launch) begin
              run_state <= RUN_PASS_SETUP;
            end else if (!cfg_uncoded_anchor && launch_anchor != 6'd1) begin
              desc_valid <= 1'b1;
              run_state  <= RUN_ZERO_DESCRIPTOR;
            end else begin
              run_state <= RUN_DONE;
            end
          end
        end

        // Descriptors of the launched B frames, no offsets
        RUN_ZERO_DESCRIPTOR: begin
          if (desc_ready) begin
            if (zero_frame == launch_anchor - 6'd1) begin
              desc_valid <= 1'b0;
              run_state  <= RUN_FINAL_DRAIN;
            end
          end
        end

        RUN_FINAL_DRAIN: begin
          if (drained) begin
            run_state <= RUN_DONE;
          end
        end

        RUN_DONE: begin
          run_done     <= 1'b1;
          run_sequence <= run_sequence + 8'd1;
          run_state    <= RUN_IDLE;
        end

        default: begin
          run_state <= RUN_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Geometry and scoring datapath
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n || run_state == RUN_IDLE) begin
      blocks_sum <= 12'd0;
      rows_left  <= cfg_height;
    end else if (run_state == RUN_GEOMETRY && rows_left != 11'd0 && blocks_sum <= 12'd2048) begin
      blocks_sum <= blocks_sum + 12'(cfg_width);
      rows_left  <= rows_left - 11'd1;
    end
  end

  assign cfg_blocks = blocks_sum;

  // Scoring counters
  always_ff @(posedge clk) begin
    if (!rst_n || run_state == RUN_GEOMETRY) begin
      score_frame   <= 6'd1;
      anchor_frame  <= 6'd0;
      anchor_parity <= 1'b0;
      launch_anchor <= 6'd0;
      cut_bits      <= 8'd0;
      easy_bits     <= 8'd0;
    end else begin
      if (run_state == RUN_SCORE_WAIT && score_pipe[1]) begin
        cut_bits  <= cfg_cut_thr;
        easy_bits <= cfg_b_thr;
      end

      if (run_state == RUN_SCORE_MULTIPLY) begin
        cut_bits  <= cut_bits >> 1;
        easy_bits <= easy_bits >> 1;
      end

      if (run_state == RUN_SCORE_DECIDE) begin
        if (anchor_here) begin
          anchor_frame  <= score_frame;
          anchor_parity <= !anchor_parity;
          if (anchor_frame == 6'd0) begin
            launch_anchor <= score_frame;
          end
        end
        score_frame <= score_frame + 6'd1;
      end
    end
  end

  // Mini-GOP length reached, compared a cycle ahead. Both frame counters
  // change only in RUN_SCORE_DECIDE and RUN_GEOMETRY, and every decision
  // follows a multiply cycle, so the compare is current when it is read.
  always_ff @(posedge clk) begin
    gop_reached <= anchor_distance == gop_length;
  end

  // Threshold times intra sum, one threshold bit a cycle
  always_ff @(posedge clk) begin
    if (run_state == RUN_SCORE_READ) begin
      sb_rd_addr <= score_frame;
    end

    if (run_state == RUN_SCORE_WAIT && score_pipe[1]) begin
      inter_sum    <= sb_rd_data[63:32];
      multiplicand <= {8'd0, sb_rd_data[31:0]};
      cut_product  <= 40'd0;
      easy_product <= 40'd0;
    end

    if (run_state == RUN_SCORE_MULTIPLY) begin
      if (cut_bits[0]) begin
        cut_product <= cut_product + multiplicand;
      end
      if (easy_bits[0]) begin
        easy_product <= easy_product + multiplicand;
      end
      multiplicand <= multiplicand << 1;
    end
  end

  // Frame types, taking each frame in order; frame 0 is the first anchor
  always_ff @(posedge clk) begin
    if (run_state == RUN_GEOMETRY) begin
      frame_type[0] <= TYPE_I;
    end
    if (run_state == RUN_SCORE_DECIDE) begin
      if (anchor_here) begin
        frame_type[score_frame] <= scene_cut ? TYPE_I : TYPE_P;
      end else begin
        frame_type[score_frame] <= TYPE_B;
      end
    end
  end

  // ==========================================================================
  // Walk over mini-GOPs, last to first, one pass ahead
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_state <= WALK_IDLE;
    end else if (run_state == RUN_IDLE) begin
      walk_state <= WALK_IDLE;
    end else begin
      case (walk_state)
        WALK_IDLE: begin
          if (walk_begin) begin
            walk_state <= WALK_SCAN;
          end
        end

        WALK_SCAN: begin
          if (frame_type[walk_scan] != TYPE_B) begin
            walk_state <= WALK_ELEMENT;
          end
        end

        WALK_ELEMENT: begin
          walk_state <= WALK_ADDRESS;
        end

        WALK_ADDRESS: begin
          if (address_bits == 6'd0) begin
            walk_state <= WALK_FETCH;
          end
        end

        WALK_FETCH: begin
          if (fetch_valid && fetch_ready) begin
            walk_state <= WALK_QUEUED;
          end
        end

        WALK_QUEUED: begin
          if (!queue_valid) begin
            if (walk_extra) begin
              walk_state <= WALK_END;
            end else if (walk_frame != walk_end) begin
              walk_state <= WALK_ELEMENT;
            end else if (walk_start != 6'd1) begin
              walk_state <= WALK_SCAN;
            end else if (cfg_uncoded_anchor) begin
              walk_state <= WALK_ELEMENT;
            end else begin
              walk_state <= WALK_END;
            end
          end
        end

        default: begin
          walk_state <= walk_state;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_end     <= 6'd0;
      walk_start   <= 6'd0;
      walk_frame   <= 6'd0;
      walk_scan    <= 6'd0;
      walk_half    <= 1'b0;
      walk_extra   <= 1'b0;
      address_bits <= 6'd0;
    end else begin
      case (walk_state)
        WALK_IDLE: begin
          walk_end   <= last_frame;
          walk_scan  <= last_frame - 6'd1;
          walk_half  <= anchor_parity;
          walk_extra <= 1'b0;
        end

        // Back to the previous anchor; frame 0 is always one
        WALK_SCAN: begin
          if (frame_type[walk_scan] != TYPE_B) begin
            walk_start <= walk_scan + 6'd1;
            walk_frame <= walk_scan + 6'd1;
          end else begin
            walk_scan <= walk_scan - 6'd1;
          end
        end

        WALK_ELEMENT: begin
          address_bits <= walk_extra ? 6'd0 : walk_frame;
        end

        WALK_ADDRESS: begin
          address_bits <= address_bits >> 1;
        end

        WALK_QUEUED: begin
          if (!queue_valid && !walk_extra) begin
            if (walk_frame != walk_end) begin
              walk_frame <= walk_frame + 6'd1;
            end else if (walk_start != 6'd1) begin
              walk_end  <= walk_start - 6'd1;
              walk_scan <= walk_start - 6'd2;
              walk_half <= !walk_half;
            end else begin
              walk_extra <= 1'b1;
            end
          end
        end

        default: begin
        end
      endcase
    end
  end

  // Queued pass and its record address, base plus frame times stride
  always_ff @(posedge clk) begin
    if (walk_state == WALK_ELEMENT) begin
      if (walk_extra) begin
        queue_frame  <= 6'd0;
        queue_type   <= TYPE_I;
        queue_prev   <= 1'b1;
        queue_next   <= 1'b0;
        queue_launch <= 1'b1;
      end else begin
        queue_frame  <= walk_frame;
        queue_type   <= (walk_frame == walk_end) ? frame_type[walk_end] : TYPE_B;
        queue_prev   <= !walk_half;
        queue_next   <= walk_half;
        queue_launch <= walk_frame == walk_end && walk_start == 6'd1 && !cfg_uncoded_anchor;
      end
      address_sum    <= cfg_record_base;
      address_stride <= cfg_frame_stride;
    end

    if (walk_state == WALK_ADDRESS) begin
      if (address_bits[0]) begin
        address_sum <= address_sum + address_stride;
      end
      address_stride <= address_stride << 1;
    end
  end

  // Fetch command
  always_ff @(posedge clk) begin
    if (run_state == RUN_GEOMETRY) begin
      fetch_summary <= 1'b1;
      fetch_base    <= cfg_summary_base;
      fetch_beats   <= 10'(cfg_frames);
    end else if (walk_state == WALK_ADDRESS && address_bits == 6'd0) begin
      fetch_summary <= 1'b0;
      fetch_base    <= address_sum;
      fetch_beats   <= 10'((cfg_blocks + 12'd3) >> 2);
    end
  end

  assign fetch_addr = {fetch_base, 4'd0};

  // ==========================================================================
  // Pass parameters and descriptors
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_type      <= TYPE_B;
      pass_prev_half <= 1'b0;
      pass_next_half <= 1'b0;
      pass_take      <= 1'b0;
      pass_launch    <= 1'b0;
      pass_frame     <= 6'd0;
    end else if (run_state == RUN_PASS_SETUP && queue_valid) begin
      pass_type      <= queue_type;
      pass_prev_half <= queue_prev;
      pass_next_half <= queue_next;
      pass_take      <= queue_type != TYPE_B;
      pass_launch    <= queue_launch;
      pass_frame     <= queue_frame;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || run_state == RUN_PASS_DRAIN) begin
      zero_frame <= 6'd1;
    end else if (run_state == RUN_ZERO_DESCRIPTOR && desc_ready) begin
      zero_frame <= zero_frame + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (run_state == RUN_PASS_SETUP && queue_valid) begin
      descriptor_word <= descriptor(queue_frame, queue_type, 1'b0, cfg_blocks,
                                    cfg_uncoded_anchor ? 3'd0 : 3'(launch_anchor - 6'd1), run_sequence);
    end else if (run_state == RUN_PASS_DRAIN) begin
      descriptor_word <= descriptor(6'd1, TYPE_B, 1'b1, 12'd0, 3'(launch_anchor - 6'd1), run_sequence);
    end else if (run_state == RUN_ZERO_DESCRIPTOR && desc_ready) begin
      descriptor_word <= descriptor(zero_frame + 6'd1, TYPE_B, 1'b1, 12'd0, 3'(launch_anchor - 6'd1), run_sequence);
    end
  end

  assign desc_data = {32'd0, descriptor_word};

  // ==========================================================================
  // Debug readback, served only while idle
  // ==========================================================================

  logic [10:0] debug_pos;
  logic        debug_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      debug_state <= DEBUG_IDLE;
      dbg_valid   <= 1'b0;
      dbg_ack     <= 1'b0;
    end else begin
      dbg_valid <= 1'b0;
      dbg_ack   <= 1'b0;
      case (debug_state)
        DEBUG_IDLE: begin
          if (dbg_req) begin
            debug_state <= DEBUG_PENDING;
          end
        end

        DEBUG_PENDING: begin
          if (run_state == RUN_IDLE && !start) begin
            dbg_valid   <= 1'b1;
            debug_state <= DEBUG_WAIT;
          end
        end

        DEBUG_WAIT: begin
          if (dbg_ret_valid) begin
            dbg_ack     <= 1'b1;
            debug_state <= DEBUG_IDLE;
          end
        end

        default: begin
          debug_state <= DEBUG_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (debug_state == DEBUG_IDLE && dbg_req) begin
      debug_pos  <= dbg_pos;
      debug_half <= dbg_half;
    end
    if (debug_state == DEBUG_PENDING) begin
      dbg_bank     <= bank_of(debug_pos, cfg_bank_k, cfg_bank_m);
      dbg_word     <= word_of(debug_pos);
      dbg_half_out <= debug_half;
    end
    if (debug_state == DEBUG_WAIT && dbg_ret_valid) begin
      dbg_data <= dbg_ret_value;
    end
  end

endmodule
