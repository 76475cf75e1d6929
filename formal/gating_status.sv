// ============================================================================
// gating_status.sv  Gating proof harness of the status unit
// ============================================================================

module gating_status (
  input  logic              clk,
  input  logic              rst_n_sync,
  input  logic              scan_en,
  input  logic              op_charge,
  input  logic              op_refill,
  input  logic              op_cfg,
  input  logic [9:0]        op_queue,
  input  logic [7:0]        op_evc,
  input  logic [3:0]        queue_eligible,
  input  logic              evc_eligible,
  input  logic              port_eligible,
  input  logic [3:0]        queue_read_valid,
  input  logic [3:0][63:0]  queue_read_data,
  input  logic              evc_read_valid,
  input  logic [63:0]       evc_read_data,
  input  logic              port_read_valid,
  input  logic [31:0]       port_read_data,
  output logic              sts_valid,
  output logic [23:0]       sts_word,
  output logic              cfg_done,
  output logic [63:0]       cfg_rdata
);

  hts_status #(
    .NUM_BANKS (4)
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

  // One operation per slot, as the front end asserts
  always_comb begin
    if (rst_n_sync) begin
      assume (2'(op_charge) + 2'(op_refill) + 2'(op_cfg) <= 2'd1);
    end
  end

  // Copy groups
  // Data registers have no reset, so each copy group's check is armed by
  // its first load after a reset. Its valid flag marks the cycles in which
  // its content is used, and the proof script checks that it is never set
  // before the group's first load.
  (* keep *) logic arm_reset_n;
  (* keep *) logic valid_e2;
  (* keep *) logic valid_e3;
  (* keep *) logic valid_e4;
  (* keep *) logic valid_e5;

  assign arm_reset_n = rst_n_sync;
  assign valid_e2 = dut.valid_e2;
  assign valid_e3 = dut.valid_e3;
  assign valid_e4 = dut.valid_e4;
  assign valid_e5 = dut.valid_e5;

endmodule
