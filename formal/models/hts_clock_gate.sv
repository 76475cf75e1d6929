// ============================================================================
// hts_clock_gate.sv  Ungated formal model of the clock gate
// ============================================================================

module hts_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
