// ============================================================================
// hts_clock_gate.sv  Clock gate with scan enable
// ============================================================================

module hts_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The kit cell is instantiated directly, because a latch written in RTL
  // simulates differently from the cell in the netlist.
  sg13g2_slgcp_1 u_cell (
    .GCLK (gated_clk),
    .GATE (enable),
    .CLK  (clk),
    .SCE  (test_enable)
  );

endmodule
