// ============================================================================
// axi_reader.sv : AXI4 read master for records and summaries
// ============================================================================

module axi_reader (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         fetch_valid,
  output logic         fetch_ready,
  input  logic         fetch_summary,
  input  logic [31:5]  fetch_addr,
  input  logic [9:0]   fetch_beats,

  output logic [3:0]   m_axi_arid,
  output logic [31:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic [3:0]   m_axi_arcache,
  output logic [2:0]   m_axi_arprot,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [3:0]   m_axi_rid,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  input  logic [1:0]   chunk_free_count,
  output logic         claim_valid,
  output logic [6:0]   claim_beats,
  output logic         claim_last,

  output logic         rb_wvalid,
  output logic [255:0] rb_wdata,
  output logic         sb_wvalid,
  output logic [5:0]   sb_waddr,
  output logic [255:0] sb_wdata,

  output logic         axi_error,
  output logic         busy
);

  // ==========================================================================
  // Command and address issue
  // ==========================================================================

  typedef enum logic [1:0] {
    ISSUE_IDLE,
    ISSUE_CLAIM,
    ISSUE_BURST
  } issue_state_t;

  localparam int BURST_SLOTS = 8;

  issue_state_t issue_state;
  logic         command_summary;
  logic [31:5]  command_addr;
  logic [9:0]   command_left;
  logic [6:0]   chunk_left;
  logic [1:0]   summary_burst;

  logic [31:5]  ar_addr;
  logic [3:0]   ar_len;

  logic [4:0]   burst_length;
  logic         claim_allowed;
  logic         ar_slot_free;
  logic         burst_load;
  logic         chunk_done;
  logic         command_done;

  logic [3:0]   burst_count;
  logic         burst_fifo_full;

  // Bursts of up to 16 beats within the current chunk
  assign burst_length = (chunk_left >= 7'd16) ? 5'd16 : chunk_left[4:0];

  // The claim of the previous cycle is not yet counted by the record buffer.
  assign claim_allowed = chunk_free_count > {1'b0, claim_valid};

  assign ar_slot_free = !m_axi_arvalid || m_axi_arready;
  assign burst_load   = (issue_state == ISSUE_BURST) && ar_slot_free && !burst_fifo_full;
  assign chunk_done   = chunk_left == 7'(burst_length);
  assign command_done = command_left == 10'(burst_length);

  assign fetch_ready = issue_state == ISSUE_IDLE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_state   <= ISSUE_IDLE;
      claim_valid   <= 1'b0;
      m_axi_arvalid <= 1'b0;
      summary_burst <= 2'd0;
    end else begin
      claim_valid <= 1'b0;

      if (burst_load) begin
        m_axi_arvalid <= 1'b1;
      end else if (m_axi_arready) begin
        m_axi_arvalid <= 1'b0;
      end

      case (issue_state)
        ISSUE_IDLE: begin
          if (fetch_valid) begin
            issue_state   <= ISSUE_CLAIM;
            summary_burst <= 2'd0;
          end
        end

        ISSUE_CLAIM: begin
          if (command_summary) begin
            issue_state <= ISSUE_BURST;
          end else if (claim_allowed) begin
            claim_valid <= 1'b1;
            issue_state <= ISSUE_BURST;
          end
        end

        ISSUE_BURST: begin
          if (burst_load) begin
            summary_burst <= summary_burst + 2'd1;
            if (command_done) begin
              issue_state <= ISSUE_IDLE;
            end else if (chunk_done) begin
              issue_state <= ISSUE_CLAIM;
            end
          end
        end

        default: begin
          issue_state <= ISSUE_IDLE;
        end
      endcase
    end
  end

  // Command, chunk and address registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_summary <= 1'b0;
      command_left    <= 10'd0;
      chunk_left      <= 7'd0;
    end else begin
      if (issue_state == ISSUE_IDLE && fetch_valid) begin
        command_summary <= fetch_summary;
        command_left    <= fetch_beats;
      end else if (burst_load) begin
        command_left <= command_left - 10'(burst_length);
      end

      if (issue_state == ISSUE_CLAIM) begin
        chunk_left <= (command_left >= 10'd64) ? 7'd64 : command_left[6:0];
      end else if (burst_load) begin
        chunk_left <= chunk_left - 7'(burst_length);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_state == ISSUE_IDLE && fetch_valid) begin
      command_addr <= fetch_addr;
    end else if (burst_load) begin
      command_addr <= command_addr + 27'(burst_length);
    end

    if (issue_state == ISSUE_CLAIM && !command_summary && claim_allowed) begin
      claim_beats <= (command_left >= 10'd64) ? 7'd64 : command_left[6:0];
      claim_last  <= command_left <= 10'd64;
    end

    if (burst_load) begin
      ar_addr <= command_addr;
      ar_len  <= 4'(burst_length - 5'd1);
    end
  end

  assign m_axi_arid    = 4'd0;
  assign m_axi_araddr  = {ar_addr, 5'd0};
  assign m_axi_arlen   = {4'd0, ar_len};
  assign m_axi_arsize  = 3'b101;
  assign m_axi_arburst = 2'b01;
  assign m_axi_arcache = 4'b0011;
  assign m_axi_arprot  = 3'b000;

  // ==========================================================================
  // Outstanding bursts
  // ==========================================================================

  // An entry is pushed when the address is loaded, before the handshake, so
  // the first beat of a burst always finds its entry.
  logic         burst_summary [BURST_SLOTS];
  logic [1:0]   burst_index   [BURST_SLOTS];
  logic [3:0]   burst_last    [BURST_SLOTS];
  logic [2:0]   burst_write_ptr;
  logic [2:0]   burst_read_ptr;

  logic         beat;
  logic         beat_known;
  logic         head_summary;
  logic [1:0]   head_index;
  logic [3:0]   head_last;
  logic [3:0]   beat_count;
  logic         last_expected;
  logic         burst_retire;

  assign burst_fifo_full = burst_count == 4'(BURST_SLOTS);

  assign beat          = m_axi_rvalid;
  assign beat_known    = burst_count != 4'd0;
  assign head_summary  = burst_summary[burst_read_ptr];
  assign head_index    = burst_index[burst_read_ptr];
  assign head_last     = burst_last[burst_read_ptr];
  assign last_expected = beat_count == head_last;
  assign burst_retire  = beat && beat_known && last_expected;

  always_ff @(posedge clk) begin
    if (burst_load) begin
      burst_summary[burst_write_ptr] <= command_summary;
      burst_index[burst_write_ptr]   <= summary_burst;
      burst_last[burst_write_ptr]    <= 4'(burst_length - 5'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_write_ptr <= 3'd0;
      burst_read_ptr  <= 3'd0;
      burst_count     <= 4'd0;
      beat_count      <= 4'd0;
    end else begin
      if (burst_load) begin
        burst_write_ptr <= burst_write_ptr + 3'd1;
      end
      if (burst_retire) begin
        burst_read_ptr <= burst_read_ptr + 3'd1;
      end
      burst_count <= burst_count + 4'(burst_load) - 4'(burst_retire);

      if (beat && beat_known) begin
        beat_count <= last_expected ? 4'd0 : beat_count + 4'd1;
      end
    end
  end

  // ==========================================================================
  // Read data and checks
  // ==========================================================================

  logic [255:0] beat_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rb_wvalid    <= 1'b0;
      sb_wvalid    <= 1'b0;
      axi_error    <= 1'b0;
    end else begin
      rb_wvalid    <= beat && beat_known && !head_summary;
      sb_wvalid    <= beat && beat_known && head_summary;
      axi_error    <= beat && (!beat_known || m_axi_rid != 4'd0 || m_axi_rresp != 2'b00 || m_axi_rlast != last_expected);
    end
  end

  always_ff @(posedge clk) begin
    if (beat) begin
      beat_data <= m_axi_rdata;
      sb_waddr  <= {head_index, beat_count};
    end
  end

  // Every beat has a claimed buffer word or a summary word waiting, so the
  // reader never refuses one. The top gates RREADY with the core reset.
  assign m_axi_rready = 1'b1;

  assign rb_wdata = beat_data;
  assign sb_wdata = beat_data;

  assign busy = issue_state != ISSUE_IDLE || m_axi_arvalid || beat_known || rb_wvalid || sb_wvalid;

endmodule
