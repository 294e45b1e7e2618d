// ============================================================================
// latency_tb.sv : record read to accumulator write, B and P pass
// ============================================================================

`timescale 1ns/1ps

module latency_tb;

  localparam real CLK_PERIOD  = 0.9;
  localparam real HCLK_PERIOD = 2.5;
  localparam real HCLK_PHASE  = 0.37;
  localparam real DRIVE_DELAY = 0.1;

  localparam int  LIMIT        = 22;
  localparam int  AXI_LATENCY  = 8;
  localparam int  RUN_TIMEOUT  = 20000;

  localparam logic [11:0] REG_CTRL         = 12'h000;
  localparam logic [11:0] REG_IRQ_STATUS   = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE   = 12'h00C;
  localparam logic [11:0] REG_SUMMARY_BASE = 12'h010;
  localparam logic [11:0] REG_RECORD_BASE  = 12'h014;
  localparam logic [11:0] REG_FRAME_STRIDE = 12'h018;
  localparam logic [11:0] REG_GEOMETRY     = 12'h01C;
  localparam logic [11:0] REG_FRAMES       = 12'h020;
  localparam logic [11:0] REG_OPTIONS      = 12'h030;

  // One row of two blocks and three frames, so that frame 1 is a B frame
  // and frame 2 the P anchor. Block 0 has a zero list-0 vector, block 1 no
  // reference, so block 0 makes the only add of each pass.
  localparam int          WIDTH        = 2;
  localparam int          HEIGHT       = 1;
  localparam int          FRAMES       = 3;
  localparam logic [31:0] SUMMARY_BASE = 32'h0000_0000;
  localparam logic [31:0] RECORD_BASE  = 32'h0000_1000;
  localparam logic [31:0] FRAME_STRIDE = 32'h0000_4000;

  localparam logic [1:0]  TYPE_P = 2'd1;
  localparam logic [1:0]  TYPE_B = 2'd2;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;
  int   cycle;

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = !clk;
  end

  initial begin
    hclk = 1'b0;
    #(HCLK_PHASE);
    forever #(HCLK_PERIOD / 2) hclk = !hclk;
  end

  initial
    cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic [3:0]   m_axi_arid;
  logic [31:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic         m_axi_arvalid;
  logic [255:0] m_axi_rdata;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;

  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [31:0]  ahb_hwdata;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         irq;

  malaita_rc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (),
    .m_axi_arburst (),
    .m_axi_arcache (),
    .m_axi_arprot  (),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (1'b1),
    .m_axi_rid     (4'd0),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (2'd0),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .fp_ofs_data   (),
    .fp_ofs_valid  (),
    .fp_ofs_ready  (1'b1),
    .fp_lch_data   (),
    .fp_lch_valid  (),
    .fp_lch_ready  (1'b1),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      ()
  );

  // ==========================================================================
  // DRAM image
  // ==========================================================================

  logic [255:0] memory [int];

  function automatic logic [63:0] record(input logic [15:0] intra, input logic [15:0] inter,
                                         input logic [1:0] list_select);
    return {7'd0, 8'd0, 7'd0, 8'd0, list_select, inter, intra};
  endfunction

  task automatic build_image();
    for (int frame = 0; frame < FRAMES; frame++) begin
      memory[(SUMMARY_BASE >> 5) + frame] = {192'd0, 32'd400, 32'd2000};
      memory[(RECORD_BASE + frame * FRAME_STRIDE) >> 5] =
        {128'd0, record(16'd1000, 16'd200, 2'd3), record(16'd1000, 16'd200, 2'd0)};
    end
  endtask

  // ==========================================================================
  // AXI read slave
  // ==========================================================================

  // Bursts are queued at the address handshake and answered in order, the
  // first beat AXI_LATENCY cycles later and then one beat per cycle.
  int burst_beat   [$];
  int burst_length [$];
  int burst_due    [$];
  int beat;

  initial begin
    m_axi_rvalid = 1'b0;
    m_axi_rlast  = 1'b0;
    m_axi_rdata  = '0;
    beat         = 0;
  end

  always @(posedge clk) begin
    if (m_axi_arvalid === 1'b1) begin
      burst_beat.push_back(int'(m_axi_araddr >> 5));
      burst_length.push_back(int'(m_axi_arlen) + 1);
      burst_due.push_back(cycle + AXI_LATENCY);
    end

    if (m_axi_rvalid && m_axi_rready === 1'b1) begin
      if (m_axi_rlast) begin
        void'(burst_beat.pop_front());
        void'(burst_length.pop_front());
        void'(burst_due.pop_front());
        beat = 0;
      end else begin
        beat++;
      end
    end

    if (burst_beat.size() > 0 && cycle >= burst_due[0]) begin
      int address;
      address = burst_beat[0] + beat;
      m_axi_rvalid <= 1'b1;
      m_axi_rlast  <= beat == burst_length[0] - 1;
      m_axi_rdata  <= memory.exists(address) ? memory[address] : '0;
    end else begin
      m_axi_rvalid <= 1'b0;
      m_axi_rlast  <= 1'b0;
    end
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  initial begin
    ahb_hsel   = 1'b0;
    ahb_haddr  = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = '0;
  end

  task automatic ahb_access(input logic [11:0] address, input bit write, input logic [31:0] data,
                            output logic [31:0] read_data);
    @(posedge hclk);
    #(DRIVE_DELAY);
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;

    @(posedge hclk);
    #(DRIVE_DELAY);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;

    @(posedge hclk);
    while (ahb_hreadyout !== 1'b1)
      @(posedge hclk);
    if (ahb_hresp !== 1'b0)
      fail($sformatf("ERROR response at address %h", address));
    read_data = ahb_hrdata;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    ahb_access(address, 1'b1, data, unused);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    ahb_access(address, 1'b0, '0, data);
  endtask

  // ==========================================================================
  // Record reads and accumulator writes
  // ==========================================================================

  // Both are taken at the clock edge where the macro samples its enable, so
  // the difference counts clock edges from the read to the write.
  int read_cycle;
  bit armed;
  bit [1:0] armed_type;
  bit armed_half;
  int latency_b;
  int latency_p;

  initial begin
    armed     = 1'b0;
    latency_b = -1;
    latency_p = -1;
  end

  function automatic void record_read(input int buffer, input logic [5:0] address);
    if (armed || address != 0)
      return;
    if (dut.pass_type !== TYPE_B && dut.pass_type !== TYPE_P) begin
      fail($sformatf("record buffer %0d read in a pass of type %0d", buffer, dut.pass_type));
      return;
    end
    armed      = 1'b1;
    armed_type = dut.pass_type;
    armed_half = dut.pass_prev_half;
    read_cycle = cycle;
  endfunction

  function automatic void accumulator_write(input int bank, input logic [6:0] word, input logic [63:0] mask);
    logic [63:0] add_mask;
    int          latency;
    add_mask = armed_half ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
    if (!armed || mask !== add_mask)
      return;
    latency = cycle - read_cycle;
    // Position 0 is word 0 of bank 0 under every bank map
    if (bank != 0 || word != 7'd0)
      fail($sformatf("first add of block 0 went to bank %0d word %0d", bank, word));
    $display("%s pass: record read at cycle %0d, accumulator write at cycle %0d in bank %0d",
             armed_type == TYPE_B ? "B" : "P", read_cycle, cycle, bank);
    if (armed_type == TYPE_B)
      latency_b = latency;
    else
      latency_p = latency;
    armed = 1'b0;
  endfunction

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_record_watch
    always @(posedge clk) begin
      if (dut.u_records.g_buffer[buffer].u_record_ram.u_macro.ce_in === 1'b1 &&
          dut.u_records.g_buffer[buffer].u_record_ram.u_macro.we_in === 1'b0)
        record_read(buffer, dut.u_records.g_buffer[buffer].u_record_ram.u_macro.addr_in);
    end
  end

  for (genvar bank = 0; bank < 16; bank++) begin : g_bank_watch
    always @(posedge clk) begin
      if (dut.g_bank[bank].u_bank.ram.regfile.wen_in === 1'b1)
        accumulator_write(bank, dut.g_bank[bank].u_bank.ram.regfile.waddr_in,
                          dut.g_bank[bank].u_bank.ram.regfile.wmask_in);
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int failures;

  initial
    failures = 0;

  function automatic void fail(input string text);
    failures++;
    $display("FAIL %s", text);
  endfunction

  initial begin
    logic [31:0] status;

    build_image();

    rst_n   = 1'b0;
    hresetn = 1'b0;
    repeat (20) @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    repeat (10) @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b1;
    repeat (10) @(posedge clk);

    reg_write(REG_SUMMARY_BASE, SUMMARY_BASE);
    reg_write(REG_RECORD_BASE, RECORD_BASE);
    reg_write(REG_FRAME_STRIDE, FRAME_STRIDE);
    reg_write(REG_GEOMETRY, {5'd0, 11'(HEIGHT), 5'd0, 11'(WIDTH)});
    reg_write(REG_FRAMES, FRAMES);
    reg_write(REG_OPTIONS, 32'd0);
    reg_write(REG_IRQ_ENABLE, 32'h7);
    reg_write(REG_CTRL, 32'h1);

    fork
      wait (irq === 1'b1);
      begin
        repeat (RUN_TIMEOUT) @(posedge clk);
        fail($sformatf("no irq within %0d cycles", RUN_TIMEOUT));
      end
    join_any
    disable fork;

    reg_read(REG_IRQ_STATUS, status);
    if (status[2:0] !== 3'b001)
      fail($sformatf("IRQ_STATUS %h at the end of the run, DONE alone expected", status));

    if (latency_b < 0)
      fail("no add of the B pass seen");
    if (latency_p < 0)
      fail("no add of the P pass seen");

    $display("FIGURE latency_cycles_b %0d", latency_b);
    $display("FIGURE latency_cycles_p %0d", latency_p);

    if (latency_b > LIMIT)
      fail($sformatf("B pass latency %0d exceeds %0d cycles", latency_b, LIMIT));
    if (latency_p > LIMIT)
      fail($sformatf("P pass latency %0d exceeds %0d cycles", latency_p, LIMIT));

    if (failures == 0)
      $display("LATENCY PASS");
    else
      $error("LATENCY FAIL");
    $finish;
  end

endmodule
