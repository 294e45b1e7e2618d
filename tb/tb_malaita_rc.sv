// ============================================================================
// tb_malaita_rc.sv : self-checking top-level testbench for malaita_rc
// ============================================================================

`timescale 1ns/1ps

module tb_malaita_rc;

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [11:0] REG_CTRL         = 12'h000;
  localparam logic [11:0] REG_STATUS       = 12'h004;
  localparam logic [11:0] REG_IRQ_STATUS   = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE   = 12'h00C;
  localparam logic [11:0] REG_SUMMARY_BASE = 12'h010;
  localparam logic [11:0] REG_RECORD_BASE  = 12'h014;
  localparam logic [11:0] REG_FRAME_STRIDE = 12'h018;
  localparam logic [11:0] REG_GEOMETRY     = 12'h01C;
  localparam logic [11:0] REG_FRAMES       = 12'h020;
  localparam logic [11:0] REG_FACTORS      = 12'h024;
  localparam logic [11:0] REG_THRESHOLDS   = 12'h028;
  localparam logic [11:0] REG_BANKMAP      = 12'h02C;
  localparam logic [11:0] REG_OPTIONS      = 12'h030;
  localparam logic [11:0] REG_RUN_CYCLES   = 12'h034;
  localparam logic [11:0] REG_STALL_CYCLES = 12'h038;
  localparam logic [11:0] REG_DBG_ADDR     = 12'h03C;
  localparam logic [11:0] REG_DBG_DATA     = 12'h040;
  localparam logic [11:0] REG_ID           = 12'h044;
  localparam logic [11:0] REG_LANES        = 12'h048;

  localparam logic [31:0] ID_VALUE         = 32'h4D52_0002;

  localparam int STATUS_BUSY       = 0;
  localparam int STATUS_PENDING    = 1;
  localparam int STATUS_CORE_RESET = 2;
  localparam int STATUS_DBG_VALID  = 3;
  localparam int STATUS_ABORTED    = 4;

  localparam int IRQ_DONE    = 0;
  localparam int IRQ_ERROR   = 1;
  localparam int IRQ_ABORTED = 2;

  localparam int CORE_RESET_CYCLES   = 16;
  localparam int FABRIC_RESET_CYCLES = 8;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // hclk has an odd phase offset, so its edges never meet those of clk.
  real  clk_period  = 0.9;
  real  hclk_period = 2.5;
  real  hclk_phase  = 0.37;

  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;

  initial begin
    clk = 1'b0;
    if ($value$plusargs("period_ns=%f", clk_period))
      $display("NOTE clk period %0.3f ns", clk_period);
    #(0.1);
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #(hclk_phase);
    forever #(hclk_period / 2.0) hclk = ~hclk;
  end

  // ==========================================================================
  // Design and bench models
  // ==========================================================================
  logic [3:0]   m_axi_arid;
  logic [31:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic [3:0]   m_axi_arcache;
  logic [2:0]   m_axi_arprot;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [3:0]   m_axi_rid;
  logic [255:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [63:0]  fp_ofs_data;
  logic         fp_ofs_valid;
  logic         fp_ofs_ready;
  logic [63:0]  fp_lch_data;
  logic         fp_lch_valid;
  logic         fp_lch_ready;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         irq;
  logic [15:0]  scan_out;
  logic         ofs_gate;

  malaita_rc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arcache (m_axi_arcache),
    .m_axi_arprot  (m_axi_arprot),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .fp_ofs_data   (fp_ofs_data),
    .fp_ofs_valid  (fp_ofs_valid),
    .fp_ofs_ready  (fp_ofs_ready),
    .fp_lch_data   (fp_lch_data),
    .fp_lch_valid  (fp_lch_valid),
    .fp_lch_ready  (fp_lch_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  axi_slave u_axi (
    .clk     (clk),
    .rst_n   (rst_n),
    .arid    (m_axi_arid),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .arsize  (m_axi_arsize),
    .arburst (m_axi_arburst),
    .arcache (m_axi_arcache),
    .arprot  (m_axi_arprot),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .rid     (m_axi_rid),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready)
  );

  stream_sink u_ofs_sink (
    .clk   (clk),
    .rst_n (rst_n),
    .valid (fp_ofs_valid),
    .data  (fp_ofs_data),
    .gate  (ofs_gate),
    .ready (fp_ofs_ready)
  );

  stream_sink u_lch_sink (
    .clk   (clk),
    .rst_n (rst_n),
    .valid (fp_lch_valid),
    .data  (fp_lch_data),
    .gate  (1'b1),
    .ready (fp_lch_ready)
  );

  ahb_master u_ahb (
    .hclk    (hclk),
    .hresetn (hresetn),
    .hsel    (ahb_hsel),
    .haddr   (ahb_haddr),
    .htrans  (ahb_htrans),
    .hwrite  (ahb_hwrite),
    .hsize   (ahb_hsize),
    .hwdata  (ahb_hwdata),
    .hrdata  (ahb_hrdata),
    .hready  (ahb_hreadyout),
    .hresp   (ahb_hresp)
  );

  // ==========================================================================
  // Error reporting
  // ==========================================================================
  int    errors;
  string first_error;
  string test_name;
  int    seed;
  string case_root;

  function automatic void check_error(input string text);
    errors++;
    if (errors == 1)
      first_error = text;
    if (errors <= 20)
      $display("ERROR %0t: %s", $realtime, text);
  endfunction

  function automatic int model_errors();
    return u_axi.errors + u_ofs_sink.errors + u_lch_sink.errors + u_ahb.errors;
  endfunction

  function automatic string model_first_error();
    if (u_axi.errors > 0)
      return {"axi: ", u_axi.first_error};
    if (u_ofs_sink.errors > 0)
      return {"fp_ofs: ", u_ofs_sink.first_error};
    if (u_lch_sink.errors > 0)
      return {"fp_lch: ", u_lch_sink.first_error};
    return {"ahb: ", u_ahb.first_error};
  endfunction

  task automatic finish_bench();
    int total;
    total = errors + model_errors();
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors, first: %s", total,
               errors > 0 ? first_error : model_first_error());
      $error("testbench found %0d errors", total);
    end
    $finish;
  endtask

  task automatic fail_now(input string text);
    $display("BENCH FAIL %s", text);
    $error("%s", text);
    $finish;
  endtask

  // ==========================================================================
  // Case data
  // ==========================================================================
  localparam int MAX_CONFIG = 512;
  localparam int MAX_OFS    = 4097;
  localparam int MAX_LCH    = 129;
  localparam int ACC_WORDS  = 4096;

  logic [31:0] config_words [MAX_CONFIG];
  logic [63:0] ofs_file     [MAX_OFS];
  logic [63:0] lch_file     [MAX_LCH];
  logic [31:0] acc_file     [ACC_WORDS];

  string       case_name;
  int          case_width;
  int          case_height;
  int          case_blocks;
  int          case_frames;
  logic [31:0] case_record_base;
  logic [31:0] case_frame_stride;
  int          expect_ofs_count;
  int          expect_lch_count;

  // Every array is filled with a pattern first, so a missing file shows up
  // as an untouched array.
  localparam logic [31:0] FILL = 32'hDEAD_BEEF;

  task automatic load_case(input string name);
    string dir;
    int    loaded_words;
    bit    acc_loaded;
    dir = {case_root, "/", name};

    for (int i = 0; i < MAX_CONFIG; i++)
      config_words[i] = 32'hFFFF_FFFF;
    for (int i = 0; i < MAX_OFS; i++)
      ofs_file[i] = {FILL, FILL};
    for (int i = 0; i < MAX_LCH; i++)
      lch_file[i] = {FILL, FILL};
    for (int i = 0; i < ACC_WORDS; i++)
      acc_file[i] = FILL;
    $readmemh({dir, "/config.hex"}, config_words);
    $readmemh({dir, "/expect_ofs.hex"}, ofs_file);
    $readmemh({dir, "/expect_lch.hex"}, lch_file);
    $readmemh({dir, "/expect_acc.hex"}, acc_file);
    u_axi.load({dir, "/mem.hex"}, loaded_words);

    acc_loaded = 1'b0;
    for (int i = 0; i < ACC_WORDS; i++)
      if (acc_file[i] != FILL)
        acc_loaded = 1'b1;
    if (config_words[0] == 32'hFFFF_FFFF || ofs_file[0] == {FILL, FILL}
        || lch_file[0] == {FILL, FILL} || !acc_loaded || loaded_words == 0)
      fail_now({"case files missing or empty in ", dir});

    case_name        = name;
    expect_ofs_count = int'(ofs_file[0]);
    expect_lch_count = int'(lch_file[0]);
    case_width       = 60;
    case_height      = 34;
    case_frames      = 64;
    case_record_base  = 32'h0;
    case_frame_stride = 32'h0;
    for (int i = 0; i + 1 < MAX_CONFIG && config_words[i] != 32'hFFFF_FFFF; i += 2) begin
      if (config_words[i] == 32'(REG_GEOMETRY)) begin
        case_width  = int'(config_words[i + 1][10:0]);
        case_height = int'(config_words[i + 1][26:16]);
      end
      if (config_words[i] == 32'(REG_FRAMES))
        case_frames = int'(config_words[i + 1][6:0]);
      if (config_words[i] == 32'(REG_RECORD_BASE))
        case_record_base = config_words[i + 1] & 32'hFFFF_FE00;
      if (config_words[i] == 32'(REG_FRAME_STRIDE))
        case_frame_stride = config_words[i + 1] & 32'hFFFF_FE00;
    end
    case_blocks = case_width * case_height;
    if (expect_ofs_count > MAX_OFS - 1 || expect_lch_count > MAX_LCH - 1)
      fail_now({"expected counts out of range in ", dir});
    $display("NOTE case %s: %0d x %0d blocks, %0d offset words, %0d descriptors",
             name, case_width, case_height, expect_ofs_count, expect_lch_count);
  endtask

  // ==========================================================================
  // Scoreboard
  // ==========================================================================
  // A run is armed with the loaded case. Its first ARVALID marks the START as
  // taken by the core, and the sequence number is counted from there.
  localparam int SB_CHECK       = 0;
  localparam int SB_DISCARD     = 1;
  localparam int SB_DESCRIPTORS = 2;

  longint      clk_cycle;
  int          seq_count;
  bit          sb_armed;
  int          sb_mode;
  bit          sb_started;
  bit          sb_done;
  int          sb_seq;
  longint      sb_start_cycle;
  longint      sb_end_cycle;
  longint      sb_last_word_cycle;
  realtime     sb_last_word_time;
  int          sb_ofs_count;
  int          sb_lch_count;
  logic [63:0] expect_ofs [int];
  bit          seen_ofs [int];
  bit          desc_accepted [64];
  logic        desc_gate [64];
  bit          early_offset_noted;
  realtime     lch_waiting_since;
  bit          encoder_mode;

  initial begin
    clk_cycle          = 0;
    seq_count          = 0;
    sb_armed           = 1'b0;
    sb_mode            = SB_CHECK;
    sb_started         = 1'b0;
    sb_done            = 1'b0;
    sb_seq             = 0;
    sb_start_cycle     = 0;
    sb_end_cycle       = 0;
    sb_last_word_cycle = 0;
    sb_last_word_time  = 0.0;
    sb_ofs_count       = 0;
    sb_lch_count       = 0;
    early_offset_noted = 1'b0;
    lch_waiting_since  = 0.0;
    encoder_mode       = 1'b0;
    for (int i = 0; i < 64; i++) begin
      desc_accepted[i] = 1'b0;
      desc_gate[i]     = 1'b0;
    end
  end

  assign ofs_gate = !encoder_mode || desc_gate[fp_ofs_data[29:24]];

  function automatic int ofs_key(input logic [63:0] word);
    return int'(word[29:24]) * 2048 + int'(word[18:8]);
  endfunction

  function automatic void sb_arm(input int mode);
    expect_ofs.delete();
    seen_ofs.delete();
    if (mode == SB_CHECK)
      for (int i = 1; i <= expect_ofs_count; i++)
        expect_ofs[ofs_key(ofs_file[i])] = ofs_file[i];
    for (int i = 0; i < 64; i++) begin
      desc_accepted[i] = 1'b0;
      desc_gate[i]     = 1'b0;
    end
    sb_mode       = mode;
    sb_armed      = 1'b1;
    sb_started    = 1'b0;
    sb_done       = 1'b0;
    sb_ofs_count  = 0;
    sb_lch_count  = 0;
  endfunction

  function automatic void sb_disarm();
    sb_armed   = 1'b0;
    sb_started = 1'b0;
  endfunction

  always @(posedge clk) begin
    clk_cycle++;
    if (rst_n) begin

      // run start
      if (m_axi_arvalid && sb_armed && !sb_started) begin
        sb_started     = 1'b1;
        sb_seq         = seq_count;
        sb_start_cycle = clk_cycle;
        seq_count++;
      end

      // descriptors, in order
      if (fp_lch_valid && !fp_lch_ready && lch_waiting_since == 0.0)
        lch_waiting_since = $realtime;
      if (!fp_lch_valid || fp_lch_ready)
        lch_waiting_since = 0.0;
      if (fp_lch_valid && fp_lch_ready) begin
        if (!sb_armed || !sb_started) begin
          check_error($sformatf("descriptor %h outside a run", fp_lch_data));
        end else if (sb_mode != SB_DISCARD && sb_lch_count >= expect_lch_count) begin
          check_error($sformatf("extra descriptor %h after %0d", fp_lch_data, sb_lch_count));
        end else if (sb_mode != SB_DISCARD) begin
          logic [63:0] expected;
          expected        = lch_file[sb_lch_count + 1];
          expected[31:24] = 8'(sb_seq);
          if (fp_lch_data != expected)
            check_error($sformatf("case %s descriptor %0d: expected %h, seen %h",
                                  case_name, sb_lch_count, expected, fp_lch_data));
        end
        sb_lch_count++;
        sb_last_word_cycle = clk_cycle;
        sb_last_word_time  = $realtime;
        desc_accepted[fp_lch_data[5:0]] = 1'b1;
        desc_gate[fp_lch_data[5:0]] <= 1'b1;
      end

      // offset words, as a set keyed by frame and position
      if (fp_ofs_valid && !desc_accepted[fp_ofs_data[29:24]] && !early_offset_noted) begin
        early_offset_noted = 1'b1;
        $display("NOTE %0t offset word %h presented before its descriptor was accepted",
                 $realtime, fp_ofs_data);
      end
      if (fp_ofs_valid && fp_ofs_ready) begin
        int key;
        key = ofs_key(fp_ofs_data);
        if (!sb_armed || !sb_started) begin
          check_error($sformatf("offset word %h outside a run", fp_ofs_data));
        end else begin
          if (!desc_accepted[fp_ofs_data[29:24]])
            check_error($sformatf("offset word %h accepted before the descriptor of frame %0d%s",
                                  fp_ofs_data, fp_ofs_data[29:24],
                                  lch_waiting_since > 0.0
                                  ? $sformatf(" (descriptor %h waiting since %0t)", fp_lch_data, lch_waiting_since)
                                  : ""));
          if (sb_mode == SB_CHECK) begin
            if (!expect_ofs.exists(key))
              check_error($sformatf("case %s: unexpected offset word %h (frame %0d position %0d)",
                                    case_name, fp_ofs_data, fp_ofs_data[29:24], fp_ofs_data[18:8]));
            else if (seen_ofs.exists(key))
              check_error($sformatf("case %s: duplicate offset word %h (position %0d)",
                                    case_name, fp_ofs_data, fp_ofs_data[18:8]));
            else if (expect_ofs[key] != fp_ofs_data)
              check_error($sformatf("case %s position %0d: expected %h, seen %h",
                                    case_name, fp_ofs_data[18:8], expect_ofs[key], fp_ofs_data));
          end else if (sb_mode == SB_DESCRIPTORS && seen_ofs.exists(key)) begin
            check_error($sformatf("case %s: duplicate offset word %h (position %0d)",
                                  case_name, fp_ofs_data, fp_ofs_data[18:8]));
          end
          seen_ofs[key] = 1'b1;
          sb_ofs_count++;
          sb_last_word_cycle = clk_cycle;
          sb_last_word_time  = $realtime;
        end
      end

      // run end: the last expected word is accepted
      if (sb_armed && sb_started && !sb_done && sb_mode != SB_DISCARD
          && sb_ofs_count >= expect_ofs_count && sb_lch_count >= expect_lch_count) begin
        sb_done      = 1'b1;
        sb_end_cycle = clk_cycle;
      end
    end
  end

  // ==========================================================================
  // Port checks
  // ==========================================================================
  bit     irq_allowed;
  logic   irq_before;
  bit     hreset_seen;

  initial begin
    irq_allowed = 1'b1;
    irq_before  = 1'b0;
    hreset_seen = 1'b0;
  end

  always @(posedge hclk) begin
    if (!hresetn) begin
      if (hreset_seen && ahb_hreadyout !== 1'b1)
        check_error("HREADYOUT low during hresetn");
      hreset_seen = 1'b1;
    end else begin
      hreset_seen = 1'b0;
      if (irq === 1'b1 && irq_before !== 1'b1 && !irq_allowed)
        check_error($sformatf("irq rose before the run's outputs were complete (%0d/%0d offsets, %0d/%0d descriptors)",
                              sb_ofs_count, expect_ofs_count, sb_lch_count, expect_lch_count));
    end
    irq_before = irq;
  end

  // irq may rise once the run's words are all accepted, or after a core reset
  always @(posedge clk) begin
    if (sb_done)
      irq_allowed = 1'b1;
  end

  // ==========================================================================
  // Register access
  // ==========================================================================
  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    bit error;
    u_ahb.write(addr, data, error);
    if (error)
      check_error($sformatf("write of %h to %h got an ERROR response", data, addr));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    bit error;
    u_ahb.read(addr, data, error);
    if (error)
      check_error($sformatf("read of %h got an ERROR response", addr));
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected)
      check_error($sformatf("%s: register %h expected %h, seen %h", what, addr, expected, data));
  endtask

  task automatic program_case();
    for (int i = 0; i + 1 < MAX_CONFIG && config_words[i] != 32'hFFFF_FFFF; i += 2)
      reg_write(12'(config_words[i]), config_words[i + 1]);
  endtask

  task automatic clear_irq();
    reg_write(REG_IRQ_STATUS, 32'h7);
    reg_write(REG_IRQ_ENABLE, 32'h7);
  endtask

  task automatic hclk_wait(input int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  task automatic clk_wait(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // irq, then IRQ_STATUS
  task automatic wait_irq(input longint timeout, input string what, output logic [31:0] status);
    longint limit;
    limit = clk_cycle + timeout;
    while (irq !== 1'b1) begin
      @(posedge hclk);
      if (clk_cycle > limit)
        fail_now($sformatf("%s: no irq within %0d core cycles (%0d/%0d offsets, %0d/%0d descriptors, %0d AR)",
                           what, timeout, sb_ofs_count, expect_ofs_count, sb_lch_count,
                           expect_lch_count, u_axi.ar_count));
    end
    reg_read(REG_IRQ_STATUS, status);
  endtask

  task automatic wait_status_idle(input longint timeout, input string what);
    logic [31:0] status;
    longint      limit;
    limit = clk_cycle + timeout;
    do begin
      reg_read(REG_STATUS, status);
      if (clk_cycle > limit)
        fail_now($sformatf("%s: STATUS %h still busy or pending after %0d core cycles",
                           what, status, timeout));
    end while (status[STATUS_BUSY] || status[STATUS_PENDING]);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  // Timeout for one run of the loaded case, from its size and the AXI
  // latency, with room for the back-pressure runs.
  int timeout_scale;

  initial
    timeout_scale = 1;

  function automatic longint run_timeout();
    return timeout_scale * (20000 + longint'(case_frames) * (longint'(case_blocks) + 400));
  endfunction

  task automatic start_run();
    irq_allowed = 1'b0;
    reg_write(REG_CTRL, 32'h1);
  endtask

  // End of a checked run
  task automatic finish_run(input string what, input bit expect_error);
    logic [31:0] status;
    wait_irq(run_timeout(), what, status);
    if (!sb_done)
      check_error($sformatf("%s: irq with %0d/%0d offset words and %0d/%0d descriptors",
                            what, sb_ofs_count, expect_ofs_count, sb_lch_count, expect_lch_count));
    if (status[IRQ_DONE] !== 1'b1 || status[IRQ_ABORTED] !== 1'b0 || status[IRQ_ERROR] !== expect_error)
      check_error($sformatf("%s: IRQ_STATUS %h, expected DONE%s", what, status,
                            expect_error ? " and ERROR" : " only"));
    reg_write(REG_IRQ_STATUS, 32'h7);
    reg_expect(REG_IRQ_STATUS, 32'h0, {what, ": IRQ_STATUS after clearing"});
    if (irq !== 1'b0)
      check_error($sformatf("%s: irq still high after IRQ_STATUS was cleared", what));
    sb_disarm();
  endtask

  task automatic run_case(input string what);
    sb_arm(SB_CHECK);
    clear_irq();
    start_run();
    finish_run(what, 1'b0);
  endtask

  // ==========================================================================
  // Accumulator readback
  // ==========================================================================
  task automatic read_accumulator(input int half, input int position, output logic [31:0] value);
    logic [31:0] status;
    int          polls;
    reg_write(REG_DBG_ADDR, (32'(half) << 16) | 32'(position));
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
      if (polls == 1 && status[STATUS_DBG_VALID])
        check_error("DBG_VALID still set right after a DBG_ADDR write");
      if (polls > 200)
        fail_now($sformatf("readback of half %0d position %0d: DBG_VALID never set", half, position));
    end while (!status[STATUS_DBG_VALID]);
    reg_read(REG_DBG_DATA, value);
  endtask

  // stride 1 reads every position of both halves.
  task automatic check_accumulators(input int stride, input int offset, input string what);
    logic [31:0] value;
    int          count;
    int          wrong;
    count = 0;
    wrong = 0;
    for (int half = 0; half < 2; half++) begin
      for (int position = (offset + half) % stride; position < case_blocks; position += stride) begin
        read_accumulator(half, position, value);
        count++;
        if (value !== acc_file[half * 2048 + position]) begin
          wrong++;
          check_error($sformatf("%s: accumulator half %0d position %0d expected %h, seen %h",
                                what, half, position, acc_file[half * 2048 + position], value));
        end
      end
    end
    $display("NOTE %s: %0d accumulators read back, %0d wrong", what, count, wrong);
  endtask

  // ==========================================================================
  // Core reset
  // ==========================================================================
  // A core reset ends the run in flight and clears the sequence number.
  function automatic void core_reset_begin();
    rst_n       = 1'b0;
    seq_count   = 0;
    irq_allowed = 1'b1;
    sb_disarm();
  endfunction

  // Asserted asynchronously inside a cycle, released on a clk edge once the
  // minimum length has passed.
  task automatic core_reset_assert(input real fraction);
    @(posedge clk);
    #(fraction * clk_period);
    core_reset_begin();
  endtask

  task automatic core_reset_release(input int cycles);
    repeat (cycles) @(posedge clk);
    @(posedge clk);
    rst_n <= 1'b1;
  endtask

  task automatic core_reset(input int cycles, input real fraction);
    core_reset_assert(fraction);
    core_reset_release(cycles);
  endtask

  // ==========================================================================
  // Bench random numbers
  // ==========================================================================
  int unsigned random_state;

  function automatic int unsigned bench_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // A point inside a cycle, away from both edges.
  function automatic real random_fraction();
    real fraction;
    fraction = 0.1 + real'(bench_random() % 80) / 100.0;
    if (fraction > 0.45 && fraction < 0.55)
      fraction = fraction + 0.1;
    return fraction;
  endfunction

  // An asynchronous reset that falls on a clk edge would leave the bench's
  // own sampling of the gated valids to event order, so such times are moved
  // by a tenth of a period.
  function automatic realtime clear_of_clk_edges(input realtime when);
    real half;
    real phase;
    half  = clk_period / 2.0;
    phase = (when - 0.1) - half * $floor((when - 0.1) / half);
    if (phase < 0.05 * clk_period || phase > half - 0.05 * clk_period)
      return when + 0.1 * clk_period;
    return when;
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================
  // --------------------------------------------------------------------------
  // Helpers for the tests
  // --------------------------------------------------------------------------
  function automatic real default_watchdog_us(input string name);
    case (name)
      "workload": return 500.0;
      "resets":   return 400.0;
      default:    return 200.0;
    endcase
  endfunction

  // A stride that reads at most about limit positions per half.
  function automatic int readback_stride(input int limit);
    return (case_blocks + limit - 1) / limit;
  endfunction

  task automatic wait_clk_until_started(input int cycles, output bit started);
    started = sb_started;
    for (int i = 0; i < cycles && !sb_started; i++)
      @(posedge clk);
    started = sb_started;
  endtask

  task automatic wait_outputs_done(input string what);
    longint limit;
    limit = clk_cycle + run_timeout();
    while (!sb_done) begin
      @(posedge clk);
      if (clk_cycle > limit)
        fail_now($sformatf("%s: outputs incomplete after %0d core cycles (%0d/%0d offsets, %0d/%0d descriptors)",
                           what, run_timeout(), sb_ofs_count, expect_ofs_count, sb_lch_count,
                           expect_lch_count));
    end
  endtask

  task automatic wait_axi_beats(input int beats, input string what);
    longint limit;
    limit = clk_cycle + run_timeout();
    while (u_axi.beat_count < beats) begin
      @(posedge clk);
      if (clk_cycle > limit)
        fail_now($sformatf("%s: only %0d AXI beats", what, u_axi.beat_count));
    end
  endtask

  // Inside a record burst: a beat is being taken and more follow.
  task automatic wait_mid_burst(input int after_beats, input string what);
    longint limit;
    wait_axi_beats(after_beats, what);
    limit = clk_cycle + run_timeout();
    while (!(m_axi_rvalid && m_axi_rready && !m_axi_rlast && u_axi.beat >= 3)) begin
      @(posedge clk);
      if (clk_cycle > limit)
        fail_now($sformatf("%s: no burst of more than four beats", what));
    end
  endtask

  task automatic wait_offsets(input int count, input string what);
    longint limit;
    limit = clk_cycle + run_timeout();
    while (sb_ofs_count < count) begin
      @(posedge clk);
      if (clk_cycle > limit)
        fail_now($sformatf("%s: only %0d offset words", what, sb_ofs_count));
    end
  endtask

  task automatic sinks_normal();
    u_axi.configure(1'b0, seed);
    u_ofs_sink.configure("fp_ofs", 0, 100, 0, 0, seed);
    u_lch_sink.configure("fp_lch", 0, 100, 0, 0, seed + 1);
    encoder_mode  = 1'b0;
    timeout_scale = 1;
  endtask

  // End of an unchecked run
  task automatic finish_unchecked_run(input string what, input bit expect_error);
    logic [31:0] status;
    wait_irq(run_timeout(), what, status);
    if (status[IRQ_DONE] !== 1'b1 || status[IRQ_ERROR] !== expect_error || status[IRQ_ABORTED] !== 1'b0)
      check_error($sformatf("%s: IRQ_STATUS %h, expected DONE%s", what, status,
                            expect_error ? " and ERROR" : " only"));
    reg_write(REG_IRQ_STATUS, 32'h7);
    sb_disarm();
  endtask

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------
  typedef struct {
    logic [11:0] addr;
    logic [31:0] reset_value;
    logic [31:0] mask;
  } register_t;

  register_t writable [11];

  initial begin
    writable[0]  = '{REG_IRQ_ENABLE,   32'h0000_0000, 32'h0000_0007};
    writable[1]  = '{REG_SUMMARY_BASE, 32'h0000_0000, 32'hFFFF_FE00};
    writable[2]  = '{REG_RECORD_BASE,  32'h0000_0000, 32'hFFFF_FE00};
    writable[3]  = '{REG_FRAME_STRIDE, 32'h0000_0000, 32'hFFFF_FE00};
    writable[4]  = '{REG_GEOMETRY,     32'h0022_003C, 32'h07FF_07FF};
    writable[5]  = '{REG_FRAMES,       32'h0000_0040, 32'h0000_007F};
    writable[6]  = '{REG_FACTORS,      32'h0000_2010, 32'h0000_FFFF};
    writable[7]  = '{REG_THRESHOLDS,   32'h0000_303A, 32'h0000_FFFF};
    writable[8]  = '{REG_BANKMAP,      32'h0000_0003, 32'h0000_00FF};
    writable[9]  = '{REG_OPTIONS,      32'h0000_0000, 32'h0000_0007};
    writable[10] = '{REG_DBG_ADDR,     32'h0000_0000, 32'h0001_07FF};
  end

  // The run counters are left out after a fabric reset that a run outlived.
  task automatic check_reset_values(input string what, input bit counters);
    for (int i = 0; i < 10; i++)
      reg_expect(writable[i].addr, writable[i].reset_value, {what, " reset value"});
    reg_expect(REG_IRQ_STATUS, 32'h0, {what, " IRQ_STATUS"});
    reg_expect(REG_CTRL, 32'h0, {what, " CTRL"});
    reg_expect(REG_ID, ID_VALUE, {what, " ID"});
    if (counters) begin
      reg_expect(REG_RUN_CYCLES, 32'h0, {what, " RUN_CYCLES"});
      reg_expect(REG_STALL_CYCLES, 32'h0, {what, " STALL_CYCLES"});
      reg_expect(REG_DBG_DATA, 32'h0, {what, " DBG_DATA"});
    end
  endtask

  task automatic wait_readback(input logic [11:0] addr);
    logic [31:0] status;
    int          polls;
    if (addr != REG_DBG_ADDR)
      return;
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
    end while (!status[STATUS_DBG_VALID] && polls < 200);
    if (!status[STATUS_DBG_VALID])
      check_error("DBG_VALID not set after a DBG_ADDR write");
  endtask

  task automatic check_registers();
    logic [31:0] data;
    logic [31:0] lanes;
    bit          error;
    bit          lost;

    check_reset_values("after reset", 1'b1);
    reg_expect(REG_STATUS, 32'h0, "STATUS after reset");
    reg_read(REG_LANES, lanes);
    if (lanes < 2 || lanes > 4)
      check_error($sformatf("LANES reads %0d, outside 2..4", lanes));

    // field masks; a DBG_ADDR write starts a readback, so each one is let finish
    for (int i = 0; i < 11; i++) begin
      reg_write(writable[i].addr, 32'hFFFF_FFFF);
      wait_readback(writable[i].addr);
      reg_expect(writable[i].addr, writable[i].mask, "all-ones write");
      reg_write(writable[i].addr, 32'h0);
      wait_readback(writable[i].addr);
      reg_expect(writable[i].addr, 32'h0, "zero write");
      reg_write(writable[i].addr, writable[i].reset_value);
      wait_readback(writable[i].addr);
    end

    // read-only and unmapped words
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_write(REG_LANES, 32'h0);
    reg_expect(REG_LANES, lanes, "LANES after a write");
    reg_write(12'h100, 32'hDEAD_BEEF);
    reg_expect(12'h100, 32'h0, "unmapped word");
    reg_expect(12'h04C, 32'h0, "unmapped word");
    reg_expect(12'hFFC, 32'h0, "unmapped word");

    // only word accesses are defined: the rest get the two-cycle ERROR
    u_ahb.access(REG_ID, 1'b0, '0, 3'b000, data, error, lost);
    if (!error)
      check_error("byte read of ID did not get an ERROR response");
    u_ahb.access(REG_GEOMETRY, 1'b1, 32'h0001_0002, 3'b001, data, error, lost);
    if (!error)
      check_error("halfword write of GEOMETRY did not get an ERROR response");
    reg_expect(REG_GEOMETRY, 32'h0022_003C, "GEOMETRY after a halfword write");
    reg_expect(REG_ID, ID_VALUE, "ID after an ERROR response");
  endtask

  // --------------------------------------------------------------------------
  // workload
  // --------------------------------------------------------------------------
  task automatic test_workload();
    logic [31:0] run_cycles;
    logic [31:0] stall_cycles;
    logic [31:0] lanes;
    longint      rerun;

    load_case("workload");
    program_case();
    run_case("workload");
    rerun = sb_end_cycle - sb_start_cycle + 1;
    reg_read(REG_RUN_CYCLES, run_cycles);
    reg_read(REG_STALL_CYCLES, stall_cycles);
    reg_read(REG_LANES, lanes);
    $display("NOTE workload: RUN_CYCLES %0d, measured at the ports %0d, up to %0d bursts outstanding",
             run_cycles, rerun, u_axi.max_outstanding);
    if (longint'(run_cycles) < rerun || longint'(run_cycles) > rerun + 256 + 2 * case_height)
      check_error($sformatf("RUN_CYCLES %0d does not bracket the %0d cycles seen at the ports",
                            run_cycles, rerun));
    $display("FIGURE rerun_cycles %0d", rerun);
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE stall_cycles %0d", stall_cycles);
    check_accumulators(13, 0, "workload");
  endtask

  // --------------------------------------------------------------------------
  // small: registers, repeated runs, AXI errors, invalid configurations
  // --------------------------------------------------------------------------
  task automatic invalid_run(input logic [11:0] addr, input logic [31:0] value, input string what);
    int ar_before;
    program_case();
    reg_write(addr, value);
    sb_arm(SB_DISCARD);
    clear_irq();
    ar_before   = u_axi.ar_count;
    irq_allowed = 1'b1;
    reg_write(REG_CTRL, 32'h1);
    finish_unchecked_run(what, 1'b1);
    if (u_axi.ar_count != ar_before)
      check_error($sformatf("%s: %0d AXI reads for an invalid configuration", what,
                            u_axi.ar_count - ar_before));
    if (sb_ofs_count != 0 || sb_lch_count != 0)
      check_error($sformatf("%s: %0d offset words and %0d descriptors for an invalid configuration",
                            what, sb_ofs_count, sb_lch_count));
    seq_count++;
  endtask

  // Counters of the small case with both streams always ready and the AXI
  // slave at its fixed latency. Each count is the design's own for this
  // stimulus, so a change in it shows a changed pipeline. The counts depend on
  // the number of lanes, which the LANES register gives: the two-lane values
  // are the two-lane block's, and the four-lane values are the counts of the
  // four-lane RTL as released in release 1.5 (1093 and 5; 1002 and 0).
  localparam logic [31:0] SMALL_RUN_CYCLES_2L          = 32'd1144;
  localparam logic [31:0] SMALL_STALL_CYCLES_2L        = 32'd30;
  localparam logic [31:0] NO_REFERENCE_RUN_CYCLES_2L   = 32'd1062;
  localparam logic [31:0] NO_REFERENCE_STALL_CYCLES_2L = 32'd3;
  localparam logic [31:0] SMALL_RUN_CYCLES_4L          = 32'd1093;
  localparam logic [31:0] SMALL_STALL_CYCLES_4L        = 32'd5;
  localparam logic [31:0] NO_REFERENCE_RUN_CYCLES_4L   = 32'd1002;
  localparam logic [31:0] NO_REFERENCE_STALL_CYCLES_4L = 32'd0;

  // The expected counters for the lane count that LANES reads, the
  // references on or off. A lane count with no recorded counts is an error.
  task automatic expected_counters(input bit references, output logic [31:0] run_cycles,
                                   output logic [31:0] stall_cycles, input string what);
    logic [31:0] lanes;
    reg_read(REG_LANES, lanes);
    run_cycles   = 32'hFFFF_FFFF;
    stall_cycles = 32'hFFFF_FFFF;
    case (lanes)
      32'd2: begin
        run_cycles   = references ? SMALL_RUN_CYCLES_2L : NO_REFERENCE_RUN_CYCLES_2L;
        stall_cycles = references ? SMALL_STALL_CYCLES_2L : NO_REFERENCE_STALL_CYCLES_2L;
      end
      32'd4: begin
        run_cycles   = references ? SMALL_RUN_CYCLES_4L : NO_REFERENCE_RUN_CYCLES_4L;
        stall_cycles = references ? SMALL_STALL_CYCLES_4L : NO_REFERENCE_STALL_CYCLES_4L;
      end
      default:
        check_error($sformatf("%s: no expected counters recorded for LANES %0d", what, lanes));
    endcase
  endtask

  // The counters against the expected counts, RUN_CYCLES against the cycles
  // that the bench measures at the ports (as in the workload case), and
  // STALL_CYCLES against RUN_CYCLES.
  task automatic expect_counters(input bit references, input string what);
    logic [31:0] run_cycles;
    logic [31:0] stall_cycles;
    logic [31:0] run_seen;
    logic [31:0] stall_seen;
    longint      at_ports;
    expected_counters(references, run_cycles, stall_cycles, what);
    reg_read(REG_RUN_CYCLES, run_seen);
    reg_read(REG_STALL_CYCLES, stall_seen);
    if (run_seen !== run_cycles || stall_seen !== stall_cycles)
      check_error($sformatf("%s: RUN_CYCLES %0d and STALL_CYCLES %0d, expected %0d and %0d",
                            what, run_seen, stall_seen, run_cycles, stall_cycles));
    at_ports = sb_end_cycle - sb_start_cycle + 1;
    if (!sb_done || longint'(run_seen) < at_ports
        || longint'(run_seen) > at_ports + 256 + 2 * case_height)
      check_error($sformatf("%s: RUN_CYCLES %0d does not bracket the %0d cycles seen at the ports",
                            what, run_seen, at_ports));
    if (stall_seen > run_seen)
      check_error($sformatf("%s: STALL_CYCLES %0d exceeds RUN_CYCLES %0d",
                            what, stall_seen, run_seen));
  endtask

  // every record set to no reference
  task automatic clear_references();
    int word;
    for (int frame = 0; frame < case_frames; frame++) begin
      for (int position = 0; position < case_blocks; position++) begin
        word = int'((case_record_base + 32'(frame) * case_frame_stride) >> 5) + position / 4;
        u_axi.memory[word][64 * (position % 4) + 32 +: 2] = 2'b11;
      end
    end
  endtask

  // Two DBG_ADDR writes, the second one gap idle cycles after the first,
  // then reads of DBG_ADDR and STATUS right behind them. The second write
  // meets the first one's readback in flight and must be ignored.
  task automatic readback_pair(input int gap, input string what);
    localparam int FIRST  = 1;
    localparam int SECOND = 11;
    realtime     edge_time;
    int          tickets [4];
    logic [31:0] status;
    int          polls;

    @(posedge hclk);
    edge_time = $realtime;
    #(0.1);
    tickets[0] = u_ahb.post(REG_DBG_ADDR, 1'b1, 32'(FIRST), 3'b010, 0.0);
    tickets[1] = u_ahb.post(REG_DBG_ADDR, 1'b1, 32'(SECOND), 3'b010,
                            edge_time + (2.5 + gap) * hclk_period);
    tickets[2] = u_ahb.post(REG_DBG_ADDR, 1'b0, '0, 3'b010, 0.0);
    tickets[3] = u_ahb.post(REG_STATUS, 1'b0, '0, 3'b010, 0.0);
    u_ahb.wait_ticket(tickets[3]);
    foreach (tickets[i])
      if (u_ahb.result_error[tickets[i] % u_ahb.RING])
        check_error($sformatf("%s: access %0d got an ERROR response", what, i));
    if (u_ahb.result_data[tickets[2] % u_ahb.RING] !== 32'(FIRST))
      check_error($sformatf("%s: DBG_ADDR reads %h right after the second write, expected %h",
                            what, u_ahb.result_data[tickets[2] % u_ahb.RING], 32'(FIRST)));
    if (u_ahb.result_data[tickets[3] % u_ahb.RING][STATUS_DBG_VALID] !== 1'b0)
      check_error($sformatf("%s: STATUS %h with the first readback in flight, DBG_VALID set",
                            what, u_ahb.result_data[tickets[3] % u_ahb.RING]));

    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
      if (polls > 200)
        fail_now($sformatf("%s: DBG_VALID never set", what));
    end while (!status[STATUS_DBG_VALID]);
    reg_expect(REG_DBG_DATA, acc_file[FIRST], {what, ": DBG_DATA"});
    reg_expect(REG_DBG_ADDR, 32'(FIRST), {what, ": DBG_ADDR after the readback"});
  endtask

  task automatic test_small();
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] dbg_data;
    int          tickets [2];

    check_registers();
    load_case("small");
    program_case();
    for (int i = 0; i + 1 < MAX_CONFIG && config_words[i] != 32'hFFFF_FFFF; i += 2)
      for (int r = 0; r < 11; r++)
        if (32'(writable[r].addr) == config_words[i])
          reg_expect(writable[r].addr, config_words[i + 1] & writable[r].mask, "programmed value");

    run_case("small run 1");
    expect_counters(1'b1, "small run 1");
    check_accumulators(1, 0, "small run 1");

    // a second DBG_ADDR write while the first one's readback is in flight
    readback_pair(0, "DBG_ADDR written twice back to back");
    readback_pair(1, "DBG_ADDR written twice one cycle apart");

    // second run: sequence number 1, status while running, and START and
    // DBG_ADDR written during the run are ignored
    reg_read(REG_DBG_DATA, dbg_data);
    reg_read(REG_DBG_ADDR, data);
    sb_arm(SB_CHECK);
    clear_irq();
    start_run();
    reg_read(REG_STATUS, status);
    if (!status[STATUS_BUSY] && !status[STATUS_PENDING])
      check_error($sformatf("STATUS %h right after START shows neither BUSY nor PENDING", status));
    reg_write(REG_CTRL, 32'h1);
    reg_write(REG_DBG_ADDR, (32'd1 << 16) | 32'd7);
    reg_read(REG_STATUS, status);
    if (!status[STATUS_BUSY] && !status[STATUS_PENDING])
      check_error($sformatf("STATUS %h, the run was over before the DBG_ADDR write", status));
    if (!status[STATUS_DBG_VALID])
      check_error($sformatf("STATUS %h after a DBG_ADDR write during a run, DBG_VALID clear", status));
    reg_expect(REG_DBG_ADDR, data, "DBG_ADDR written during a run");
    finish_run("small run 2", 1'b0);
    reg_read(REG_STATUS, status);
    if (!status[STATUS_DBG_VALID])
      check_error($sformatf("STATUS %h after a run with a DBG_ADDR write ignored, DBG_VALID clear", status));
    reg_expect(REG_DBG_DATA, dbg_data, "DBG_DATA after a DBG_ADDR write during a run");
    check_accumulators(3, 1, "small run 2");

    // a readback and a START back to back: the run is unaffected, and the
    // readback returns the value that this run and the last one share
    sb_arm(SB_CHECK);
    clear_irq();
    irq_allowed = 1'b0;
    tickets[0] = u_ahb.post(REG_DBG_ADDR, 1'b1, (32'd1 << 16) | 32'd5, 3'b010, 0.0);
    tickets[1] = u_ahb.post(REG_CTRL, 1'b1, 32'h1, 3'b010, 0.0);
    u_ahb.wait_ticket(tickets[1]);
    finish_run("small with a readback at START", 1'b0);
    wait_readback(REG_DBG_ADDR);
    reg_expect(REG_DBG_DATA, acc_file[2048 + 5], "readback requested with START");

    // irq follows IRQ_STATUS and IRQ_ENABLE
    sb_arm(SB_CHECK);
    reg_write(REG_IRQ_STATUS, 32'h7);
    reg_write(REG_IRQ_ENABLE, 32'h0);
    start_run();
    wait_outputs_done("small run 3");
    wait_status_idle(20000, "small run 3");
    reg_expect(REG_IRQ_STATUS, 32'h1, "DONE with the interrupt disabled");
    if (irq !== 1'b0)
      check_error("irq high with IRQ_ENABLE zero");
    reg_write(REG_IRQ_ENABLE, 32'h6);
    hclk_wait(2);
    if (irq !== 1'b0)
      check_error("irq high with DONE masked");
    reg_write(REG_IRQ_ENABLE, 32'h1);
    hclk_wait(2);
    if (irq !== 1'b1)
      check_error("irq low with DONE set and enabled");
    reg_write(REG_IRQ_STATUS, 32'h6);
    reg_expect(REG_IRQ_STATUS, 32'h1, "DONE after writing ones to other causes");
    reg_write(REG_IRQ_STATUS, 32'h1);
    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing DONE");
    hclk_wait(2);
    if (irq !== 1'b0)
      check_error("irq high after DONE was cleared");
    sb_disarm();

    // error response on one beat: flagged, data still used
    u_axi.inject(u_axi.INJECT_SLVERR, 20);
    sb_arm(SB_CHECK);
    clear_irq();
    start_run();
    finish_run("small with one SLVERR beat", 1'b1);

    // wrong RID and wrong RLAST: flagged, and the run still ends
    u_axi.inject(u_axi.INJECT_RID, 25);
    sb_arm(SB_DISCARD);
    clear_irq();
    irq_allowed = 1'b1;
    reg_write(REG_CTRL, 32'h1);
    finish_unchecked_run("small with a wrong RID", 1'b1);
    u_axi.inject(u_axi.INJECT_DROP_RLAST, 30);
    sb_arm(SB_DISCARD);
    clear_irq();
    reg_write(REG_CTRL, 32'h1);
    finish_unchecked_run("small with a missing RLAST", 1'b1);
    u_axi.inject(u_axi.INJECT_EARLY_RLAST, 30);
    sb_arm(SB_DISCARD);
    clear_irq();
    reg_write(REG_CTRL, 32'h1);
    finish_unchecked_run("small with an early RLAST", 1'b1);
    u_axi.inject(u_axi.INJECT_NONE, 0);

    // summaries outside the slave's memory: SLVERR on every summary beat
    reg_write(REG_SUMMARY_BASE, 32'h0030_0000);
    sb_arm(SB_DISCARD);
    clear_irq();
    reg_write(REG_CTRL, 32'h1);
    finish_unchecked_run("small with summaries outside memory", 1'b1);

    // invalid configurations end at once with DONE and ERROR
    invalid_run(REG_GEOMETRY, (32'd6 << 16) | 32'd1, "width 1");
    invalid_run(REG_GEOMETRY, (32'd0 << 16) | 32'd8, "height 0");
    invalid_run(REG_GEOMETRY, (32'd3 << 16) | 32'd683, "2049 blocks");
    invalid_run(REG_FRAMES, 32'd1, "one frame");
    invalid_run(REG_FRAMES, 32'd65, "65 frames");

    // a clean run afterwards
    program_case();
    run_case("small after errors");
    check_accumulators(1, 0, "small after errors");
    reg_read(REG_RUN_CYCLES, data);
    $display("NOTE small: RUN_CYCLES %0d, measured at the ports %0d", data,
             sb_end_cycle - sb_start_cycle + 1);
    expect_counters(1'b1, "small after errors");

    // no references: the lanes get no jobs, so every accumulator stays zero,
    // and the frame types and descriptors are those of the case
    clear_references();
    sb_arm(SB_DESCRIPTORS);
    clear_irq();
    start_run();
    finish_run("small without references", 1'b0);
    if (sb_ofs_count != expect_ofs_count)
      check_error($sformatf("small without references: %0d offset words, expected %0d",
                            sb_ofs_count, expect_ofs_count));
    expect_counters(1'b0, "small without references");
    for (int half = 0; half < 2; half++) begin
      for (int position = half; position < case_blocks; position += 3) begin
        read_accumulator(half, position, data);
        if (data !== 32'h0)
          check_error($sformatf("small without references: accumulator half %0d position %0d reads %h",
                                half, position, data));
      end
    end
    load_case("small");
  endtask

  // --------------------------------------------------------------------------
  // stalls: back-pressure on both streams and on AXI
  // --------------------------------------------------------------------------
  task automatic test_stalls();
    load_case("small");
    program_case();
    timeout_scale = 4;
    u_axi.configure(1'b1, seed);
    u_ofs_sink.configure("fp_ofs", u_ofs_sink.READY_BURSTY, 60, 150, 0, seed);
    u_lch_sink.configure("fp_lch", u_lch_sink.READY_BURSTY, 50, 120, 0, seed + 1);
    run_case("small with stalls");
    if (u_ofs_sink.longest_low < 100 || u_lch_sink.longest_low < 100)
      check_error($sformatf("streams held off for at most %0d (fp_ofs) and %0d (fp_lch) cycles, expected 100 or more",
                            u_ofs_sink.longest_low, u_lch_sink.longest_low));
    check_accumulators(3, 0, "small with stalls");

    load_case("adversarial");
    program_case();
    u_ofs_sink.configure("fp_ofs", u_ofs_sink.READY_RANDOM, 30, 200, 0, seed + 2);
    u_lch_sink.configure("fp_lch", u_lch_sink.READY_RANDOM, 50, 0, 0, seed + 3);
    run_case("adversarial with stalls");
    check_accumulators(5, 2, "adversarial with stalls");

    load_case("scenecut");
    program_case();
    encoder_mode = 1'b1;
    u_ofs_sink.configure("fp_ofs", u_ofs_sink.READY_RANDOM, 70, 0, 0, seed + 4);
    u_lch_sink.configure("fp_lch", u_lch_sink.READY_RANDOM, 40, 0, 0, seed + 5);
    run_case("scenecut with encoder order");
    check_accumulators(3, 1, "scenecut with encoder order");

    // fp_lch held off after the launched anchor's descriptor, so the B
    // frames' descriptors back up
    encoder_mode = 1'b0;
    load_case("zerovec");
    program_case();
    u_ofs_sink.configure("fp_ofs", u_ofs_sink.READY_RANDOM, 50, 0, 0, seed + 6);
    u_lch_sink.configure("fp_lch", u_lch_sink.READY_ALWAYS, 100, 600, 1, seed + 7);
    run_case("zerovec with descriptors held off");
    if (u_lch_sink.longest_low < 100)
      check_error($sformatf("fp_lch held off for at most %0d cycles after the first descriptor",
                            u_lch_sink.longest_low));
    check_accumulators(2, 0, "zerovec with descriptors held off");
    sinks_normal();
  endtask

  // --------------------------------------------------------------------------
  // Single cases
  // --------------------------------------------------------------------------
  task automatic test_case(input string name);
    load_case(name);
    program_case();
    run_case(name);
    check_accumulators(readback_stride(512), 0, name);
  endtask

  // Results do not depend on BANKMAP. Both skews put two corners of every
  // four-corner bundle on one bank, so the lanes stall on their bundle queues,
  // and some stalls hold the oldest record of a slot table in the unpack or
  // ratio stage after its take has returned.
  task automatic test_width256();
    logic [31:0] bankmaps [2];
    string       what;
    bankmaps = '{32'h0000_000F, 32'h0000_00F0};
    test_case("width256");
    foreach (bankmaps[i]) begin
      what = $sformatf("width256 with BANKMAP %h", bankmaps[i]);
      reg_write(REG_BANKMAP, bankmaps[i]);
      run_case(what);
      check_accumulators(readback_stride(512), i + 1, what);
    end
  endtask

  task automatic test_adversarial();
    load_case("adversarial");
    program_case();
    run_case("adversarial");
    check_accumulators(1, 0, "adversarial");

    // again with the offset stream throttled, so the stall meets the takes
    u_ofs_sink.configure("fp_ofs", u_ofs_sink.READY_RANDOM, 25, 0, 0, seed);
    timeout_scale = 4;
    run_case("adversarial with a slow offset stream");
    check_accumulators(3, 2, "adversarial with a slow offset stream");
    sinks_normal();
  endtask

  // --------------------------------------------------------------------------
  // config_after_start: writes after START apply to the next run only
  // --------------------------------------------------------------------------
  task automatic test_config_after_start();
    logic [31:0] new_values [11];
    int          tickets [11];
    int          start_ticket;

    new_values[1]  = 32'h0004_0000;
    new_values[2]  = 32'h0008_0000;
    new_values[3]  = 32'h0000_0200;
    new_values[4]  = (32'd3 << 16) | 32'd5;
    new_values[5]  = 32'd3;
    new_values[6]  = 32'h0000_0505;
    new_values[7]  = 32'h0000_0101;
    new_values[8]  = 32'h0000_00F1;
    new_values[9]  = 32'h0000_0001;

    load_case("small");
    program_case();
    sb_arm(SB_CHECK);
    clear_irq();
    irq_allowed = 1'b0;

    // START, then every configuration register back to back
    start_ticket = u_ahb.post(REG_CTRL, 1'b1, 32'h1, 3'b010, 0.0);
    for (int i = 1; i <= 9; i++)
      tickets[i] = u_ahb.post(writable[i].addr, 1'b1, new_values[i], 3'b010, 0.0);
    u_ahb.wait_ticket(tickets[9]);
    if (u_ahb.result_error[start_ticket % u_ahb.RING])
      check_error("START followed by configuration writes got an ERROR response");
    for (int i = 1; i <= 9; i++)
      if (u_ahb.result_error[tickets[i] % u_ahb.RING])
        check_error($sformatf("write of %h after START got an ERROR response", writable[i].addr));

    finish_run("small with writes after START", 1'b0);
    check_accumulators(1, 0, "small with writes after START");
    for (int i = 1; i <= 9; i++)
      reg_expect(writable[i].addr, new_values[i] & writable[i].mask, "value written after START");

    // writes in the middle of a run do not reach it either
    program_case();
    sb_arm(SB_CHECK);
    clear_irq();
    start_run();
    wait_axi_beats(u_axi.beat_count + 40, "small with writes during the run");
    for (int i = 1; i <= 9; i++)
      tickets[i] = u_ahb.post(writable[i].addr, 1'b1, new_values[i], 3'b010, 0.0);
    u_ahb.wait_ticket(tickets[9]);
    finish_run("small with writes during the run", 1'b0);
    check_accumulators(4, 3, "small with writes during the run");
  endtask

  // --------------------------------------------------------------------------
  // gop_after_start: GOP_MAX written after START applies to the next run only
  // --------------------------------------------------------------------------
  // The case runs with GOP_MAX 2. A run that took 0 (mini-GOPs of up to four
  // frames) or 1 (no B frames) would decide other frame types.
  task automatic test_gop_after_start();
    logic [31:0] options;
    logic [31:0] changed [2];
    int          tickets [2];

    load_case("gop2");
    options = 32'hFFFF_FFFF;
    for (int i = 0; i + 1 < MAX_CONFIG && config_words[i] != 32'hFFFF_FFFF; i += 2)
      if (config_words[i] == 32'(REG_OPTIONS))
        options = config_words[i + 1];
    if (options[2:1] != 2'd2)
      fail_now($sformatf("case gop2 sets OPTIONS to %h, expected GOP_MAX 2", options));
    changed[0] = {options[31:3], 2'd0, options[0]};
    changed[1] = {options[31:3], 2'd1, options[0]};

    // START and the OPTIONS write back to back
    for (int i = 0; i < 2; i++) begin
      string what;
      what = $sformatf("gop2 with GOP_MAX %0d written after START", changed[i][2:1]);
      program_case();
      sb_arm(SB_CHECK);
      clear_irq();
      irq_allowed = 1'b0;
      tickets[0] = u_ahb.post(REG_CTRL, 1'b1, 32'h1, 3'b010, 0.0);
      tickets[1] = u_ahb.post(REG_OPTIONS, 1'b1, changed[i], 3'b010, 0.0);
      u_ahb.wait_ticket(tickets[1]);
      if (u_ahb.result_error[tickets[0] % u_ahb.RING] || u_ahb.result_error[tickets[1] % u_ahb.RING])
        check_error({what, ": ERROR response"});
      finish_run(what, 1'b0);
      check_accumulators(1, 0, what);
      reg_expect(REG_OPTIONS, changed[i], {what, ": OPTIONS"});
    end

    // a write in the middle of the run
    program_case();
    sb_arm(SB_CHECK);
    clear_irq();
    start_run();
    wait_axi_beats(u_axi.beat_count + 20, "gop2 with GOP_MAX written during the run");
    reg_write(REG_OPTIONS, changed[1]);
    finish_run("gop2 with GOP_MAX written during the run", 1'b0);
    check_accumulators(3, 1, "gop2 with GOP_MAX written during the run");

    // the value from before is taken again
    program_case();
    run_case("gop2 after the writes");
    check_accumulators(1, 0, "gop2 after the writes");
  endtask

  // --------------------------------------------------------------------------
  // resets: each domain alone and both together, in mid-traffic
  // --------------------------------------------------------------------------
  // Asserts the core reset at a random point of the current cycle, posts a
  // START whose address phase is the first fabric cycle after the release,
  // and re-arms the scoreboard for the run it starts.
  task automatic core_reset_then_start(output int start_ticket);
    realtime edge_time;
    realtime release_time;
    real     fraction;
    fraction = random_fraction();
    @(posedge clk);
    edge_time = $realtime;
    #(fraction * clk_period);
    core_reset_begin();
    release_time = edge_time + (CORE_RESET_CYCLES + 1) * clk_period;
    fork
      core_reset_release(CORE_RESET_CYCLES);
    join_none
    sb_arm(SB_CHECK);
    start_ticket = u_ahb.post(REG_CTRL, 1'b1, 32'h1, 3'b010, release_time);
  endtask

  // End of the run that follows an aborted one
  task automatic finish_after_abort(input int start_ticket, input logic [31:0] run_cycles_before,
                                    input string what);
    logic [31:0] status;
    u_ahb.wait_ticket(start_ticket);
    if (u_ahb.result_error[start_ticket % u_ahb.RING])
      check_error($sformatf("%s: START after the core reset got an ERROR response", what));
    reg_read(REG_STATUS, status);
    if (!status[STATUS_BUSY] && !status[STATUS_PENDING] && !sb_started)
      check_error($sformatf("%s: STATUS %h, START after the core reset was not taken", what, status));
    reg_read(REG_IRQ_STATUS, status);
    if (status !== 32'h4)
      check_error($sformatf("%s: IRQ_STATUS %h after the aborted run, expected ABORTED only", what, status));
    reg_expect(REG_RUN_CYCLES, run_cycles_before, {what, ": RUN_CYCLES after the aborted run"});
    reg_write(REG_IRQ_STATUS, 32'h4);
    hclk_wait(1);
    if (irq !== 1'b0)
      check_error($sformatf("%s: irq high after clearing ABORTED", what));
    irq_allowed = sb_done;
    finish_run(what, 1'b0);
  endtask

  task automatic test_resets();
    logic [31:0] status;
    logic [31:0] run_cycles;
    int          ticket;
    int          tickets [6];
    int          ar_after;

    load_case("small");
    program_case();

    // long core reset with a START inside it: held pending, then delivered
    core_reset_assert(random_fraction());
    sb_arm(SB_CHECK);
    hclk_wait(6);
    reg_read(REG_STATUS, status);
    if (!status[STATUS_CORE_RESET])
      check_error($sformatf("STATUS %h during a core reset, CORE_RESET clear", status));
    clear_irq();
    irq_allowed = 1'b0;
    reg_write(REG_CTRL, 32'h1);
    reg_read(REG_STATUS, status);
    if (!status[STATUS_PENDING] || status[STATUS_BUSY])
      check_error($sformatf("STATUS %h after START in a core reset, expected PENDING", status));
    core_reset_release(60);
    finish_run("START during a core reset", 1'b0);
    reg_expect(REG_STATUS, 32'h0, "STATUS after the pending run");
    check_accumulators(4, 0, "START during a core reset");

    // core reset alone in mid-burst, START in the first fabric cycle after it
    sb_arm(SB_CHECK);
    clear_irq();
    start_run();
    wait_mid_burst(u_axi.beat_count + 24, "core reset in mid-burst");
    reg_read(REG_RUN_CYCLES, run_cycles);
    core_reset_then_start(ticket);
    finish_after_abort(ticket, run_cycles, "run after a core reset in mid-burst");
    check_accumulators(4, 1, "run after a core reset in mid-burst");

    // core reset alone in mid-stream
    u_ofs_sink.configure("fp_ofs", u_ofs_sink.READY_RANDOM, 40, 0, 0, seed);
    sb_arm(SB_CHECK);
    clear_irq();
    start_run();
    wait_offsets(expect_ofs_count / 2, "core reset in mid-stream");
    reg_read(REG_RUN_CYCLES, run_cycles);
    core_reset_then_start(ticket);
    finish_after_abort(ticket, run_cycles, "run after a core reset in mid-stream");
    check_accumulators(4, 2, "run after a core reset in mid-stream");
    sinks_normal();

    // fabric reset alone in mid-run: the run ends, DONE is not reported, and a
    // START while it finishes is ignored
    sb_arm(SB_CHECK);
    clear_irq();
    start_run();
    wait_mid_burst(u_axi.beat_count + 30, "fabric reset in mid-run");
    u_ahb.request_reset(FABRIC_RESET_CYCLES);
    tickets[0] = u_ahb.post(REG_IRQ_ENABLE, 1'b1, 32'h5, 3'b010, 0.0);
    tickets[1] = u_ahb.post(REG_ID, 1'b0, '0, 3'b010, 0.0);
    tickets[2] = u_ahb.post(REG_IRQ_ENABLE, 1'b0, '0, 3'b010, 0.0);
    tickets[3] = u_ahb.post(REG_CTRL, 1'b1, 32'h1, 3'b010, 0.0);
    tickets[4] = u_ahb.post(REG_STATUS, 1'b0, '0, 3'b010, 0.0);
    u_ahb.wait_ticket(tickets[4]);
    if (u_ahb.result_data[tickets[4] % u_ahb.RING] !== 32'h1)
      check_error($sformatf("STATUS %h after a fabric reset in mid-run, expected BUSY only",
                            u_ahb.result_data[tickets[4] % u_ahb.RING]));
    if (u_ahb.result_data[tickets[1] % u_ahb.RING] !== ID_VALUE
        || u_ahb.result_error[tickets[1] % u_ahb.RING])
      check_error($sformatf("ID read in the first cycle after hresetn: %h",
                            u_ahb.result_data[tickets[1] % u_ahb.RING]));
    if (u_ahb.result_data[tickets[2] % u_ahb.RING] !== 32'h5)
      check_error($sformatf("IRQ_ENABLE written in the first cycle after hresetn reads %h",
                            u_ahb.result_data[tickets[2] % u_ahb.RING]));
    wait_outputs_done("run across a fabric reset");
    ar_after = u_axi.ar_count;
    wait_status_idle(20000, "run across a fabric reset");
    clk_wait(400);
    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after a run across a fabric reset");
    reg_expect(REG_STATUS, 32'h0, "STATUS after a run across a fabric reset");
    if (u_axi.ar_count != ar_after)
      check_error("a START written while the old run finished was taken after a fabric reset");
    sb_disarm();
    reg_write(REG_IRQ_ENABLE, 32'h0);
    check_reset_values("after a fabric reset", 1'b0);
    program_case();
    run_case("run after a fabric reset");
    check_accumulators(4, 3, "run after a fabric reset");

    // both resets together in mid-run
    sb_arm(SB_CHECK);
    clear_irq();
    start_run();
    wait_mid_burst(u_axi.beat_count + 40, "both resets in mid-run");
    fork
      core_reset(CORE_RESET_CYCLES, random_fraction());
      begin
        u_ahb.request_reset(FABRIC_RESET_CYCLES);
        hclk_wait(2);
        u_ahb.drive_in_reset = 1'b1;
        tickets[0] = u_ahb.post(REG_IRQ_ENABLE, 1'b1, 32'h7, 3'b010, 0.0);
        tickets[1] = u_ahb.post(REG_CTRL, 1'b1, 32'h1, 3'b010, 0.0);
        u_ahb.wait_ticket(tickets[1]);
        u_ahb.drive_in_reset = 1'b0;
        if (!u_ahb.result_lost[tickets[1] % u_ahb.RING])
          check_error("transfers in hresetn were not all issued during the reset");
        ticket = u_ahb.post(REG_ID, 1'b0, '0, 3'b010, 0.0);
        u_ahb.wait_ticket(ticket);
      end
    join
    if (u_ahb.result_data[ticket % u_ahb.RING] !== ID_VALUE)
      check_error($sformatf("ID read in the first cycle after both resets: %h",
                            u_ahb.result_data[ticket % u_ahb.RING]));
    reg_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE written during hresetn");
    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after both resets");
    ar_after = u_axi.ar_count;
    clk_wait(300);
    if (u_axi.ar_count != ar_after)
      check_error("AXI reads after both resets without a START");
    wait_status_idle(2000, "both resets");
    check_reset_values("after both resets", 1'b1);
    program_case();
    run_case("run after both resets");
    check_accumulators(4, 0, "run after both resets");
  endtask

  // --------------------------------------------------------------------------
  // resets: each cycle offset of the START and DONE crossings
  // --------------------------------------------------------------------------
  // START at a known time, and the edge that ends its data phase
  task automatic timed_start(output realtime data_edge, output int ticket);
    realtime edge_time;
    @(posedge hclk);
    edge_time = $realtime;
    #(0.1);
    ticket    = u_ahb.post(REG_CTRL, 1'b1, 32'h1, 3'b010, 0.0);
    data_edge = edge_time + 3 * hclk_period;
  endtask

  // A START near a core reset is either delivered or reported ABORTED.
  string crossing_outcomes;

  task automatic settle_core_reset(input int offset);
    logic [31:0] status;
    logic [31:0] causes;
    bit          started;
    string       what;
    what = $sformatf("core reset at START offset %0d", offset);
    hclk_wait(60);
    reg_read(REG_STATUS, status);
    reg_read(REG_IRQ_STATUS, causes);
    started = sb_started || status[STATUS_BUSY] || status[STATUS_PENDING];
    if (started && causes[IRQ_ABORTED])
      check_error($sformatf("%s: ABORTED reported and the START still delivered (STATUS %h)", what, status));
    if (!started && !causes[IRQ_ABORTED])
      check_error($sformatf("%s: START neither delivered nor reported ABORTED (IRQ_STATUS %h)", what, causes));
    if (causes[IRQ_DONE] || causes[IRQ_ERROR])
      check_error($sformatf("%s: IRQ_STATUS %h", what, causes));
    if (!started && !status[STATUS_ABORTED])
      check_error($sformatf("%s: STATUS %h after the aborted run, ABORTED clear", what, status));
    crossing_outcomes = {crossing_outcomes, started ? "D" : "A"};
    reg_write(REG_IRQ_STATUS, 32'h7);
    hclk_wait(1);
    if (started) begin
      irq_allowed = sb_done;
      finish_run({what, ", delivered run"}, 1'b0);
    end else begin
      run_case({what, ", new run"});
    end
    reg_read(REG_STATUS, status);
    if (status !== 32'h0 && status !== 32'h8)
      check_error($sformatf("%s: STATUS %h after the next run", what, status));
  endtask

  // Starts a run of words_offsets offset words and words_descriptors
  // descriptors, and asserts the core reset inside the clk cycle that begins
  // offset cycles after the edge that accepts the last of them.
  task automatic core_reset_after_words(input int offset, input int mode, input int words_offsets,
                                        input int words_descriptors, input string what);
    longint limit;
    sb_arm(mode);
    clear_irq();
    start_run();
    if (mode == SB_DISCARD)
      irq_allowed = 1'b1;
    limit = clk_cycle + run_timeout();
    wait ((sb_ofs_count >= words_offsets && sb_lch_count >= words_descriptors) || clk_cycle > limit);
    if (clk_cycle > limit)
      fail_now($sformatf("%s: %0d/%0d offset words and %0d/%0d descriptors after %0d core cycles",
                         what, sb_ofs_count, words_offsets, sb_lch_count, words_descriptors,
                         run_timeout()));
    #((offset + random_fraction()) * clk_period - ($realtime - sb_last_word_time));
    core_reset_begin();
    core_reset_release(CORE_RESET_CYCLES);
  endtask

  task automatic wait_core_ready(input string what, output logic [31:0] status);
    longint limit;
    limit = clk_cycle + 4000;
    do begin
      reg_read(REG_STATUS, status);
      if (clk_cycle > limit)
        fail_now($sformatf("%s: STATUS %h, core not ready and idle after 4000 core cycles", what, status));
    end while (status[STATUS_CORE_RESET] || status[STATUS_BUSY] || status[STATUS_PENDING]);
  endtask

  // A core reset near the end of a run gives ABORTED alone with the counters
  // kept, or DONE (and ERROR for a run with one) with the run's own counters.
  // The kept counters are those read after the previous run, so a wrong
  // capture is reported once and not again at the next abort.
  task automatic judge_core_reset(input string what, input bit run_error, input logic [31:0] run_cycles,
                                  input logic [31:0] stall_cycles, inout logic [31:0] kept_run_cycles,
                                  inout logic [31:0] kept_stall_cycles);
    logic [31:0] status;
    logic [31:0] causes;
    logic [31:0] run_seen;
    logic [31:0] stall_seen;
    logic [31:0] done;
    string       done_text;
    bit          right;
    wait_core_ready(what, status);
    reg_read(REG_IRQ_STATUS, causes);
    reg_read(REG_RUN_CYCLES, run_seen);
    reg_read(REG_STALL_CYCLES, stall_seen);
    done      = run_error ? 32'h3 : 32'h1;
    done_text = "DONE alone";
    if (run_error)
      done_text = "DONE and ERROR";
    right = (causes === 32'h4 && status[STATUS_ABORTED] === 1'b1
             && run_seen === kept_run_cycles && stall_seen === kept_stall_cycles)
            || (causes === done && status[STATUS_ABORTED] === 1'b0
                && run_seen === run_cycles && stall_seen === stall_cycles);
    if (!right)
      check_error($sformatf("%s: IRQ_STATUS %h, STATUS %h, RUN_CYCLES %0d, STALL_CYCLES %0d; expected ABORTED alone with %0d and %0d kept, or %s with %0d and %0d",
                            what, causes, status, run_seen, stall_seen, kept_run_cycles, kept_stall_cycles,
                            done_text, run_cycles, stall_cycles));
    crossing_outcomes = {crossing_outcomes, !right ? $sformatf("%0h", causes[3:0])
                                            : causes == 32'h4 ? "A" : "D"};
    kept_run_cycles   = run_seen;
    kept_stall_cycles = stall_seen;
    reg_write(REG_IRQ_STATUS, 32'h7);
  endtask

  // Core resets near the end of runs that report ERROR. The first run reads
  // two blocks and two frames outside the slave's memory, so every beat
  // returns SLVERR. The second has an invalid configuration, and its reset is
  // swept over the START in steps of half a clk cycle.
  task automatic test_error_crossing();
    logic [31:0] run_cycles;
    logic [31:0] stall_cycles;
    logic [31:0] kept_run_cycles;
    logic [31:0] kept_stall_cycles;
    int          words_offsets;
    int          words_descriptors;
    realtime     data_edge;
    realtime     assert_time;
    int          ticket;
    longint      at_ports;
    logic [31:0] status;

    // every beat in error
    reg_write(REG_SUMMARY_BASE, 32'h0030_0000);
    reg_write(REG_RECORD_BASE, 32'h0030_0000);
    reg_write(REG_GEOMETRY, (32'd1 << 16) | 32'd2);
    reg_write(REG_FRAMES, 32'd2);
    sb_arm(SB_DISCARD);
    clear_irq();
    irq_allowed = 1'b1;
    reg_write(REG_CTRL, 32'h1);
    finish_unchecked_run("two blocks with AXI errors", 1'b1);
    words_offsets     = sb_ofs_count;
    words_descriptors = sb_lch_count;
    reg_read(REG_RUN_CYCLES, run_cycles);
    reg_read(REG_STALL_CYCLES, stall_cycles);
    at_ports = sb_last_word_cycle - sb_start_cycle + 1;
    $display("NOTE two blocks with AXI errors: %0d offset words, %0d descriptors, RUN_CYCLES %0d, STALL_CYCLES %0d",
             words_offsets, words_descriptors, run_cycles, stall_cycles);
    if (words_offsets + words_descriptors == 0)
      fail_now("two blocks with AXI errors: no stream words");

    // bracketed as in expect_counters, for a height of one row
    if (longint'(run_cycles) < at_ports || longint'(run_cycles) > at_ports + 256 + 2
        || stall_cycles > run_cycles)
      check_error($sformatf("two blocks with AXI errors: RUN_CYCLES %0d and STALL_CYCLES %0d for %0d cycles seen at the ports",
                            run_cycles, stall_cycles, at_ports));

    crossing_outcomes = "";
    kept_run_cycles   = run_cycles;
    kept_stall_cycles = stall_cycles;
    for (int offset = 0; offset < 40; offset++) begin
      string what;
      what = $sformatf("core reset at DONE offset %0d with AXI errors", offset);
      core_reset_after_words(offset, SB_DISCARD, words_offsets, words_descriptors, what);
      judge_core_reset(what, 1'b1, run_cycles, stall_cycles, kept_run_cycles, kept_stall_cycles);
    end
    $display("NOTE core reset at DONE offsets 0..39 with AXI errors: %s (D done, A aborted, a digit the IRQ_STATUS of a wrong outcome)",
             crossing_outcomes);

    // invalid configuration, W = 1
    reg_write(REG_GEOMETRY, (32'd1 << 16) | 32'd1);
    reg_write(REG_FRAMES, 32'd4);
    sb_arm(SB_DISCARD);
    clear_irq();
    irq_allowed = 1'b1;
    reg_write(REG_CTRL, 32'h1);
    finish_unchecked_run("invalid configuration", 1'b1);
    reg_read(REG_RUN_CYCLES, run_cycles);
    reg_read(REG_STALL_CYCLES, stall_cycles);
    $display("NOTE invalid configuration: RUN_CYCLES %0d, STALL_CYCLES %0d", run_cycles, stall_cycles);
    if (run_cycles !== 32'd2 || stall_cycles !== 32'd0)
      check_error($sformatf("invalid configuration: RUN_CYCLES %0d and STALL_CYCLES %0d, expected 2 and 0",
                            run_cycles, stall_cycles));

    // The sweep's DONE is judged against the stated 2 and 0, and an abort
    // against the counters that the registers held before it.
    crossing_outcomes = "";
    kept_run_cycles   = run_cycles;
    kept_stall_cycles = stall_cycles;
    run_cycles        = 32'd2;
    stall_cycles      = 32'd0;
    for (int step = -4; step < 80; step++) begin
      string what;
      what = $sformatf("core reset %0.2f ns after the data phase of an invalid START",
                       step * clk_period / 2.0);
      sb_arm(SB_DISCARD);
      clear_irq();
      irq_allowed = 1'b1;
      timed_start(data_edge, ticket);
      assert_time = clear_of_clk_edges(data_edge + step * clk_period / 2.0);
      #(assert_time - $realtime);
      core_reset_begin();
      core_reset_release(CORE_RESET_CYCLES);
      judge_core_reset(what, 1'b1, run_cycles, stall_cycles, kept_run_cycles, kept_stall_cycles);
    end
    $display("NOTE core reset -2..39.5 cycles after an invalid START: %s (D done, A aborted, a digit the IRQ_STATUS of a wrong outcome)",
             crossing_outcomes);

    // The bench cannot tell whether the last invalid run came after its
    // reset, so one more core reset sets the sequence number to 0 before the
    // case runs checked.
    core_reset(CORE_RESET_CYCLES, random_fraction());
    wait_core_ready("small after the error crossings", status);
    program_case();
    run_case("small after the error crossings");
    expect_counters(1'b1, "small after the error crossings");
  endtask

  task automatic test_reset_crossing();
    realtime     data_edge;
    realtime     assert_time;
    int          ticket;
    bit          started;
    logic [31:0] run_cycles;
    logic [31:0] stall_cycles;
    logic [31:0] kept_run_cycles;
    logic [31:0] kept_stall_cycles;

    load_case("small");
    program_case();

    // core reset from 6 cycles before to 14 cycles after the START write
    crossing_outcomes = "";
    for (int offset = -6; offset <= 14; offset++) begin
      clear_irq();
      sb_arm(SB_CHECK);
      irq_allowed = 1'b0;
      timed_start(data_edge, ticket);
      assert_time = clear_of_clk_edges(data_edge + offset * clk_period + random_fraction() * clk_period);
      #(assert_time - $realtime);
      core_reset_begin();
      sb_arm(SB_CHECK);
      core_reset_release(CORE_RESET_CYCLES);
      settle_core_reset(offset);
      check_accumulators(16, offset & 15, $sformatf("core reset at START offset %0d", offset));
    end
    $display("NOTE core reset at START offsets -6..14: %s (D delivered, A aborted)", crossing_outcomes);
    crossing_outcomes = "";

    // fabric reset sampled from the START's data edge to 8 cycles later
    for (int offset = 0; offset <= 8; offset++) begin
      string what;
      what = $sformatf("fabric reset at START offset %0d", offset);
      program_case();
      clear_irq();
      sb_arm(SB_CHECK);
      irq_allowed = 1'b0;
      timed_start(data_edge, ticket);
      #(data_edge + (offset - 1) * hclk_period - 1.0 - $realtime);
      u_ahb.request_reset(FABRIC_RESET_CYCLES);
      ticket = u_ahb.post(REG_ID, 1'b0, '0, 3'b010, 0.0);
      u_ahb.wait_ticket(ticket);
      if (u_ahb.result_data[ticket % u_ahb.RING] !== ID_VALUE)
        check_error($sformatf("%s: ID read in the first cycle after hresetn: %h", what,
                              u_ahb.result_data[ticket % u_ahb.RING]));
      wait_clk_until_started(300, started);
      crossing_outcomes = {crossing_outcomes, started ? "D" : "L"};
      if (started)
        wait_outputs_done(what);
      wait_status_idle(20000, what);
      hclk_wait(10);
      reg_expect(REG_IRQ_STATUS, 32'h0, {what, ": IRQ_STATUS"});
      sb_disarm();
      program_case();
      run_case({what, ", next run"});
    end
    check_accumulators(8, 5, "after the fabric resets");
    $display("NOTE fabric reset at START offsets 0..8: %s (D delivered, L lost)", crossing_outcomes);

    // core reset in each cycle from the last output word to 39 cycles later
    expected_counters(1'b1, run_cycles, stall_cycles, "core reset at DONE");
    reg_read(REG_RUN_CYCLES, kept_run_cycles);
    reg_read(REG_STALL_CYCLES, kept_stall_cycles);
    crossing_outcomes = "";
    for (int offset = 0; offset < 40; offset++) begin
      string what;
      what = $sformatf("core reset at DONE offset %0d", offset);
      core_reset_after_words(offset, SB_CHECK, expect_ofs_count, expect_lch_count, what);
      judge_core_reset(what, 1'b0, run_cycles, stall_cycles, kept_run_cycles, kept_stall_cycles);
    end
    run_case("run after the DONE crossings");
    $display("NOTE core reset at DONE offsets 0..39: %s (D done, A aborted, a digit the IRQ_STATUS of a wrong outcome)",
             crossing_outcomes);

    // fabric reset in each cycle from the last output word to 12 cycles later
    for (int offset = 0; offset <= 12; offset++) begin
      string what;
      what = $sformatf("fabric reset at DONE offset %0d", offset);
      sb_arm(SB_CHECK);
      clear_irq();
      start_run();
      wait_outputs_done(what);
      hclk_wait(offset);
      u_ahb.reset(FABRIC_RESET_CYCLES);
      wait_status_idle(20000, what);
      sb_disarm();
      program_case();
    end
    run_case("run after the fabric resets at DONE");
    check_accumulators(4, 1, "after the DONE crossings");

    test_error_crossing();
  endtask

  // --------------------------------------------------------------------------
  // Test selection
  // --------------------------------------------------------------------------
  task automatic run_test(input string name);
    case (name)
      "workload":           test_workload();
      "small":              test_small();
      "stalls":             test_stalls();
      "adversarial":        test_adversarial();
      "scenecut":           test_case("scenecut");
      "zerovec":            test_case("zerovec");
      "width256":           test_width256();
      "uncoded":            test_case("uncoded");
      "gop_max": begin
        test_case("gop1");
        test_case("gop2");
        test_case("gop3");
        test_case("gop2_uncoded");
      end
      "gop_after_start":    test_gop_after_start();
      "config_after_start": test_config_after_start();
      "resets": begin
        test_resets();
        test_reset_crossing();
      end
      default:              fail_now({"unknown test ", name});
    endcase
  endtask

  // ==========================================================================
  // Sequencing and watchdog
  // ==========================================================================
  real watchdog_us;

  initial begin
    errors      = 0;
    first_error = "";
    rst_n       = 1'b1;
    test_name   = "small";
    seed        = 1;
    case_root   = "tests/cases";
    watchdog_us = 0.0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    random_state = 32'h6A09_E667 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 1;
    $timeformat(-9, 2, " ns", 0);

    // power-on: hresetn low from the start, rst_n asserted asynchronously
    // once the models' own initial values are in place
    #(0.5);
    sinks_normal();
    core_reset_begin();
    core_reset_release(CORE_RESET_CYCLES);
    while (!hresetn)
      @(posedge hclk);
    hclk_wait(4);

    $display("NOTE test %s seed %0d", test_name, seed);
    run_test(test_name);
    finish_bench();
  end

  initial begin
    real limit;
    #(1.0);
    limit = watchdog_us > 0.0 ? watchdog_us : default_watchdog_us(test_name);
    #(limit * 1000.0);
    fail_now($sformatf("watchdog: test %s still running after %0.0f us", test_name, limit));
  end

  // Stop early once the bench models have seen many protocol errors.
  always @(posedge clk) begin
    if (errors + model_errors() > 50)
      fail_now($sformatf("too many errors, first: %s", errors > 0 ? first_error : model_first_error()));
  end

endmodule
