// ============================================================================
// fakeregfile_128x64.sv : behavioural model of the 128x64 register file
// ============================================================================

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] array [128];

  // Read port, holds between reads
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= array[raddr_in];
    end
  end

  // Write port, bit mask
  // Both ports update with nonblocking assignments, so a read and a write of
  // one address at one edge return the old word.
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      array[waddr_in] <= (array[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
