// ============================================================================
// gating_front_b2.sv  Front end harness with signed port overheads
// ============================================================================

module gating_front_b2 (
  input  logic        clk,
  input  logic        rst_n_sync,
  input  logic        scan_en,
  input  logic        chg_valid,
  input  logic [9:0]  chg_queue,
  input  logic [7:0]  chg_evc,
  input  logic [3:0]  chg_port,
  input  logic [13:0] chg_len,
  output logic        chg_ready,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [2:0]  cfg_table,
  input  logic [9:0]  cfg_row,
  input  logic [63:0] cfg_wdata,
  output logic        cfg_take,
  input  logic        charge_cycle,
  input  logic [7:0]  sweep_row,
  input  logic        init_done,
  output logic        op_charge,
  output logic        op_refill,
  output logic        op_init,
  output logic        op_cfg,
  output logic        op_write,
  output logic [2:0]  op_table,
  output logic [9:0]  op_queue,
  output logic [7:0]  op_evc,
  output logic [3:0]  op_port,
  output logic [31:0] op_operand,
  output logic [63:0] op_wdata,
  output logic [7:0]  op_overhead,
  output logic [31:0] operand_e2
);

  hts_front #(
    .SIGNED_OVERHEAD (1'b1)
  ) dut (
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

  // ==========================================================================
  // Charge amount
  // ==========================================================================

  // Length plus the port's overhead as a signed byte, zero where that is
  // below zero, in units of 1/16 byte. The sum spans -128 to 16,510.
  logic signed [15:0] charged_bytes;
  logic [31:0]        expected_amount;

  assign charged_bytes = $signed({2'b00, dut.link_len}) + 16'($signed(dut.overheads[dut.link_port]));
  assign expected_amount = charged_bytes < 0 ? 32'd0 : {12'd0, charged_bytes, 4'd0};

  always_comb begin
    if (rst_n_sync && op_charge) begin
      charge_amount: assert (op_operand == expected_amount);
    end
  end

endmodule
