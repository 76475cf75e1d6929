// ============================================================================
// gating_ports.sv  Gating proof harness of the port buckets
// ============================================================================

module gating_ports (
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
  output logic        eligible,
  output logic        read_valid,
  output logic [31:0] read_data
);

  hts_ports dut (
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

endmodule
