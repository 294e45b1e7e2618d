// ============================================================================
// malaita_rc.sv : rate-control and GOP sequencing engine, top level
// ============================================================================

module malaita_rc #(
  parameter int LANES = rc_config::LANES
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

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

  output logic [63:0]  fp_ofs_data,
  output logic         fp_ofs_valid,
  input  logic         fp_ofs_ready,
  output logic [63:0]  fp_lch_data,
  output logic         fp_lch_valid,
  input  logic         fp_lch_ready,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic         irq,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int BANKS = rc_pkg::BANKS;

  // ==========================================================================
  // Core reset
  // ==========================================================================

  logic rst_sync_n;

  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  // ==========================================================================
  // Register port and crossings
  // ==========================================================================

  logic         core_start;
  logic         core_running;
  logic         core_run_done;
  logic [31:0]  core_run_cycles;
  logic [31:0]  core_stall_cycles;
  logic         core_run_error;

  logic [10:0]  cfg_width;
  logic [10:0]  cfg_height;
  logic [6:0]   cfg_frames;
  logic [7:0]   cfg_factor_f;
  logic [7:0]   cfg_factor_s;
  logic [7:0]   cfg_cut_thr;
  logic [7:0]   cfg_b_thr;
  logic [3:0]   cfg_bank_k;
  logic [3:0]   cfg_bank_m;
  logic         cfg_uncoded_anchor;
  logic [1:0]   cfg_gop_max;
  logic [31:9]  cfg_summary_base;
  logic [31:9]  cfg_record_base;
  logic [31:9]  cfg_frame_stride;
  logic [11:0]  cfg_blocks;

  logic         regs_dbg_req;
  logic [10:0]  regs_dbg_pos;
  logic         regs_dbg_half;
  logic         regs_dbg_ack;
  logic [31:0]  regs_dbg_data;

  ahb_regs #(.LANES(LANES)) u_regs (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .irq                (irq),
    .clk                (clk),
    .rst_n              (rst_sync_n),
    .core_start         (core_start),
    .core_running       (core_running),
    .core_run_done      (core_run_done),
    .core_run_cycles    (core_run_cycles),
    .core_stall_cycles  (core_stall_cycles),
    .core_run_error     (core_run_error),
    .cfg_width          (cfg_width),
    .cfg_height         (cfg_height),
    .cfg_frames         (cfg_frames),
    .cfg_factor_f       (cfg_factor_f),
    .cfg_factor_s       (cfg_factor_s),
    .cfg_cut_thr        (cfg_cut_thr),
    .cfg_b_thr          (cfg_b_thr),
    .cfg_bank_k         (cfg_bank_k),
    .cfg_bank_m         (cfg_bank_m),
    .cfg_uncoded_anchor (cfg_uncoded_anchor),
    .cfg_gop_max        (cfg_gop_max),
    .cfg_summary_base   (cfg_summary_base),
    .cfg_record_base    (cfg_record_base),
    .cfg_frame_stride   (cfg_frame_stride),
    .dbg_req            (regs_dbg_req),
    .dbg_pos            (regs_dbg_pos),
    .dbg_half           (regs_dbg_half),
    .dbg_ack            (regs_dbg_ack),
    .dbg_data           (regs_dbg_data)
  );

  // ==========================================================================
  // AXI port registers
  // ==========================================================================

  // Only accepted beats are captured, so nothing offered in the first cycle
  // after reset counts twice. ARREADY is not registered here: the reader's
  // ARVALID must fall in the cycle after the handshake, as AXI requires.
  logic [3:0]   axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_rvalid;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      axi_rvalid <= 1'b0;
    end else begin
      axi_rvalid <= m_axi_rvalid & reader_rready;
    end
  end

  always_ff @(posedge clk) begin
    axi_rid   <= m_axi_rid;
    axi_rdata <= m_axi_rdata;
    axi_rresp <= m_axi_rresp;
    axi_rlast <= m_axi_rlast;
  end

  // ==========================================================================
  // Reader, record buffer and summary store
  // ==========================================================================

  logic         fetch_valid;
  logic         fetch_ready;
  logic         fetch_summary;
  logic [31:5]  fetch_addr;
  logic [9:0]   fetch_beats;

  logic         reader_arvalid;
  logic         reader_rready;
  logic [1:0]   chunk_free_count;
  logic         claim_valid;
  logic [6:0]   claim_beats;
  logic         claim_last;
  logic         rb_wvalid;
  logic [255:0] rb_wdata;
  logic         sb_wvalid;
  logic [5:0]   sb_waddr;
  logic [255:0] sb_wdata;
  logic         axi_error;
  logic         reader_busy;

  axi_reader u_reader (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .fetch_valid      (fetch_valid),
    .fetch_ready      (fetch_ready),
    .fetch_summary    (fetch_summary),
    .fetch_addr       (fetch_addr),
    .fetch_beats      (fetch_beats),
    .m_axi_arid       (m_axi_arid),
    .m_axi_araddr     (m_axi_araddr),
    .m_axi_arlen      (m_axi_arlen),
    .m_axi_arsize     (m_axi_arsize),
    .m_axi_arburst    (m_axi_arburst),
    .m_axi_arcache    (m_axi_arcache),
    .m_axi_arprot     (m_axi_arprot),
    .m_axi_arvalid    (reader_arvalid),
    .m_axi_arready    (m_axi_arready),
    .m_axi_rid        (axi_rid),
    .m_axi_rdata      (axi_rdata),
    .m_axi_rresp      (axi_rresp),
    .m_axi_rlast      (axi_rlast),
    .m_axi_rvalid     (axi_rvalid),
    .m_axi_rready     (reader_rready),
    .chunk_free_count (chunk_free_count),
    .claim_valid      (claim_valid),
    .claim_beats      (claim_beats),
    .claim_last       (claim_last),
    .rb_wvalid        (rb_wvalid),
    .rb_wdata         (rb_wdata),
    .sb_wvalid        (sb_wvalid),
    .sb_waddr         (sb_waddr),
    .sb_wdata         (sb_wdata),
    .axi_error        (axi_error),
    .busy             (reader_busy)
  );

  // Valids fall with the core reset, not one clk edge after it. rst_n gates
  // them as well as the synchronizer's output, so that they are low already
  // at a clk edge that meets the reset's assertion, before the synchronizer
  // has cleared.
  assign m_axi_arvalid = reader_arvalid & rst_sync_n & rst_n;
  assign m_axi_rready  = reader_rready & rst_sync_n & rst_n;

  logic                     pass_go;
  logic                     pass_dispatched;
  logic                     dispatch_stall;
  logic                     records_busy;
  logic [LANES-1:0]         rec_valid;
  logic [LANES-1:0][96:0]   rec_data;
  logic [LANES-1:0]         rec_afull;

  record_buffer #(.LANES(LANES)) u_records (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .test_mode        (test_mode),
    .cfg_width        (cfg_width),
    .cfg_height       (cfg_height),
    .cfg_blocks       (cfg_blocks),
    .chunk_free_count (chunk_free_count),
    .claim_valid      (claim_valid),
    .claim_beats      (claim_beats),
    .claim_last       (claim_last),
    .rb_wvalid        (rb_wvalid),
    .rb_wdata         (rb_wdata),
    .pass_go          (pass_go),
    .pass_dispatched  (pass_dispatched),
    .rec_valid        (rec_valid),
    .rec_data         (rec_data),
    .rec_afull        (rec_afull),
    .dispatch_stall   (dispatch_stall),
    .busy             (records_busy)
  );

  logic         sb_rd_en;
  logic [5:0]   sb_rd_addr;
  logic [255:0] sb_rd_data;

  summary_store u_summaries (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .test_mode  (test_mode),
    .sb_wvalid  (sb_wvalid),
    .sb_waddr   (sb_waddr),
    .sb_wdata   (sb_wdata),
    .sb_rd_en   (sb_rd_en),
    .sb_rd_addr (sb_rd_addr),
    .sb_rd_data (sb_rd_data)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic              clear_start;
  logic [1:0]        pass_type;
  logic              pass_prev_half;
  logic              pass_next_half;
  logic              pass_take;
  logic              pass_launch;
  logic [5:0]        pass_frame;

  logic              desc_valid;
  logic [63:0]       desc_data;
  logic              desc_ready;

  logic [LANES-1:0]  lane_busy;
  logic              xbar_busy;
  logic [BANKS-1:0]  bank_busy;
  logic              ofs_busy;

  logic              xbar_dbg_valid;
  logic [3:0]        xbar_dbg_bank;
  logic [6:0]        xbar_dbg_word;
  logic              xbar_dbg_half;
  logic              xbar_dbg_ret_valid;
  logic [31:0]       xbar_dbg_ret_value;

  sequencer #(.LANES(LANES)) u_sequencer (
    .clk                (clk),
    .rst_n              (rst_sync_n),
    .start              (core_start),
    .running            (core_running),
    .run_done           (core_run_done),
    .cfg_width          (cfg_width),
    .cfg_height         (cfg_height),
    .cfg_frames         (cfg_frames),
    .cfg_cut_thr        (cfg_cut_thr),
    .cfg_b_thr          (cfg_b_thr),
    .cfg_uncoded_anchor (cfg_uncoded_anchor),
    .cfg_gop_max        (cfg_gop_max),
    .cfg_summary_base   (cfg_summary_base),
    .cfg_record_base    (cfg_record_base),
    .cfg_frame_stride   (cfg_frame_stride),
    .cfg_bank_k         (cfg_bank_k),
    .cfg_bank_m         (cfg_bank_m),
    .cfg_blocks         (cfg_blocks),
    .fetch_valid        (fetch_valid),
    .fetch_ready        (fetch_ready),
    .fetch_summary      (fetch_summary),
    .fetch_addr         (fetch_addr),
    .fetch_beats        (fetch_beats),
    .sb_rd_en           (sb_rd_en),
    .sb_rd_addr         (sb_rd_addr),
    .sb_rd_data         (sb_rd_data),
    .clear_start        (clear_start),
    .pass_go            (pass_go),
    .pass_dispatched    (pass_dispatched),
    .pass_type          (pass_type),
    .pass_prev_half     (pass_prev_half),
    .pass_next_half     (pass_next_half),
    .pass_take          (pass_take),
    .pass_launch        (pass_launch),
    .pass_frame         (pass_frame),
    .desc_valid         (desc_valid),
    .desc_data          (desc_data),
    .desc_ready         (desc_ready),
    .lane_busy          (lane_busy),
    .xbar_busy          (xbar_busy),
    .bank_busy          (bank_busy),
    .ofs_busy           (ofs_busy),
    .reader_busy        (reader_busy),
    .dispatch_stall     (dispatch_stall),
    .axi_error          (axi_error),
    .run_cycles         (core_run_cycles),
    .stall_cycles       (core_stall_cycles),
    .run_error          (core_run_error),
    .dbg_req            (regs_dbg_req),
    .dbg_pos            (regs_dbg_pos),
    .dbg_half           (regs_dbg_half),
    .dbg_valid          (xbar_dbg_valid),
    .dbg_bank           (xbar_dbg_bank),
    .dbg_word           (xbar_dbg_word),
    .dbg_half_out       (xbar_dbg_half),
    .dbg_ret_valid      (xbar_dbg_ret_valid),
    .dbg_ret_value      (xbar_dbg_ret_value),
    .dbg_ack            (regs_dbg_ack),
    .dbg_data           (regs_dbg_data)
  );

  // ==========================================================================
  // Propagation lanes
  // ==========================================================================

  logic [LANES-1:0]              take_valid;
  logic [LANES-1:0][3:0]         take_bank;
  logic [LANES-1:0][6:0]         take_word;
  logic [LANES-1:0]              take_half;
  logic [LANES-1:0][2:0]         take_slot;
  logic [LANES-1:0]              take_grant;
  logic [LANES-1:0]              ret_valid;
  logic [LANES-1:0][2:0]         ret_slot;
  logic [LANES-1:0][31:0]        ret_value;

  logic [LANES-1:0][3:0]         upd_valid;
  logic [LANES-1:0][3:0][3:0]    upd_bank;
  logic [LANES-1:0][3:0][6:0]    upd_word;
  logic [LANES-1:0]              upd_half;
  logic [LANES-1:0][3:0][31:0]   upd_value;
  logic [LANES-1:0][3:0]         upd_grant;

  logic [LANES-1:0]              ofs_valid;
  logic [LANES-1:0][10:0]        ofs_pos;
  logic [LANES-1:0][15:0]        ofs_intra;
  logic [LANES-1:0][31:0]        ofs_take;
  logic [LANES-1:0]              ofs_afull;

  // Each lane's chain segments; the top's stitching after placement joins
  // them into the 16 chains, and until then they are tied low and unread.
  localparam int SEGMENTS = rc_pkg::LANE_SCAN_SEGMENTS;

  logic [LANES-1:0][SEGMENTS-1:0] lane_scan_in;
  logic [LANES-1:0][SEGMENTS-1:0] lane_scan_out;

  assign lane_scan_in = '0;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    propagation_lane u_lane (
      .clk            (clk),
      .rst_n          (rst_sync_n),
      .test_enable    (scan_en),
      .pass_type      (pass_type),
      .pass_prev_half (pass_prev_half),
      .pass_next_half (pass_next_half),
      .pass_take      (pass_take),
      .pass_launch    (pass_launch),
      .cfg_width      (cfg_width),
      .cfg_height     (cfg_height),
      .cfg_factor_f   (cfg_factor_f),
      .cfg_bank_k     (cfg_bank_k),
      .cfg_bank_m     (cfg_bank_m),
      .rec_valid      (rec_valid[lane]),
      .rec_data       (rec_data[lane]),
      .rec_afull      (rec_afull[lane]),
      .take_valid     (take_valid[lane]),
      .take_bank      (take_bank[lane]),
      .take_word      (take_word[lane]),
      .take_half      (take_half[lane]),
      .take_slot      (take_slot[lane]),
      .take_grant     (take_grant[lane]),
      .ret_valid      (ret_valid[lane]),
      .ret_slot       (ret_slot[lane]),
      .ret_value      (ret_value[lane]),
      .upd_valid      (upd_valid[lane]),
      .upd_bank       (upd_bank[lane]),
      .upd_word       (upd_word[lane]),
      .upd_half       (upd_half[lane]),
      .upd_value      (upd_value[lane]),
      .upd_grant      (upd_grant[lane]),
      .ofs_valid      (ofs_valid[lane]),
      .ofs_pos        (ofs_pos[lane]),
      .ofs_intra      (ofs_intra[lane]),
      .ofs_take       (ofs_take[lane]),
      .ofs_afull      (ofs_afull[lane]),
      .busy           (lane_busy[lane]),
      .scan_in        (lane_scan_in[lane]),
      .scan_out       (lane_scan_out[lane])
    );
  end

  // ==========================================================================
  // Update crossbar and accumulator banks
  // ==========================================================================

  logic [BANKS-1:0]              op_valid;
  logic [BANKS-1:0][1:0]         op_kind;
  logic [BANKS-1:0][6:0]         op_word;
  logic [BANKS-1:0]              op_half;
  logic [BANKS-1:0][31:0]        op_value;
  logic [BANKS-1:0][31:0]        bank_ret_value;

  update_crossbar #(.LANES(LANES)) u_crossbar (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .test_enable    (scan_en),
    .take_valid     (take_valid),
    .take_bank      (take_bank),
    .take_word      (take_word),
    .take_half      (take_half),
    .take_slot      (take_slot),
    .take_grant     (take_grant),
    .ret_valid      (ret_valid),
    .ret_slot       (ret_slot),
    .ret_value      (ret_value),
    .upd_valid      (upd_valid),
    .upd_bank       (upd_bank),
    .upd_word       (upd_word),
    .upd_half       (upd_half),
    .upd_value      (upd_value),
    .upd_grant      (upd_grant),
    .op_valid       (op_valid),
    .op_kind        (op_kind),
    .op_word        (op_word),
    .op_half        (op_half),
    .op_value       (op_value),
    .bank_ret_value (bank_ret_value),
    .dbg_valid      (xbar_dbg_valid),
    .dbg_bank       (xbar_dbg_bank),
    .dbg_word       (xbar_dbg_word),
    .dbg_half       (xbar_dbg_half),
    .dbg_ret_valid  (xbar_dbg_ret_valid),
    .dbg_ret_value  (xbar_dbg_ret_value),
    .busy           (xbar_busy)
  );

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    accumulator_bank #(.BANK_INDEX(bank)) u_bank (
      .clk         (clk),
      .rst_n       (rst_sync_n),
      .test_enable (scan_en),
      .test_mode   (test_mode),
      .op_valid    (op_valid[bank]),
      .op_kind     (op_kind[bank]),
      .op_word     (op_word[bank]),
      .op_half     (op_half[bank]),
      .op_value    (op_value[bank]),
      .ret_value   (bank_ret_value[bank]),
      .clear_start (clear_start),
      .busy        (bank_busy[bank])
    );
  end

  // ==========================================================================
  // Offset unit and final-pass streams
  // ==========================================================================

  logic offsets_ofs_valid;
  logic offsets_lch_valid;

  offset_unit #(.LANES(LANES)) u_offsets (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .test_enable  (scan_en),
    .cfg_factor_s (cfg_factor_s),
    .pass_frame   (pass_frame),
    .ofs_valid    (ofs_valid),
    .ofs_pos      (ofs_pos),
    .ofs_intra    (ofs_intra),
    .ofs_take     (ofs_take),
    .ofs_afull    (ofs_afull),
    .desc_valid   (desc_valid),
    .desc_data    (desc_data),
    .desc_ready   (desc_ready),
    .fp_ofs_data  (fp_ofs_data),
    .fp_ofs_valid (offsets_ofs_valid),
    .fp_ofs_ready (fp_ofs_ready),
    .fp_lch_data  (fp_lch_data),
    .fp_lch_valid (offsets_lch_valid),
    .fp_lch_ready (fp_lch_ready),
    .busy         (ofs_busy)
  );

  assign fp_ofs_valid = offsets_ofs_valid & rst_sync_n & rst_n;
  assign fp_lch_valid = offsets_lch_valid & rst_sync_n & rst_n;

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains are stitched after placement, which rewires scan_in and scan_out.
  assign scan_out = 16'd0;

endmodule
