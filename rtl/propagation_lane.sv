// ============================================================================
// propagation_lane.sv : record to update bundles, with takes and offsets
// ============================================================================

module propagation_lane
  import rc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  input  logic [1:0]       pass_type,
  input  logic             pass_prev_half,
  input  logic             pass_next_half,
  input  logic             pass_take,
  input  logic             pass_launch,
  input  logic [10:0]      cfg_width,
  input  logic [10:0]      cfg_height,
  input  logic [7:0]       cfg_factor_f,
  input  logic [3:0]       cfg_bank_k,
  input  logic [3:0]       cfg_bank_m,

  input  logic             rec_valid,
  input  logic [96:0]      rec_data,
  output logic             rec_afull,

  output logic             take_valid,
  output logic [3:0]       take_bank,
  output logic [6:0]       take_word,
  output logic             take_half,
  output logic [2:0]       take_slot,
  input  logic             take_grant,
  input  logic             ret_valid,
  input  logic [2:0]       ret_slot,
  input  logic [31:0]      ret_value,

  output logic [3:0]       upd_valid,
  output logic [3:0][3:0]  upd_bank,
  output logic [3:0][6:0]  upd_word,
  output logic             upd_half,
  output logic [3:0][31:0] upd_value,
  input  logic [3:0]       upd_grant,

  output logic             ofs_valid,
  output logic [10:0]      ofs_pos,
  output logic [15:0]      ofs_intra,
  output logic [31:0]      ofs_take,
  input  logic             ofs_afull,

  output logic             busy,

  // Scan chain segments, one for each of the lane's share of the chains.
  // Where the lane is hardened, its flops are swapped for scan flops and
  // stitched into these segments after placement; until then each output
  // is tied low.
  input  logic [LANE_SCAN_SEGMENTS-1:0] scan_in,
  output logic [LANE_SCAN_SEGMENTS-1:0] scan_out
);

  // ==========================================================================
  // Types and helpers
  // ==========================================================================

  localparam logic [1:0] SHARE_WHOLE = 2'd0;
  localparam logic [1:0] SHARE_LOWER = 2'd1;
  localparam logic [1:0] SHARE_UPPER = 2'd2;

  typedef struct packed {
    logic [15:0]       intra;
    logic [15:0]       difference;
    logic [14:0]       reciprocal;
    logic [10:0]       pos;
    logic [3:0]        corner;
    logic [3:0][10:0]  target;
    logic [5:0]        frac_x;
    logic [5:0]        frac_y;
    logic              half;
    logic [1:0]        share;
  } unpacked_t;

  typedef struct packed {
    logic [16:0]       quotient;
    logic [23:0]       intra_scaled;
    logic [15:0]       intra;
    logic [10:0]       pos;
    logic [3:0]        corner;
    logic [3:0][3:0]   bank;
    logic [3:0][6:0]   word;
    logic [5:0]        frac_x;
    logic [5:0]        frac_y;
  } job_t;

  typedef struct packed {
    logic [3:0]        corner;
    logic [3:0][3:0]   bank;
    logic [3:0][6:0]   word;
    logic              half;
    logic [3:0][31:0]  value;
  } bundle_t;

  function automatic logic [3:0] leading_zeros(input logic [15:0] value);
    leading_zeros = 4'd15;
    for (int i = 0; i < 16; i++) begin
      if (value[i]) begin
        leading_zeros = 4'(15 - i);
      end
    end
  endfunction

  // ==========================================================================
  // Run configuration
  // ==========================================================================

  // Each lane keeps a copy of the run configuration one cycle behind the
  // register block's, so that the long wires from it end at a flop. The
  // configuration changes only with a taken START, and the first record of
  // a run reaches the lane many cycles later, after its burst is read.
  logic [10:0] run_width;
  logic [10:0] run_height;
  logic [7:0]  run_factor_f;
  logic [3:0]  run_bank_k;
  logic [3:0]  run_bank_m;

  always_ff @(posedge clk) begin
    run_width    <= cfg_width;
    run_height   <= cfg_height;
    run_factor_f <= cfg_factor_f;
    run_bank_k   <= cfg_bank_k;
    run_bank_m   <= cfg_bank_m;
  end

  // ==========================================================================
  // Stall
  // ==========================================================================

  // Registered once from the output queue and the offset queue, so every
  // stage enable and clock gate sees a flop.
  logic       stall;
  logic       advance;
  logic [1:0] queue_count_next;

  assign advance = !stall;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall <= 1'b0;
    end else begin
      stall <= (queue_count_next == 2'd3) || ofs_afull;
    end
  end

  // ==========================================================================
  // Record FIFO
  // ==========================================================================

  logic [96:0] record_mem [8];
  logic [2:0]  record_wr_ptr;
  logic [2:0]  record_rd_ptr;
  logic [3:0]  record_count;
  logic [3:0]  record_count_next;
  logic        record_pop;
  logic        record_gclk;

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (rec_valid),
    .test_enable (test_enable),
    .gclk        (record_gclk)
  );

  always_ff @(posedge record_gclk) begin
    record_mem[record_wr_ptr] <= rec_data;
  end

  assign record_count_next = record_count + 4'(rec_valid) - 4'(record_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_wr_ptr <= '0;
      record_rd_ptr <= '0;
      record_count  <= '0;
      rec_afull     <= 1'b0;
    end else begin
      if (rec_valid) begin
        record_wr_ptr <= record_wr_ptr + 3'd1;
      end
      if (record_pop) begin
        record_rd_ptr <= record_rd_ptr + 3'd1;
      end
      record_count <= record_count_next;
      rec_afull    <= record_count_next >= 4'd5;
    end
  end

  // ==========================================================================
  // Head record and job selection
  // ==========================================================================

  logic [96:0] head;
  logic [15:0] head_intra;
  logic [15:0] head_inter;
  logic [1:0]  head_list;
  logic [14:0] head_vector0;
  logic [14:0] head_vector1;
  logic [10:0] head_x;
  logic [10:0] head_y;
  logic [10:0] head_pos;

  assign head         = record_mem[record_rd_ptr];
  assign head_intra   = head[15:0];
  assign head_inter   = head[31:16];
  assign head_list    = head[33:32];
  assign head_vector0 = head[48:34];
  assign head_vector1 = head[63:49];
  assign head_x       = head[74:64];
  assign head_y       = head[85:75];
  assign head_pos     = head[96:86];

  // A bi-predicted B record holds the head for two loads, list 0 first.
  logic       second_job;
  logic       head_split;
  logic       slot_full;
  logic       unpack_load;
  logic       job_updates;
  logic       job_use_list1;
  logic       job_half;
  logic [1:0] job_share;

  assign head_split  = (pass_type == TYPE_B) && (head_list == 2'd2);
  assign unpack_load = advance && (record_count != 4'd0) && !(pass_take && slot_full);
  assign record_pop  = unpack_load && !(head_split && !second_job);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_job <= 1'b0;
    end else if (unpack_load) begin
      second_job <= head_split && !second_job;
    end
  end

  always_comb begin
    job_updates   = 1'b0;
    job_use_list1 = 1'b0;
    job_half      = pass_prev_half;
    job_share     = SHARE_WHOLE;
    if (pass_type == TYPE_B) begin
      job_updates = head_list != 2'd3;
      case (head_list)
        2'd1: begin
          job_use_list1 = 1'b1;
          job_half      = pass_next_half;
        end
        2'd2: begin
          job_use_list1 = second_job;
          job_half      = second_job ? pass_next_half : pass_prev_half;
          job_share     = second_job ? SHARE_UPPER : SHARE_LOWER;
        end
        default: begin
        end
      endcase
    end else if (pass_type == TYPE_P) begin
      job_updates = head_list != 2'd3;
    end
  end

  // ==========================================================================
  // Targets and weights
  // ==========================================================================

  logic [14:0]      job_vector;
  logic [7:0]       vector_x;
  logic [6:0]       vector_y;
  logic [1:0][2:0]  offset_x;
  logic [1:0][1:0]  offset_y;
  logic [1:0]       inside_x;
  logic [1:0]       inside_y;
  logic [1:0][10:0] row_offset;
  logic [3:0]       job_corner;
  logic [3:0][10:0] job_target;

  assign job_vector = job_use_list1 ? head_vector1 : head_vector0;
  assign vector_x   = job_vector[7:0];
  assign vector_y   = job_vector[14:8];

  // Offsets in blocks: -2..2 across, -1..1 down
  assign offset_x[0] = {vector_x[7], vector_x[7:6]};
  assign offset_x[1] = {vector_x[7], vector_x[7:6]} + 3'd1;
  assign offset_y[0] = {vector_y[6], vector_y[6]};
  assign offset_y[1] = {vector_y[6], vector_y[6]} + 2'd1;

  always_comb begin
    for (int d = 0; d < 2; d++) begin
      logic [11:0] column;
      logic [11:0] row;
      column        = {1'b0, head_x} + {{9{offset_x[d][2]}}, offset_x[d]};
      row           = {1'b0, head_y} + {{10{offset_y[d][1]}}, offset_y[d]};
      inside_x[d]   = column < {1'b0, run_width};
      inside_y[d]   = row < {1'b0, run_height};
      case (offset_y[d])
        2'b11:   row_offset[d] = -run_width;
        2'b01:   row_offset[d] = run_width;
        default: row_offset[d] = '0;
      endcase
    end
  end

  // A zero weight (fraction 0 on the far side) drops the corner.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic nonzero_x;
      logic nonzero_y;
      nonzero_x     = (c % 2 == 0) || (vector_x[5:0] != 6'd0);
      nonzero_y     = (c / 2 == 0) || (vector_y[5:0] != 6'd0);
      job_corner[c] = job_updates && inside_x[c % 2] && inside_y[c / 2] && nonzero_x && nonzero_y;
      job_target[c] = head_pos + row_offset[c / 2] + {{8{offset_x[c % 2][2]}}, offset_x[c % 2]};
    end
  end

  // ==========================================================================
  // Unpack stage: difference, normalization, reciprocal
  // ==========================================================================

  logic [3:0]  head_shift;
  logic [15:0] head_difference;
  logic [15:0] head_normal;
  logic [6:0]  head_index;
  logic [15:0] head_reciprocal;

  assign head_shift      = leading_zeros(head_intra);
  assign head_difference = (head_inter < head_intra) ? head_intra - head_inter : 16'd0;
  assign head_normal     = head_intra << head_shift;
  assign head_index      = head_normal[14:8];
  assign head_reciprocal = rc_tables_pkg::recip(head_index);

  unpacked_t  unpack;
  logic       unpack_valid;
  logic [2:0] unpack_slot;
  logic       unpack_gclk;
  logic [3:0] alloc_ptr;

  clock_gate u_unpack_gate (
    .clk         (clk),
    .enable      (unpack_load),
    .test_enable (test_enable),
    .gclk        (unpack_gclk)
  );

  // Normalizing the difference by the same shift keeps (D * r) >> (15 - lz)
  // exact as a fixed shift of 15 in the next stage.
  always_ff @(posedge unpack_gclk) begin
    unpack.intra      <= head_intra;
    unpack.difference <= head_difference << head_shift;
    unpack.reciprocal <= head_reciprocal[14:0];
    unpack.pos        <= head_pos;
    unpack.corner     <= job_corner;
    unpack.target     <= job_target;
    unpack.frac_x     <= vector_x[5:0];
    unpack.frac_y     <= vector_y[5:0];
    unpack.half       <= job_half;
    unpack.share      <= job_share;
    unpack_slot       <= alloc_ptr[2:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unpack_valid <= 1'b0;
    end else if (advance) begin
      unpack_valid <= unpack_load;
    end
  end

  // ==========================================================================
  // Ratio stage: D * r, intra * F, bank mapping
  // ==========================================================================

  job_t        ratio;
  logic        ratio_half;
  logic [1:0]  ratio_share;
  logic        ratio_valid;
  logic [2:0]  ratio_slot;
  logic        ratio_gclk;
  logic [31:0] ratio_product;

  // Every RECIP entry lies in [2^15, 2^16), so its top bit is not stored.
  assign ratio_product = unpack.difference * {1'b1, unpack.reciprocal};

  clock_gate u_ratio_gate (
    .clk         (clk),
    .enable      (advance && unpack_valid),
    .test_enable (test_enable),
    .gclk        (ratio_gclk)
  );

  always_ff @(posedge ratio_gclk) begin
    ratio.quotient     <= ratio_product[31:15];
    ratio.intra_scaled <= unpack.intra * run_factor_f;
    ratio.intra        <= unpack.intra;
    ratio.pos          <= unpack.pos;
    ratio.corner       <= unpack.corner;
    for (int c = 0; c < 4; c++) begin
      ratio.bank[c] <= bank_of(unpack.target[c], run_bank_k, run_bank_m);
      ratio.word[c] <= word_of(unpack.target[c]);
    end
    ratio.frac_x       <= unpack.frac_x;
    ratio.frac_y       <= unpack.frac_y;
    ratio_half         <= unpack.half;
    ratio_share        <= unpack.share;
    ratio_slot         <= unpack_slot;
  end

  // A B job without corners ends here. Every record of a take pass goes on
  // to its slot, with or without updates.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ratio_valid <= 1'b0;
    end else if (advance) begin
      ratio_valid <= unpack_valid && (pass_take || (|unpack.corner));
    end
  end

  // ==========================================================================
  // Take slots
  // ==========================================================================

  // Slots are allocated in order at unpack, issued in order through the
  // one-entry take register and released when the record leaves for the base
  // stage. Returns land whatever the stall, so this block is never gated.
  logic [3:0]  issue_ptr;
  logic [3:0]  release_ptr;
  logic [2:0]  head_slot;
  logic [7:0]  slot_filled;
  logic [7:0]  slot_present;
  logic [31:0] slot_value [8];
  logic [3:0]  slot_bank [8];
  logic [6:0]  slot_word [8];
  logic        slot_alloc;
  logic        slot_release;
  logic        slot_ready;
  logic        slot_returning;
  logic [31:0] slot_take;
  logic        take_free;
  logic        take_pending;
  logic [3:0]  head_bank;

  assign head_slot      = release_ptr[2:0];
  assign slot_full      = (alloc_ptr[2:0] == release_ptr[2:0]) && (alloc_ptr[3] != release_ptr[3]);
  assign slot_alloc     = unpack_load && pass_take;
  assign slot_returning = ret_valid && (ret_slot == head_slot);
  assign slot_ready     = slot_present[head_slot] && (slot_filled[head_slot] || slot_returning);
  assign slot_take      = slot_filled[head_slot] ? slot_value[head_slot] : ret_value;
  assign slot_release   = advance && pass_take && slot_ready;
  assign take_free      = !take_valid || take_grant;
  assign take_pending   = issue_ptr != alloc_ptr;
  assign head_bank      = bank_of(head_pos, run_bank_k, run_bank_m);
  assign take_half      = pass_next_half;

  always_ff @(posedge clk) begin
    if (slot_alloc) begin
      slot_bank[alloc_ptr[2:0]] <= head_bank;
      slot_word[alloc_ptr[2:0]] <= word_of(head_pos);
    end
    if (ret_valid) begin
      slot_value[ret_slot] <= ret_value;
    end
  end

  always_ff @(posedge clk) begin
    if (take_free && (take_pending || slot_alloc)) begin
      if (take_pending) begin
        take_bank <= slot_bank[issue_ptr[2:0]];
        take_word <= slot_word[issue_ptr[2:0]];
        take_slot <= issue_ptr[2:0];
      end else begin
        take_bank <= head_bank;
        take_word <= word_of(head_pos);
        take_slot <= alloc_ptr[2:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_ptr    <= '0;
      issue_ptr    <= '0;
      release_ptr  <= '0;
      take_valid   <= 1'b0;
      slot_filled  <= '0;
      slot_present <= '0;
    end else begin
      if (slot_alloc) begin
        alloc_ptr <= alloc_ptr + 4'd1;
      end
      if (take_free) begin
        take_valid <= take_pending || slot_alloc;
        if (take_pending || slot_alloc) begin
          issue_ptr <= issue_ptr + 4'd1;
        end
      end
      if (ret_valid) begin
        slot_filled[ret_slot] <= 1'b1;
      end
      if (advance && ratio_valid && pass_take) begin
        slot_present[ratio_slot] <= 1'b1;
      end
      if (slot_release) begin
        release_ptr             <= release_ptr + 4'd1;
        slot_filled[head_slot]  <= 1'b0;
        slot_present[head_slot] <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Wait table: records parked until their take returns
  // ==========================================================================

  // Take passes update only the previous half with the whole amount, so the
  // half and share are not parked.

  job_t wait_mem [8];
  logic wait_gclk;

  clock_gate u_wait_gate (
    .clk         (clk),
    .enable      (advance && ratio_valid && pass_take),
    .test_enable (test_enable),
    .gclk        (wait_gclk)
  );

  always_ff @(posedge wait_gclk) begin
    wait_mem[ratio_slot] <= ratio;
  end

  // ==========================================================================
  // Base stage: propagate-in added, offsets sent
  // ==========================================================================

  job_t        base_source;
  logic [31:0] base_take;
  logic        base_load;
  logic [32:0] base_sum;

  assign base_source = pass_take ? wait_mem[head_slot] : ratio;
  assign base_take   = pass_take ? slot_take : 32'd0;
  assign base_load   = advance && (pass_take ? slot_ready : ratio_valid);
  assign base_sum    = {5'd0, base_source.intra_scaled, 4'd0} + {1'b0, base_take};

  logic [31:0]      base_value;
  logic [16:0]      base_quotient;
  logic [3:0]       base_corner;
  logic [3:0][3:0]  base_bank;
  logic [3:0][6:0]  base_word;
  logic [5:0]       base_frac_x;
  logic [5:0]       base_frac_y;
  logic             base_half;
  logic [1:0]       base_share;
  logic             base_valid;
  logic             base_gclk;

  clock_gate u_base_gate (
    .clk         (clk),
    .enable      (base_load),
    .test_enable (test_enable),
    .gclk        (base_gclk)
  );

  always_ff @(posedge base_gclk) begin
    base_value    <= base_sum[32] ? 32'hFFFF_FFFF : base_sum[31:0];
    base_quotient <= base_source.quotient;
    base_corner   <= base_source.corner;
    base_bank     <= base_source.bank;
    base_word     <= base_source.word;
    base_frac_x   <= base_source.frac_x;
    base_frac_y   <= base_source.frac_y;
    base_half     <= pass_take ? pass_prev_half : ratio_half;
    base_share    <= pass_take ? SHARE_WHOLE : ratio_share;
    ofs_pos       <= base_source.pos;
    ofs_intra     <= base_source.intra;
    ofs_take      <= base_take;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_valid <= 1'b0;
      ofs_valid  <= 1'b0;
    end else begin
      if (advance) begin
        base_valid <= base_load && (|base_source.corner);
      end
      ofs_valid <= base_load && pass_take && pass_launch;
    end
  end

  // ==========================================================================
  // Product stage: base * q as two partial products
  // ==========================================================================

  logic [40:0]      product_low;
  logic [39:0]      product_high;
  logic [3:0]       product_corner;
  logic [3:0][3:0]  product_bank;
  logic [3:0][6:0]  product_word;
  logic [5:0]       product_frac_x;
  logic [5:0]       product_frac_y;
  logic             product_half;
  logic [1:0]       product_share;
  logic             product_valid;
  logic             product_gclk;

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (advance && base_valid),
    .test_enable (test_enable),
    .gclk        (product_gclk)
  );

  always_ff @(posedge product_gclk) begin
    product_low    <= base_value * base_quotient[8:0];
    product_high   <= base_value * base_quotient[16:9];
    product_corner <= base_corner;
    product_bank   <= base_bank;
    product_word   <= base_word;
    product_frac_x <= base_frac_x;
    product_frac_y <= base_frac_y;
    product_half   <= base_half;
    product_share  <= base_share;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else if (advance) begin
      product_valid <= base_valid;
    end
  end

  // ==========================================================================
  // Amount stage: sum, saturation, bi-prediction share
  // ==========================================================================

  // The upper share ceil(amount / 2) is (prod + 2^16) >> 17, so its rounding
  // rides in the sum as a third row instead of an increment after it.
  logic [48:0] amount_sum;
  logic [31:0] amount_share;

  assign amount_sum = {8'd0, product_low} + {product_high, 9'd0} +
                      ((product_share == SHARE_UPPER) ? 49'h1_0000 : 49'd0);

  always_comb begin
    case (product_share)
      SHARE_LOWER: amount_share = amount_sum[48] ? 32'h7FFF_FFFF : {1'b0, amount_sum[47:17]};
      SHARE_UPPER: amount_share = amount_sum[48] ? 32'h8000_0000 : {1'b0, amount_sum[47:17]};
      default:     amount_share = amount_sum[48] ? 32'hFFFF_FFFF : amount_sum[47:16];
    endcase
  end

  logic [31:0]      amount_value;
  logic [1:0][6:0]  amount_weight_x;
  logic [3:0]       amount_corner;
  logic [3:0][3:0]  amount_bank;
  logic [3:0][6:0]  amount_word;
  logic [5:0]       amount_frac_y;
  logic             amount_half;
  logic             amount_valid;
  logic             amount_gclk;

  clock_gate u_amount_gate (
    .clk         (clk),
    .enable      (advance && product_valid),
    .test_enable (test_enable),
    .gclk        (amount_gclk)
  );

  always_ff @(posedge amount_gclk) begin
    amount_value       <= amount_share;
    amount_weight_x[0] <= 7'd64 - {1'b0, product_frac_x};
    amount_weight_x[1] <= {1'b0, product_frac_x};
    amount_corner      <= product_corner;
    amount_bank        <= product_bank;
    amount_word        <= product_word;
    amount_frac_y      <= product_frac_y;
    amount_half        <= product_half;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      amount_valid <= 1'b0;
    end else if (advance) begin
      amount_valid <= product_valid;
    end
  end

  // ==========================================================================
  // Weight stage: amount * wx
  // ==========================================================================

  logic [1:0][37:0] weight_scaled;
  logic [1:0][6:0]  weight_y;
  logic [3:0]       weight_corner;
  logic [3:0][3:0]  weight_bank;
  logic [3:0][6:0]  weight_word;
  logic             weight_half;
  logic             weight_valid;
  logic             weight_gclk;

  clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (advance && amount_valid),
    .test_enable (test_enable),
    .gclk        (weight_gclk)
  );

  always_ff @(posedge weight_gclk) begin
    for (int d = 0; d < 2; d++) begin
      weight_scaled[d] <= amount_value * amount_weight_x[d];
    end
    weight_y[0]   <= 7'd64 - {1'b0, amount_frac_y};
    weight_y[1]   <= {1'b0, amount_frac_y};
    weight_corner <= amount_corner;
    weight_bank   <= amount_bank;
    weight_word   <= amount_word;
    weight_half   <= amount_half;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_valid <= 1'b0;
    end else if (advance) begin
      weight_valid <= amount_valid;
    end
  end

  // ==========================================================================
  // Bundle: * wy, >> 12
  // ==========================================================================

  bundle_t push_bundle;
  logic    push;

  assign push = advance && weight_valid;

  always_comb begin
    push_bundle.corner = weight_corner;
    push_bundle.bank   = weight_bank;
    push_bundle.word   = weight_word;
    push_bundle.half   = weight_half;
    for (int c = 0; c < 4; c++) begin
      logic [44:0] part;
      part                 = weight_scaled[c % 2] * weight_y[c / 2];
      push_bundle.value[c] = part[43:12];
    end
  end

  // ==========================================================================
  // Output queue: head register and three entries behind it
  // ==========================================================================

  bundle_t    queue_mem [3];
  bundle_t    queue_head;
  logic [1:0] queue_wr_ptr;
  logic [1:0] queue_rd_ptr;
  logic [1:0] queue_count;
  logic       queue_gclk;
  logic [3:0] head_pending;
  logic       head_free;
  logic       queue_enqueue;
  logic       queue_dequeue;

  assign head_free     = (head_pending & ~upd_grant) == 4'd0;
  assign queue_dequeue = head_free && (queue_count != 2'd0);
  assign queue_enqueue = push && !(head_free && (queue_count == 2'd0));

  always_comb begin
    queue_count_next = queue_count;
    if (queue_enqueue && !queue_dequeue) begin
      queue_count_next = queue_count + 2'd1;
    end else if (queue_dequeue && !queue_enqueue) begin
      queue_count_next = queue_count - 2'd1;
    end
  end

  // The entry at the write pointer takes every push, also one that goes
  // straight to the head, so the gate enable stays clear of the grants.
  clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (test_enable),
    .gclk        (queue_gclk)
  );

  always_ff @(posedge queue_gclk) begin
    queue_mem[queue_wr_ptr] <= push_bundle;
  end

  always_comb begin
    case (queue_rd_ptr)
      2'd0:    queue_head = queue_mem[0];
      2'd1:    queue_head = queue_mem[1];
      default: queue_head = queue_mem[2];
    endcase
  end

  // The head is held in the port flops, so the crossbar sees no mux.
  always_ff @(posedge clk) begin
    if (head_free) begin
      if (queue_count != 2'd0) begin
        upd_bank  <= queue_head.bank;
        upd_word  <= queue_head.word;
        upd_half  <= queue_head.half;
        upd_value <= queue_head.value;
      end else if (push) begin
        upd_bank  <= push_bundle.bank;
        upd_word  <= push_bundle.word;
        upd_half  <= push_bundle.half;
        upd_value <= push_bundle.value;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_wr_ptr <= '0;
      queue_rd_ptr <= '0;
      queue_count  <= '0;
      head_pending <= '0;
    end else begin
      if (queue_enqueue) begin
        queue_wr_ptr <= (queue_wr_ptr == 2'd2) ? 2'd0 : queue_wr_ptr + 2'd1;
      end
      if (queue_dequeue) begin
        queue_rd_ptr <= (queue_rd_ptr == 2'd2) ? 2'd0 : queue_rd_ptr + 2'd1;
      end
      queue_count <= queue_count_next;
      if (!head_free) begin
        head_pending <= head_pending & ~upd_grant;
      end else if (queue_count != 2'd0) begin
        head_pending <= queue_head.corner;
      end else if (push) begin
        head_pending <= push_bundle.corner;
      end else begin
        head_pending <= '0;
      end
    end
  end

  assign upd_valid = head_pending;

  // ==========================================================================
  // Busy
  // ==========================================================================

  assign busy = rec_valid || (record_count != 4'd0) || unpack_valid || ratio_valid ||
                (alloc_ptr != release_ptr) || take_valid || base_valid || product_valid ||
                amount_valid || weight_valid || (head_pending != 4'd0) || ofs_valid;

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Segments are stitched after placement, which rewires scan_in and
  // scan_out.
  assign scan_out = '0;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  record_fifo_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    !(rec_valid && (record_count == 4'd8) && !record_pop));

  queue_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    !(queue_enqueue && (queue_count == 2'd3) && !queue_dequeue));

  return_to_open_slot : assert property (@(posedge clk) disable iff (!rst_n)
    ret_valid |-> !slot_filled[ret_slot] && ({1'b0, 3'(ret_slot - head_slot)} < 4'(issue_ptr - release_ptr)));

endmodule
