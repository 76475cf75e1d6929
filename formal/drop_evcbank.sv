// ============================================================================
// drop_evcbank.sv  Dropped credit writes of the EVC bank
// ============================================================================

module drop_evcbank (
  input  logic        clk,
  input  logic        rst_n_sync,
  input  logic        scan_en,
  input  logic        op_charge,
  input  logic        op_refill,
  input  logic        op_init,
  input  logic        op_cfg,
  input  logic        op_write,
  input  logic [2:0]  op_table,
  input  logic [7:0]  op_evc,
  input  logic [63:0] op_wdata,
  input  logic [31:0] operand_e2,
  output logic        eligible,
  output logic        read_valid,
  output logic [63:0] read_data
);

  hts_evcbank dut (
    .*
  );

  // Reset in the first cycle, free after it
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n_sync);
    end
  end

  // Functional mode
  always_comb begin
    assume (!scan_en);
  end

  // One operation per slot, as the front end asserts
  always_comb begin
    if (rst_n_sync) begin
      assume (3'(op_charge) + 3'(op_refill) + 3'(op_init) + 3'(op_cfg) <= 3'd1);
    end
  end

  // Refills in flight, from the operation bus
  logic [4:1] refill_stage;

  always_ff @(posedge clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      refill_stage <= 4'd0;
    end else begin
      refill_stage <= {refill_stage[3:1], op_refill};
    end
  end

  // Dropped writes
  // A valid operation in E4 may leave its row unwritten only if it is a
  // refill and the tracked row of the credit macro model already holds
  // its result.
  logic [7:0]  credit_row;
  logic [31:0] credit_stored;
  logic        credit_written;

  assign credit_row = dut.u_credit.u_macro.tracked_row;
  assign credit_stored = dut.u_credit.u_macro.tracked_value;
  assign credit_written = dut.u_credit.write_enable;

  always_comb begin
    if (dut.valid_e4 && !credit_written && dut.row_e4 == credit_row) begin
      credit_dropped: assert (refill_stage[4] && credit_stored == dut.credit_result);
    end
  end

endmodule
