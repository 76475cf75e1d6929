// ============================================================================
// gating_front.sv  Gating proof harness of the front end
// ============================================================================

module gating_front (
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

  hts_front dut (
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

endmodule
