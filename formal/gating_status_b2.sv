// ============================================================================
// gating_status_b2.sv  Gating proof harness of the two-bank status unit
// ============================================================================

module gating_status_b2 (
  input  logic              clk,
  input  logic              rst_n_sync,
  input  logic              scan_en,
  input  logic              op_charge,
  input  logic              op_refill,
  input  logic              op_cfg,
  input  logic [9:0]        op_queue,
  input  logic [7:0]        op_evc,
  input  logic [1:0]        queue_eligible,
  input  logic              evc_eligible,
  input  logic              port_eligible,
  input  logic [1:0]        queue_read_valid,
  input  logic [1:0][63:0]  queue_read_data,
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
    .NUM_BANKS (2)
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

  // Every unit drives its read data low outside its read cycle, because the
  // merge ORs the data of all units without their valid flags.
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      if (!queue_read_valid[bank]) begin
        assume (queue_read_data[bank] == 64'd0);
      end
    end
    if (!evc_read_valid) begin
      assume (evc_read_data == 64'd0);
    end
    if (!port_read_valid) begin
      assume (port_read_data == 32'd0);
    end
  end

  // Copy groups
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

  // ==========================================================================
  // Missing banks
  // ==========================================================================

  // Sweep word bits 9:8 carry banks 3 and 2, and a charge word's queue
  // field starts at bit 11, so bit 20 marks a queue of bank 2 or 3.
  always_comb begin
    if (sts_valid && sts_word[23]) begin
      sweep_missing_banks: assert (sts_word[9:8] == 2'b00);
    end
    if (sts_valid && !sts_word[23] && sts_word[20]) begin
      charge_missing_bank: assert (!sts_word[2]);
    end
  end

  // A read that no unit answers in its E3 and E4 cycles
  logic answered;
  logic quiet_e4 = 1'b0;
  logic quiet_e5 = 1'b0;

  assign answered = (|queue_read_valid) | evc_read_valid | port_read_valid;

  always_ff @(posedge clk) begin
    quiet_e4 <= dut.config_e3 & ~answered;
    quiet_e5 <= quiet_e4 & ~answered;
  end

  always_comb begin
    if (rst_n_sync && cfg_done && quiet_e5) begin
      unanswered_read_zero: assert (cfg_rdata == 64'd0);
    end
  end

endmodule
