// ============================================================================
// revision_bit.sv : one revision bit from a pair of tie cells
// ============================================================================

module revision_bit #(
  parameter logic VALUE = 1'b0
) (
  output logic value
);

  logic high;
  logic low;

  // Both ties stay in the layout, so that a new revision moves only the
  // metal between them and the read multiplexer.
  TIEHIx1_ASAP7_75t_R tie_high (
    .H (high)
  );

  TIELOx1_ASAP7_75t_R tie_low (
    .L (low)
  );

  assign value = VALUE ? high : low;

endmodule
