// ============================================================================
// sram_2p_128x64.sv : two-port 128x64 register file wrapper
// ============================================================================

module sram_2p_128x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        read,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        write,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask
);

  // Port clocks
  // Each port's clock pin draws its energy on every edge, whatever the
  // traffic, so a port gets an edge only in a cycle that uses it.
  logic read_clk;
  logic write_clk;

  clock_gate read_gate (
    .clk         (clk),
    .enable      (read),
    .test_enable (test_enable),
    .gclk        (read_clk)
  );

  clock_gate write_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (test_enable),
    .gclk        (write_clk)
  );

  fakeregfile_128x64 regfile (
    .rclk      (read_clk),
    .ren_in    (read),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wclk      (write_clk),
    .wen_in    (write),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask)
  );

endmodule
