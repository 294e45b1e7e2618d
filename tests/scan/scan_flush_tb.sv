// ============================================================================
// scan_flush_tb.sv : shift a pattern through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_flush_tb;

  import scan_chains::*;

  localparam real SHIFT_PERIOD = 5.0;
  localparam real HCLK_LAG     = 1.0;

  // 0011 until the longest chain is full, then a walking one whose place
  // differs from chain to chain, so that a crossed pair of chains shows
  localparam int FILL_BITS = ((LONGEST + 8 + 3) / 4) * 4;
  localparam int WALK_BITS = 2 * CHAINS + 32;
  localparam int BITS      = FILL_BITS + WALK_BITS;
  localparam int CYCLES    = BITS + LONGEST + 2;

  function automatic bit pattern(input int chain, input int position);
    if (position < FILL_BITS)
      return (position % 4) >= 2;
    return position == FILL_BITS + 16 + 2 * chain;
  endfunction

  // ==========================================================================
  // Design in shift mode
  // ==========================================================================

  logic               shift_clk;
  logic               shift_hclk;
  logic [CHAINS-1:0]  scan_in;
  wire  [CHAINS-1:0]  scan_out;

  initial begin
    shift_clk = 1'b0;
    forever #(SHIFT_PERIOD / 2) shift_clk = !shift_clk;
  end

  // hclk runs late by less than half a period, so that a change of domain
  // without a working lockup latch loses a bit and shortens its chain
  always @(shift_clk)
    shift_hclk <= #(HCLK_LAG) shift_clk;

  malaita_rc dut (
    .clk           (shift_clk),
    .rst_n         (1'b1),
    .hclk          (shift_hclk),
    .hresetn       (1'b1),
    .m_axi_arid    (),
    .m_axi_araddr  (),
    .m_axi_arlen   (),
    .m_axi_arsize  (),
    .m_axi_arburst (),
    .m_axi_arcache (),
    .m_axi_arprot  (),
    .m_axi_arvalid (),
    .m_axi_arready (1'b0),
    .m_axi_rid     (4'd0),
    .m_axi_rdata   (256'd0),
    .m_axi_rresp   (2'd0),
    .m_axi_rlast   (1'b0),
    .m_axi_rvalid  (1'b0),
    .m_axi_rready  (),
    .fp_ofs_data   (),
    .fp_ofs_valid  (),
    .fp_ofs_ready  (1'b0),
    .fp_lch_data   (),
    .fp_lch_valid  (),
    .fp_lch_ready  (1'b0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .irq           (),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  // Inputs change and outputs are sampled on the falling edge, half a period
  // away from the capturing edge of both clocks. The bit driven at falling
  // edge n leaves a chain of length L at falling edge n + L.
  logic [CHAINS-1:0] seen [CYCLES];
  int                mismatches [CHAINS];
  int                first_mismatch [CHAINS];

  initial begin
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain]     = 0;
      first_mismatch[chain] = -1;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge shift_clk);
      seen[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        position = cycle - LENGTH[chain];
        if (position >= 0 && position < BITS) begin
          if (scan_out[chain] !== (pattern(chain, position) ^ INVERTS[chain])) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0)
              first_mismatch[chain] = position;
          end
        end
        scan_in[chain] = cycle < BITS ? pattern(chain, cycle) : 1'b0;
      end
    end

    report();
  end

  // ==========================================================================
  // Report
  // ==========================================================================

  // The walking one, or its inverse, is looked for at every delay, so that a
  // chain of the wrong length still shows the length that it has.
  function automatic int measured_length(input int chain, output bit inverted);
    for (int cycle = FILL_BITS + 8; cycle < CYCLES - 8; cycle++) begin
      logic steady;
      bit   isolated;
      steady   = seen[cycle - 1][chain];
      isolated = steady !== 1'bx && steady !== 1'bz && seen[cycle][chain] === !steady;
      for (int offset = 2; offset <= 8 && isolated; offset++)
        isolated = seen[cycle - offset][chain] === steady;
      for (int offset = 1; offset <= 8 && isolated; offset++)
        isolated = seen[cycle + offset][chain] === steady;
      if (isolated) begin
        inverted = steady;
        return cycle - (FILL_BITS + 16 + 2 * chain);
      end
    end
    inverted = 1'b0;
    return -1;
  endfunction

  task automatic report();
    int failed;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      bit inverted;
      length = measured_length(chain, inverted);
      if (mismatches[chain] == 0) begin
        $display("chain %2d  length %4d  %s  pass", chain, length, inverted ? "inverting" : "true     ");
      end else begin
        failed++;
        $display("chain %2d  length %4d  %s  FAIL  %0d of %0d bits wrong, first at bit %0d, traced length %0d",
                 chain, length, inverted ? "inverting" : "true     ", mismatches[chain], BITS,
                 first_mismatch[chain], LENGTH[chain]);
      end
    end
    if (failed == 0) begin
      $display("SCAN FLUSH PASS  %0d chains, %0d bits each", CHAINS, BITS);
    end else begin
      $error("SCAN FLUSH FAIL  %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  endtask

  initial begin
    #(SHIFT_PERIOD * (CYCLES + 100));
    $error("SCAN FLUSH FAIL  time-out");
    $finish;
  end

endmodule
