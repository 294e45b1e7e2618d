// ============================================================================
// asap7_cells.sv : simulation models of the ASAP7 cells used in RTL
// ============================================================================

`timescale 1ns/1ps

// ----------------------------------------------------------------------------
// Integrated clock gate
// ----------------------------------------------------------------------------
// The enable latch is transparent while CLK is low, so GCLK never glitches.
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
