// ============================================================================
// reset_xcheck.sv : control outputs known after reset, four states
// ============================================================================

`timescale 1ns/1ps

module reset_xcheck;

  localparam real CLK_PERIOD    = 0.8;
  localparam real HCLK_PERIOD   = 2.5;
  localparam real HCLK_PHASE    = 0.37;
  localparam int  CORE_RESET    = 16;
  localparam int  FABRIC_RESET  = 8;
  localparam int  SETTLE        = 4;
  localparam int  WINDOW        = 200;
  localparam int  OUTPUTS       = 7;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  // hclk has an odd phase, so its edges never meet those of clk. Over the
  // window of 200 hclk cycles, clk runs 555.
  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = !clk;
  end

  initial begin
    hclk = 1'b0;
    #(HCLK_PHASE);
    forever #(HCLK_PERIOD / 2) hclk = !hclk;
  end

  // Both resets low from the start, released on a falling edge after their
  // minimum number of rising edges
  initial begin
    rst_n = 1'b0;
    repeat (CORE_RESET) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    hresetn = 1'b0;
    repeat (FABRIC_RESET) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
  end

  // ==========================================================================
  // Design, functional mode and idle inputs
  // ==========================================================================

  logic         m_axi_arvalid;
  logic         m_axi_rready;
  logic         fp_ofs_valid;
  logic         fp_lch_valid;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         irq;

  malaita_rc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .m_axi_arid    (),
    .m_axi_araddr  (),
    .m_axi_arlen   (),
    .m_axi_arsize  (),
    .m_axi_arburst (),
    .m_axi_arcache (),
    .m_axi_arprot  (),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (1'b1),
    .m_axi_rid     (4'd0),
    .m_axi_rdata   (256'd0),
    .m_axi_rresp   (2'd0),
    .m_axi_rlast   (1'b0),
    .m_axi_rvalid  (1'b0),
    .m_axi_rready  (m_axi_rready),
    .fp_ofs_data   (),
    .fp_ofs_valid  (fp_ofs_valid),
    .fp_ofs_ready  (1'b1),
    .fp_lch_data   (),
    .fp_lch_valid  (fp_lch_valid),
    .fp_lch_ready  (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      ()
  );

  // ==========================================================================
  // Sampling
  // ==========================================================================

  string names [OUTPUTS] = '{"m_axi_arvalid", "m_axi_rready", "fp_ofs_valid", "fp_lch_valid",
                             "ahb_hreadyout", "ahb_hresp", "irq"};

  wire [OUTPUTS-1:0] control = {irq, ahb_hresp, ahb_hreadyout, fp_lch_valid, fp_ofs_valid,
                                m_axi_rready, m_axi_arvalid};

  bit      checking;
  bit      failed;
  int      unknown_samples [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  realtime first_known [OUTPUTS];
  int      clk_samples;
  int      hclk_samples;

  initial begin
    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      unknown_samples[output_index] = 0;
      first_known[output_index]     = -1;
    end
  end

  function automatic void sample();
    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      if ($isunknown(control[output_index])) begin
        if (checking) begin
          if (unknown_samples[output_index] == 0)
            first_unknown[output_index] = $realtime;
          unknown_samples[output_index]++;
        end
      end else if (first_known[output_index] < 0) begin
        first_known[output_index] = $realtime;
      end
    end
  endfunction

  always @(negedge clk) begin
    sample();
    if (checking)
      clk_samples++;
  end

  always @(negedge hclk) begin
    sample();
    if (checking)
      hclk_samples++;
  end

  function automatic string padded(input string name);
    string result;
    result = name;
    while (result.len() < 14)
      result = {result, " "};
    return result;
  endfunction

  // ==========================================================================
  // Sequence and report
  // ==========================================================================

  initial begin
    wait (rst_n === 1'b1 && hresetn === 1'b1);
    repeat (SETTLE) @(posedge hclk);
    repeat (SETTLE) @(posedge clk);
    checking = 1'b1;
    $display("checking from %0.2f ns", $realtime);
    repeat (WINDOW) @(posedge hclk);
    checking = 1'b0;
    $display("checked to %0.2f ns, %0d clk and %0d hclk samples", $realtime, clk_samples, hclk_samples);

    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      if (unknown_samples[output_index] == 0) begin
        $display("%s known from %7.2f ns, ends %b  pass", padded(names[output_index]),
                 first_known[output_index], control[output_index]);
      end else begin
        failed = 1'b1;
        $display("%s unknown in %0d samples, first at %0.2f ns, ends %b  FAIL", padded(names[output_index]),
                 unknown_samples[output_index], first_unknown[output_index], control[output_index]);
      end
    end

    if (failed)
      $error("RESET XCHECK FAIL");
    else
      $display("RESET XCHECK PASS");
    $finish;
  end

  initial begin
    #(2000.0);
    $error("RESET XCHECK FAIL  time-out");
    $finish;
  end

endmodule
