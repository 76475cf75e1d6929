// ============================================================================
// hts_strap.sv  One stepping strap bit
// ============================================================================

// A buffer whose input comes from a tie cell. Both tie cells stand beside
// it, so a later stepping sets the bit by moving the buffer's input from one
// tie output to the other in metal alone. The kit cells are instantiated so
// that synthesis cannot fold the bit into the logic that reads it.
module hts_strap #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  logic tie_high;
  logic tie_low;

  sg13g2_tiehi u_tie_high (
    .L_HI (tie_high)
  );

  sg13g2_tielo u_tie_low (
    .L_LO (tie_low)
  );

  sg13g2_buf_1 u_cell (
    .A (VALUE ? tie_high : tie_low),
    .X (value)
  );

endmodule
