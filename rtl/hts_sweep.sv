// ============================================================================
// hts_sweep.sv  Slot phase and sweep row counter
// ============================================================================

module hts_sweep (
  input  logic       clk,
  input  logic       rst_n_sync,
  input  logic       init_done,
  output logic       charge_cycle,
  output logic [7:0] sweep_row
);

  // charge_cycle is high in every cycle that ends in a charge edge. The row
  // steps after the E0 cycle of each refill, and in every cycle of the
  // initialization pass, which uses it as its own row. It wraps to 0 as the
  // pass ends, so the sweep starts at row 0.
  always_ff @(posedge clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      charge_cycle <= 1'b0;
      sweep_row <= 8'd0;
    end else begin
      charge_cycle <= ~charge_cycle;
      if (charge_cycle || !init_done) begin
        sweep_row <= sweep_row + 8'd1;
      end
    end
  end

endmodule
