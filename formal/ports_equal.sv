// ============================================================================
// ports_equal.sv  Port buckets against their release 1.2 reference
// ============================================================================

module ports_equal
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
  input  logic [3:0]  op_port,
  input  logic [31:0] op_operand,
  input  logic [7:0]  op_overhead
);

  // ==========================================================================
  // Units
  // ==========================================================================

  logic        eligible;
  logic        read_valid;
  logic [31:0] read_data;
  logic        reference_eligible;
  logic        reference_read_valid;
  logic [31:0] reference_read_data;

  hts_ports dut (
    .*
  );

  hts_ports_reference reference (
    .clk         (clk),
    .rst_n_sync  (rst_n_sync),
    .scan_en     (scan_en),
    .op_charge   (op_charge),
    .op_refill   (op_refill),
    .op_init     (op_init),
    .op_cfg      (op_cfg),
    .op_write    (op_write),
    .op_table    (op_table),
    .op_port     (op_port),
    .op_operand  (op_operand),
    .op_overhead (op_overhead),
    .eligible    (reference_eligible),
    .read_valid  (reference_read_valid),
    .read_data   (reference_read_data)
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

  // The port registers have no reset, and both units start from the same
  // contents.
  for (genvar port = 0; port < 16; port++) begin : g_start
    always_comb begin
      if (!started) begin
        assume (dut.g_port[port].credit_value == reference.g_port[port].credit_value);
        assume (dut.g_port[port].params_value == reference.g_port[port].params_value);
      end
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  // The eligibility register loads at every edge, also after an idle E1
  // stage, and only a valid operation's bit is used by the status merge.
  // It is compared in the E4 cycle of every valid operation.
  logic result_e2 = 1'b0;
  logic result_e3 = 1'b0;
  logic result_e4 = 1'b0;

  always_ff @(posedge clk) begin
    result_e2 <= reference.valid_e1;
    result_e3 <= result_e2;
    result_e4 <= result_e3;
  end

  always_comb begin
    read_valid_equal: assert (read_valid == reference_read_valid);
    read_data_equal: assert (read_data == reference_read_data);
    if (result_e4) begin
      eligible_equal: assert (eligible == reference_eligible);
    end
  end

  // ==========================================================================
  // Invariants
  // ==========================================================================

  for (genvar port = 0; port < 16; port++) begin : g_port
    always_comb begin
      credit_equal: assert (dut.g_port[port].credit_value == reference.g_port[port].credit_value);
      params_equal: assert (dut.g_port[port].params_value == reference.g_port[port].params_value);
    end
  end

  // The E1 registers hold the selected port as the reference reads it in E1.
  logic params_used;

  assign params_used = (reference.op_e1 == BUCKET_REFILL) | (reference.read_e1 & (reference.table_e1 == TABLE_PORT_PARAMS[1:0]));

  always_comb begin
    valid_e1_equal: assert (dut.valid_e1 == reference.valid_e1);
    read_e2_equal: assert (dut.read_e2 == reference.read_e2);
    read_e3_equal: assert (dut.read_e3 == reference.read_e3);
    if (started) begin
      operand_e1_equal: assert (dut.operand_e1 == reference.operand_e1);
    end
    if (reference.valid_e1) begin
      port_e1_equal: assert (dut.port_e1 == reference.port_e1);
      charge_e1_equal: assert (dut.charge_e1 == (reference.op_e1 == BUCKET_CHARGE));
      refill_e1_equal: assert (dut.refill_e1 == (reference.op_e1 == BUCKET_REFILL));
      set_e1_equal: assert (dut.set_e1 == (reference.op_e1 == BUCKET_SET));
      clear_e1_equal: assert (dut.clear_e1 == (reference.op_e1 == BUCKET_CLEAR));
      params_write_e1_equal: assert (dut.params_write_e1 == reference.params_write_e1);
      read_e1_equal: assert (dut.read_e1 == reference.read_e1);
      table_e1_equal: assert (dut.table_e1 == reference.table_e1);
      credit_e1_equal: assert (dut.credit_e1 == reference.credit);
      if (params_used) begin
        params_e1_equal: assert (dut.params_e1 == reference.port_params);
      end
    end
    if (reference.read_e2 | reference.read_e3) begin
      readback_equal: assert (dut.readback == reference.readback);
    end
    if (result_e2) begin
      eligible_e2_equal: assert (dut.eligible_e2 == reference.eligible_e2);
    end
    if (result_e3) begin
      eligible_e3_equal: assert (dut.eligible_e3 == reference.eligible_e3);
    end
  end

endmodule
