// ============================================================================
// hts_strap.sv  Formal model of one stepping strap bit
// ============================================================================

module hts_strap #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  assign value = VALUE;

endmodule
