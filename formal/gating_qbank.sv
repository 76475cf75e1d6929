// ============================================================================
// gating_qbank.sv  Gating proof harness of one queue bank
// ============================================================================

module gating_qbank
  import hts_pkg::*;
#(
  parameter int BANK = 0
) (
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
  input  logic [63:0] op_wdata,
  input  logic [31:0] operand,
  output logic        eligible,
  output logic        read_valid,
  output logic [63:0] read_data
);

  // Update of a bucket that holds its base
  function automatic bucket_result_t idle_update(input logic [31:0] base);
    bucket_result_t update;

    update.unchanged = 1'b0;
    update.eligible = ~base[31] & (base != 32'd0);
    update.credit = base;
    return update;
  endfunction

  // Bank operand
  // The front end's operand pair loads at every edge, but a bank reads it
  // only into E3 of its own operation. The harness holds it while no
  // operation is in E2, so that operand_e3 loads the value it already
  // holds when the E3 gate is closed. The idle checks below show that the
  // bucket ignores operand_e3 without a valid operation in E3.
  logic [31:0] operand_e2;
  logic [31:0] operand_held;

  assign operand_e2 = dut.valid_e2 ? operand : operand_held;

  always_ff @(posedge clk) begin
    operand_held <= operand_e2;
  end

  hts_qbank #(
    .BANK (BANK)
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
  assign select = dut.u_committed.select | dut.u_peak.select;
  assign valid_e2 = dut.valid_e2;
  assign valid_e3 = dut.valid_e3;
  assign valid_e4 = dut.valid_e4 | (dut.valid_e3 & select[0]);
  assign valid_e5 = dut.valid_e5 | (dut.valid_e3 & select[1]);
  assign valid_e6 = dut.valid_e3 & select[2];

  // Bucket idle without E3
  always_comb begin
    if (!dut.valid_e3) begin
      committed_idle: assert (dut.committed_op_e3 == '0 && dut.u_committed.update == idle_update(dut.u_committed.base));
      peak_idle: assert (dut.peak_op_e3 == '0 && dut.u_peak.update == idle_update(dut.u_peak.base));
    end
  end

  // Headroom lemma
  // The headroom has no reset and loads under the E3 gate with the
  // parameters of the E3 rate and limit, so it is armed by the first load
  // of E3 after a reset, as the copy checks are.
  logic headroom_armed;

  always_ff @(posedge clk or negedge arm_reset_n) begin
    if (!arm_reset_n) begin
      headroom_armed <= 1'b0;
    end else if (dut.e3_enable) begin
      headroom_armed <= 1'b1;
    end
  end

  always_comb begin
    if (headroom_armed) begin
      committed_headroom: assert (dut.u_committed.headroom == 25'(refill_headroom(dut.u_committed.rate, dut.u_committed.limit)));
      peak_headroom: assert (dut.u_peak.headroom == 25'(refill_headroom(dut.u_peak.rate, dut.u_peak.limit)));
    end
  end

  // Operations of other banks
  // A charge or access whose queue names another bank must leave this
  // bank's SRAMs and read data alone. In the two-bank block a queue of
  // bank 2 or 3 is named by no bank at all.
  logic       own_bank;
  logic       taken;
  logic       taken_access;
  logic [4:1] taken_stage;
  logic [4:1] access_stage;

  assign own_bank = (op_queue[9:8] == 2'(BANK));
  assign taken_access = own_bank & op_cfg & (op_table <= TABLE_QUEUE_PARAMS);
  assign taken = op_refill | op_init | (own_bank & op_charge) | taken_access;

  always_ff @(posedge clk or negedge arm_reset_n) begin
    if (!arm_reset_n) begin
      taken_stage <= '0;
      access_stage <= '0;
    end else begin
      taken_stage <= {taken_stage[3:1], taken};
      access_stage <= {access_stage[3:1], taken_access};
    end
  end

  always_comb begin
    if (dut.params_write) begin
      foreign_params_write: assert (op_init || (taken_access && op_write && op_table == TABLE_QUEUE_PARAMS));
    end
    if (dut.committed_write || dut.peak_write) begin
      foreign_credit_write: assert (taken_stage[4]);
    end
    if (read_valid) begin
      foreign_read: assert (access_stage[3] || access_stage[4]);
    end
  end

endmodule
