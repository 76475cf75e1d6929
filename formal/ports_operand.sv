// ============================================================================
// ports_operand.sv  Port buckets free of the operand outside its use
// ============================================================================

module ports_operand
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
  input  logic [7:0]  op_overhead,
  input  logic [31:0] other_operand
);

  // ==========================================================================
  // Units
  // ==========================================================================

  logic        eligible;
  logic        read_valid;
  logic [31:0] read_data;
  logic        other_eligible;
  logic        other_read_valid;
  logic [31:0] other_read_data;

  hts_ports dut (
    .*
  );

  hts_ports other (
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
    .op_operand  (other_operand),
    .op_overhead (op_overhead),
    .eligible    (other_eligible),
    .read_valid  (other_read_valid),
    .read_data   (other_read_data)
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

  // The operands agree only where the front end defines them.
  always_comb begin
    if (op_charge || op_cfg) begin
      assume (op_operand == other_operand);
    end
  end

  // Both copies start from the same register contents.
  always_comb begin
    if (!started) begin
      assume (dut.charge_e1 == other.charge_e1);
      assume (dut.refill_e1 == other.refill_e1);
      assume (dut.set_e1 == other.set_e1);
      assume (dut.clear_e1 == other.clear_e1);
      assume (dut.params_write_e1 == other.params_write_e1);
      assume (dut.read_e1 == other.read_e1);
      assume (dut.table_e1 == other.table_e1);
      assume (dut.port_e1 == other.port_e1);
      assume (dut.credit_e1 == other.credit_e1);
      assume (dut.params_e1 == other.params_e1);
      assume (dut.readback == other.readback);
      assume (dut.eligible_e2 == other.eligible_e2);
      assume (dut.eligible_e3 == other.eligible_e3);
      assume (dut.eligible == other.eligible);
    end
  end

  for (genvar port = 0; port < 16; port++) begin : g_start
    always_comb begin
      if (!started) begin
        assume (dut.g_port[port].credit_value == other.g_port[port].credit_value);
        assume (dut.g_port[port].params_value == other.g_port[port].params_value);
      end
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  // The eligibility register loads at every edge. After an idle E1 stage it
  // takes the stale E1 operation with the operand of that cycle, so it is
  // compared only in the E4 cycle of a valid operation, the one cycle in
  // which the status merge reads it.
  logic valid_e2 = 1'b0;
  logic valid_e3 = 1'b0;
  logic valid_e4 = 1'b0;

  always_ff @(posedge clk) begin
    valid_e2 <= dut.valid_e1;
    valid_e3 <= valid_e2;
    valid_e4 <= valid_e3;
  end

  always_comb begin
    read_valid_equal: assert (read_valid == other_read_valid);
    read_data_equal: assert (read_data == other_read_data);
    if (valid_e4) begin
      eligible_equal: assert (eligible == other_eligible);
    end
  end

  // ==========================================================================
  // Invariants
  // ==========================================================================

  // E1 operand of a charge or an access
  logic defined_e1 = 1'b0;

  always_ff @(posedge clk) begin
    defined_e1 <= op_charge | op_cfg;
  end

  for (genvar port = 0; port < 16; port++) begin : g_port
    always_comb begin
      credit_equal: assert (dut.g_port[port].credit_value == other.g_port[port].credit_value);
      params_equal: assert (dut.g_port[port].params_value == other.g_port[port].params_value);
    end
  end

  always_comb begin
    valid_e1_equal: assert (dut.valid_e1 == other.valid_e1);
    read_e2_equal: assert (dut.read_e2 == other.read_e2);
    read_e3_equal: assert (dut.read_e3 == other.read_e3);
    operation_e1_equal: assert (dut.charge_e1 == other.charge_e1
                                && dut.refill_e1 == other.refill_e1
                                && dut.set_e1 == other.set_e1
                                && dut.clear_e1 == other.clear_e1
                                && dut.params_write_e1 == other.params_write_e1
                                && dut.read_e1 == other.read_e1
                                && dut.table_e1 == other.table_e1
                                && dut.port_e1 == other.port_e1);
    credit_e1_equal: assert (dut.credit_e1 == other.credit_e1);
    params_e1_equal: assert (dut.params_e1 == other.params_e1);
    readback_equal: assert (dut.readback == other.readback);
    if (defined_e1) begin
      operand_e1_equal: assert (dut.operand_e1 == other.operand_e1);
    end
    if (valid_e2) begin
      eligible_e2_equal: assert (dut.eligible_e2 == other.eligible_e2);
    end
    if (valid_e3) begin
      eligible_e3_equal: assert (dut.eligible_e3 == other.eligible_e3);
    end
  end

endmodule
