// ============================================================================
// tie_cells.sv : simulation models of the ASAP7 tie cells
// ============================================================================

`timescale 1ns/1ps

module TIEHIx1_ASAP7_75t_R (
  output logic H
);

  assign H = 1'b1;

endmodule

module TIELOx1_ASAP7_75t_R (
  output logic L
);

  assign L = 1'b0;

endmodule
