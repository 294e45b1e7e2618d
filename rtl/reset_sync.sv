// ============================================================================
// reset_sync.sv : core reset, asynchronous assert, synchronous release
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Held released in scan modes so that the chains shift through every flop
  assign rst_sync_n = stage2 | test_mode;

endmodule
