// ============================================================================
// gating_evcbank.sv  Gating proof harness of the EVC bank
// ============================================================================

module gating_evcbank (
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
  input  logic [31:0] op_operand,
  input  logic [63:0] op_wdata,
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

  // Copy groups
  // Data registers have no reset, so each copy group's check is armed by
  // its first load after a reset. The wires below mark every cycle in which
  // a stage's content is used: its valid flag, and for the results a
  // forward select taken by a valid operation in E3. E6 has no valid flag
  // and is read only through the select. The proof script checks that none
  // of them is set before the group's first load.
  (* keep *) logic arm_reset_n;
  (* keep *) logic valid_e2;
  (* keep *) logic valid_e3;
  (* keep *) logic valid_e4;
  (* keep *) logic valid_e5;
  (* keep *) logic valid_e6;
  logic [3:0] select;

  assign arm_reset_n = rst_n_sync;
  assign select = dut.u_bucket.select;
  assign valid_e2 = dut.valid_e2;
  assign valid_e3 = dut.valid_e3;
  assign valid_e4 = dut.valid_e4 | (dut.valid_e3 & select[0]);
  assign valid_e5 = dut.valid_e5 | (dut.valid_e3 & select[1]);
  assign valid_e6 = dut.valid_e3 & select[2];

endmodule
