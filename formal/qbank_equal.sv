// ============================================================================
// qbank_equal.sv  Queue bank against its release 1.3 reference
// ============================================================================

module qbank_equal
  import hts_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n_sync,
  input  logic        scan_en,
  input  logic        op_charge,
  input  logic        op_refill,
  input  logic        op_init,
  input  logic        op_cfg,
  input  logic        op_write,
  input  logic [2:0]  op_table,
  input  logic [9:0]  op_queue,
  input  logic [31:0] op_operand,
  input  logic [63:0] op_wdata,
  input  logic [31:0] reference_operand,
  input  logic [63:0] reference_wdata
);

  // ==========================================================================
  // Units
  // ==========================================================================

  // Operand registers of the front end
  logic [31:0] operand_e1;
  logic [31:0] operand_e2;

  always_ff @(posedge clk) begin
    operand_e1 <= op_operand;
    operand_e2 <= operand_e1;
  end

  logic        eligible;
  logic        read_valid;
  logic [63:0] read_data;
  logic        reference_eligible;
  logic        reference_read_valid;
  logic [63:0] reference_read_data;

  hts_qbank #(
    .BANK (0)
  ) dut (
    .clk        (clk),
    .rst_n_sync (rst_n_sync),
    .scan_en    (scan_en),
    .op_charge  (op_charge),
    .op_refill  (op_refill),
    .op_init    (op_init),
    .op_cfg     (op_cfg),
    .op_write   (op_write),
    .op_table   (op_table),
    .op_queue   (op_queue),
    .op_wdata   (op_wdata),
    .operand_e2 (operand_e2),
    .eligible   (eligible),
    .read_valid (read_valid),
    .read_data  (read_data)
  );

  hts_qbank_reference #(
    .BANK (0)
  ) reference (
    .clk        (clk),
    .rst_n_sync (rst_n_sync),
    .scan_en    (scan_en),
    .op_charge  (op_charge),
    .op_refill  (op_refill),
    .op_init    (op_init),
    .op_cfg     (op_cfg),
    .op_write   (op_write),
    .op_table   (op_table),
    .op_queue   (op_queue),
    .op_operand (reference_operand),
    .op_wdata   (reference_wdata),
    .eligible   (reference_eligible),
    .read_valid (reference_read_valid),
    .read_data  (reference_read_data)
  );

  // ==========================================================================
  // Assumptions
  // ==========================================================================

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

  // Operand and write data agree only where the front end defines them
  always_comb begin
    if (op_charge || op_cfg) begin
      assume (op_operand == reference_operand);
    end
    if (op_cfg) begin
      assume (op_wdata == reference_wdata);
    end
  end

  // Both units start from the same register and memory contents, and the
  // memory models of a pair make the same free choices.
  always_comb begin
    if (!started) begin
      assume (dut.kind_e1 == reference.kind_e1);
      assume (dut.write_e1 == reference.write_e1);
      assume (dut.table_e1 == reference.table_e1);
      assume (dut.row_e1 == reference.row_e1);
      assume (dut.kind_e2 == reference.kind_e2);
      assume (dut.write_e2 == reference.write_e2);
      assume (dut.table_e2 == reference.table_e2);
      assume (dut.row_e2 == reference.row_e2);
      assume (dut.params_e2 == reference.params_e2);
      assume (dut.read_committed_e3 == reference.read_committed_e3);
      assume (dut.read_peak_e3 == reference.read_peak_e3);
      assume (dut.read_params_e3 == reference.read_params_e3);
      assume (dut.row_e3 == reference.row_e3);
      assume (dut.params_e3 == reference.params_e3);
      assume (dut.read_committed_e4 == reference.read_committed_e4);
      assume (dut.read_peak_e4 == reference.read_peak_e4);
      assume (dut.row_e4 == reference.row_e4);
      assume (dut.row_e5 == reference.row_e5);
      assume (dut.u_committed.select == reference.u_committed.select);
      assume (dut.u_committed.unchanged == reference.u_committed.unchanged);
      assume (dut.u_committed.read_data == reference.u_committed.read_data);
      assume (dut.u_committed.result == reference.u_committed.result);
      assume (dut.u_committed.eligible == reference.u_committed.eligible);
      assume (dut.u_committed.result_e5 == reference.u_committed.result_e5);
      assume (dut.u_committed.result_e6 == reference.u_committed.result_e6);
      assume (dut.u_peak.select == reference.u_peak.select);
      assume (dut.u_peak.unchanged == reference.u_peak.unchanged);
      assume (dut.u_peak.read_data == reference.u_peak.read_data);
      assume (dut.u_peak.result == reference.u_peak.result);
      assume (dut.u_peak.eligible == reference.u_peak.eligible);
      assume (dut.u_peak.result_e5 == reference.u_peak.result_e5);
      assume (dut.u_peak.result_e6 == reference.u_peak.result_e6);
      assume (dut.u_committed_credit.u_macro.tracked_row == reference.u_committed_credit.u_macro.tracked_row);
      assume (dut.u_committed_credit.u_macro.tracked_value == reference.u_committed_credit.u_macro.tracked_value);
      assume (dut.u_committed_credit.u_macro.A_DOUT == reference.u_committed_credit.u_macro.A_DOUT);
      assume (dut.u_peak_credit.u_macro.tracked_row == reference.u_peak_credit.u_macro.tracked_row);
      assume (dut.u_peak_credit.u_macro.tracked_value == reference.u_peak_credit.u_macro.tracked_value);
      assume (dut.u_peak_credit.u_macro.A_DOUT == reference.u_peak_credit.u_macro.A_DOUT);
      assume (dut.u_params.u_macro.tracked_row == reference.u_params.u_macro.tracked_row);
      assume (dut.u_params.u_macro.tracked_value == reference.u_params.u_macro.tracked_value);
      assume (dut.u_params.u_macro.A_DOUT == reference.u_params.u_macro.A_DOUT);
    end
    assume (dut.u_committed_credit.u_macro.arbitrary_a == reference.u_committed_credit.u_macro.arbitrary_a);
    assume (dut.u_committed_credit.u_macro.arbitrary_write == reference.u_committed_credit.u_macro.arbitrary_write);
    assume (dut.u_peak_credit.u_macro.arbitrary_a == reference.u_peak_credit.u_macro.arbitrary_a);
    assume (dut.u_peak_credit.u_macro.arbitrary_write == reference.u_peak_credit.u_macro.arbitrary_write);
    assume (dut.u_params.u_macro.arbitrary == reference.u_params.u_macro.arbitrary);
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  always_comb begin
    eligible_equal: assert (eligible == reference_eligible);
    read_valid_equal: assert (read_valid == reference_read_valid);
    read_data_equal: assert (read_data == reference_read_data);
  end

  // ==========================================================================
  // Memory pins
  // ==========================================================================

  // Enables in every cycle, the address while enabled, the data while
  // writing
  always_comb begin
    committed_enable_equal: assert (dut.u_committed_credit.u_macro.A_MEN == reference.u_committed_credit.u_macro.A_MEN
                                    && dut.u_committed_credit.u_macro.A_REN == reference.u_committed_credit.u_macro.A_REN
                                    && dut.u_committed_credit.u_macro.B_MEN == reference.u_committed_credit.u_macro.B_MEN
                                    && dut.u_committed_credit.u_macro.B_WEN == reference.u_committed_credit.u_macro.B_WEN);
    if (reference.u_committed_credit.u_macro.A_MEN) begin
      committed_read_address_equal: assert (dut.u_committed_credit.u_macro.A_ADDR == reference.u_committed_credit.u_macro.A_ADDR);
    end
    if (reference.u_committed_credit.u_macro.B_MEN) begin
      committed_write_address_equal: assert (dut.u_committed_credit.u_macro.B_ADDR == reference.u_committed_credit.u_macro.B_ADDR);
      committed_write_data_equal: assert (dut.u_committed_credit.u_macro.B_DIN == reference.u_committed_credit.u_macro.B_DIN);
    end

    peak_enable_equal: assert (dut.u_peak_credit.u_macro.A_MEN == reference.u_peak_credit.u_macro.A_MEN
                               && dut.u_peak_credit.u_macro.A_REN == reference.u_peak_credit.u_macro.A_REN
                               && dut.u_peak_credit.u_macro.B_MEN == reference.u_peak_credit.u_macro.B_MEN
                               && dut.u_peak_credit.u_macro.B_WEN == reference.u_peak_credit.u_macro.B_WEN);
    if (reference.u_peak_credit.u_macro.A_MEN) begin
      peak_read_address_equal: assert (dut.u_peak_credit.u_macro.A_ADDR == reference.u_peak_credit.u_macro.A_ADDR);
    end
    if (reference.u_peak_credit.u_macro.B_MEN) begin
      peak_write_address_equal: assert (dut.u_peak_credit.u_macro.B_ADDR == reference.u_peak_credit.u_macro.B_ADDR);
      peak_write_data_equal: assert (dut.u_peak_credit.u_macro.B_DIN == reference.u_peak_credit.u_macro.B_DIN);
    end

    params_enable_equal: assert (dut.u_params.u_macro.A_MEN == reference.u_params.u_macro.A_MEN
                                 && dut.u_params.u_macro.A_WEN == reference.u_params.u_macro.A_WEN
                                 && dut.u_params.u_macro.A_REN == reference.u_params.u_macro.A_REN);
    if (reference.u_params.u_macro.A_MEN) begin
      params_address_equal: assert (dut.u_params.u_macro.A_ADDR == reference.u_params.u_macro.A_ADDR);
    end
    if (reference.u_params.u_macro.A_MEN && reference.u_params.u_macro.A_WEN) begin
      params_write_data_equal: assert (dut.u_params.u_macro.A_DIN == reference.u_params.u_macro.A_DIN);
    end
  end


  // ==========================================================================
  // Invariants
  // ==========================================================================

  // Stages that hold a charge or an access, whose operands agree
  logic defined_e1 = 1'b0;
  logic defined_e2 = 1'b0;
  logic defined_e3 = 1'b0;

  always_ff @(posedge clk) begin
    defined_e1 <= op_charge | op_cfg;
    defined_e2 <= defined_e1;
    defined_e3 <= defined_e2;
  end

  always_comb begin
    valid_equal: assert (dut.valid_e1 == reference.valid_e1
                         && dut.valid_e2 == reference.valid_e2
                         && dut.valid_e3 == reference.valid_e3
                         && dut.valid_e4 == reference.valid_e4
                         && dut.valid_e5 == reference.valid_e5);
    stage_e1_equal: assert (dut.kind_e1 == reference.kind_e1
                            && dut.write_e1 == reference.write_e1
                            && dut.table_e1 == reference.table_e1
                            && dut.row_e1 == reference.row_e1);
    stage_e2_equal: assert (dut.kind_e2 == reference.kind_e2
                            && dut.write_e2 == reference.write_e2
                            && dut.table_e2 == reference.table_e2
                            && dut.row_e2 == reference.row_e2
                            && dut.params_e2 == reference.params_e2);
    stage_e3_equal: assert (dut.committed_op_e3 == reference.committed_op_e3
                            && dut.peak_op_e3 == reference.peak_op_e3
                            && dut.read_committed_e3 == reference.read_committed_e3
                            && dut.read_peak_e3 == reference.read_peak_e3
                            && dut.read_params_e3 == reference.read_params_e3
                            && dut.row_e3 == reference.row_e3
                            && dut.params_e3 == reference.params_e3);
    stage_e4_equal: assert (dut.read_committed_e4 == reference.read_committed_e4
                            && dut.read_peak_e4 == reference.read_peak_e4
                            && dut.row_e4 == reference.row_e4
                            && dut.row_e5 == reference.row_e5);
    committed_equal: assert (dut.u_committed.select == reference.u_committed.select
                             && dut.u_committed.unchanged == reference.u_committed.unchanged
                             && dut.u_committed.read_data == reference.u_committed.read_data
                             && dut.u_committed.result == reference.u_committed.result
                             && dut.u_committed.eligible == reference.u_committed.eligible
                             && dut.u_committed.result_e5 == reference.u_committed.result_e5
                             && dut.u_committed.result_e6 == reference.u_committed.result_e6);
    peak_equal: assert (dut.u_peak.select == reference.u_peak.select
                        && dut.u_peak.unchanged == reference.u_peak.unchanged
                        && dut.u_peak.read_data == reference.u_peak.read_data
                        && dut.u_peak.result == reference.u_peak.result
                        && dut.u_peak.eligible == reference.u_peak.eligible
                        && dut.u_peak.result_e5 == reference.u_peak.result_e5
                        && dut.u_peak.result_e6 == reference.u_peak.result_e6);
    memory_equal: assert (dut.u_committed_credit.u_macro.tracked_row == reference.u_committed_credit.u_macro.tracked_row
                          && dut.u_committed_credit.u_macro.tracked_value == reference.u_committed_credit.u_macro.tracked_value
                          && dut.u_committed_credit.u_macro.A_DOUT == reference.u_committed_credit.u_macro.A_DOUT
                          && dut.u_peak_credit.u_macro.tracked_row == reference.u_peak_credit.u_macro.tracked_row
                          && dut.u_peak_credit.u_macro.tracked_value == reference.u_peak_credit.u_macro.tracked_value
                          && dut.u_peak_credit.u_macro.A_DOUT == reference.u_peak_credit.u_macro.A_DOUT
                          && dut.u_params.u_macro.tracked_row == reference.u_params.u_macro.tracked_row
                          && dut.u_params.u_macro.tracked_value == reference.u_params.u_macro.tracked_value
                          && dut.u_params.u_macro.A_DOUT == reference.u_params.u_macro.A_DOUT);
    if (started) begin
      headroom_equal: assert (33'(dut.u_committed.headroom) == reference.u_committed.headroom
                              && 33'(dut.u_peak.headroom) == reference.u_peak.headroom);
    end
  end

  // Operands along the pipeline
  always_comb begin
    if (dut.valid_e1 && (dut.kind_e1 == KIND_CHARGE || dut.kind_e1 == KIND_CONFIG)) begin
      defined_e1_held: assert (defined_e1);
    end
    if (dut.valid_e2 && (dut.kind_e2 == KIND_CHARGE || dut.kind_e2 == KIND_CONFIG)) begin
      defined_e2_held: assert (defined_e2);
    end
    if (defined_e1) begin
      operand_e1_equal: assert (operand_e1 == reference.operand_e1);
    end
    if (defined_e2 && dut.valid_e2) begin
      operand_e2_equal: assert (operand_e2 == reference.operand_e2);
    end
    if (dut.committed_op_e3.charge || dut.committed_op_e3.set || dut.peak_op_e3.charge || dut.peak_op_e3.set) begin
      operand_e3_equal: assert (defined_e3 && dut.operand_e3 == reference.operand_e3);
    end
  end

endmodule
