// ============================================================================
// summary_store.sv : frame summary memory for the sequencer
// ============================================================================

module summary_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         sb_wvalid,
  input  logic [5:0]   sb_waddr,
  input  logic [255:0] sb_wdata,
  input  logic         sb_rd_en,
  input  logic [5:0]   sb_rd_addr,
  output logic [255:0] sb_rd_data
);

  logic [255:0] macro_rdata;
  logic         read_pending;

  // Macro port, write first
  sram_sp_64x256 u_summary_ram (
    .clk         (clk),
    .test_enable (test_mode),
    .enable      (sb_wvalid || sb_rd_en),
    .write       (sb_wvalid),
    .addr        (sb_wvalid ? sb_waddr : sb_rd_addr),
    .wdata       (sb_wdata),
    .rdata       (macro_rdata)
  );

  // Read data register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= sb_rd_en && !sb_wvalid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      sb_rd_data <= macro_rdata;
    end
  end

  // The sequencer reads only after the summary fetch has finished.
  no_read_during_write : assert property (@(posedge clk) disable iff (!rst_n) !(sb_wvalid && sb_rd_en));

endmodule
