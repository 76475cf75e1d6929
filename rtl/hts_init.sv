// ============================================================================
// hts_init.sv  Table initialization pass after a core reset
// ============================================================================

module hts_init (
  input  logic       clk,
  input  logic       rst_n_sync,
  input  logic [7:0] sweep_row,
  output logic       init_done
);

  // One row of every table is cleared in each cycle until row 255 has been
  // issued. The writes still in the pipeline then need no wait, because
  // forwarding orders them before every later operation on their rows.
  always_ff @(posedge clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      init_done <= 1'b0;
    end else if (sweep_row == 8'd255) begin
      init_done <= 1'b1;
    end
  end

endmodule
