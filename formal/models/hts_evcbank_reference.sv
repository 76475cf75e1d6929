// ============================================================================
// hts_evcbank_reference.sv  Release 1.3 EVC bank kept as proof reference
// ============================================================================

module hts_evcbank_reference
  import hts_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n_sync,
  input  logic        scan_en,

  // Operation in E0
  input  logic        op_charge,
  input  logic        op_refill,
  input  logic        op_init,
  input  logic        op_cfg,
  input  logic        op_write,
  input  logic [2:0]  op_table,
  input  logic [7:0]  op_evc,
  input  logic [31:0] op_operand,
  input  logic [63:0] op_wdata,

  // EVC eligibility in E4
  output logic        eligible,

  // Table read data, parameters in E3 and credit in E4
  output logic        read_valid,
  output logic [63:0] read_data
);

  // ==========================================================================
  // Slot decode
  // ==========================================================================

  logic     take_config;
  logic     take_params;
  logic     in_valid;
  op_kind_t in_kind;

  assign take_config = op_cfg & ((op_table == TABLE_EVC_CREDIT) | (op_table == TABLE_EVC_PARAMS));
  assign take_params = op_cfg & (op_table == TABLE_EVC_PARAMS);
  assign in_valid = op_charge | op_refill | op_init | take_config;

  always_comb begin
    if (op_init) begin
      in_kind = KIND_CLEAR;
    end else if (op_refill) begin
      in_kind = KIND_REFILL;
    end else if (op_cfg) begin
      in_kind = KIND_CONFIG;
    end else begin
      in_kind = KIND_CHARGE;
    end
  end

  // ==========================================================================
  // Valid bits
  // ==========================================================================

  logic valid_e1;
  logic valid_e2;
  logic valid_e3;
  logic valid_e4;
  logic valid_e5;

  always_ff @(posedge clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      valid_e1 <= 1'b0;
      valid_e2 <= 1'b0;
      valid_e3 <= 1'b0;
      valid_e4 <= 1'b0;
      valid_e5 <= 1'b0;
    end else begin
      valid_e1 <= in_valid;
      valid_e2 <= valid_e1;
      valid_e3 <= valid_e2;
      valid_e4 <= valid_e3;
      valid_e5 <= valid_e4;
    end
  end

  // ==========================================================================
  // Stage clock gates
  // ==========================================================================

  // Each stage's registers load only when an operation enters the stage.
  // Stage E1 takes the shared operation bus and so loads under its own
  // enable. Every later stage copies the stage before it, which has not
  // loaded since the last copy while the gate is closed.
  logic e1_enable;
  logic e2_enable;
  logic e3_enable;
  logic e4_enable;
  logic e5_enable;
  logic e6_enable;
  logic e1_clk;
  logic e2_clk;
  logic e3_clk;
  logic e4_clk;
  logic e5_clk;
  logic e6_clk;

  assign e1_enable = in_valid;
  assign e2_enable = valid_e1;
  assign e3_enable = valid_e2;
  assign e4_enable = valid_e3;
  assign e5_enable = valid_e4;
  assign e6_enable = valid_e5;

  hts_clock_gate u_clock_gate_e1 (
    .clk         (clk),
    .enable      (e1_enable),
    .test_enable (scan_en),
    .gated_clk   (e1_clk)
  );

  hts_clock_gate u_clock_gate_e2 (
    .clk         (clk),
    .enable      (e2_enable),
    .test_enable (scan_en),
    .gated_clk   (e2_clk)
  );

  hts_clock_gate u_clock_gate_e3 (
    .clk         (clk),
    .enable      (e3_enable),
    .test_enable (scan_en),
    .gated_clk   (e3_clk)
  );

  hts_clock_gate u_clock_gate_e4 (
    .clk         (clk),
    .enable      (e4_enable),
    .test_enable (scan_en),
    .gated_clk   (e4_clk)
  );

  hts_clock_gate u_clock_gate_e5 (
    .clk         (clk),
    .enable      (e5_enable),
    .test_enable (scan_en),
    .gated_clk   (e5_clk)
  );

  hts_clock_gate u_clock_gate_e6 (
    .clk         (clk),
    .enable      (e6_enable),
    .test_enable (scan_en),
    .gated_clk   (e6_clk)
  );

  // ==========================================================================
  // Parameter SRAM
  // ==========================================================================

  // Row layout is the burst in bits 47:24 and the rate in bits 23:0. The
  // macro is clocked at E1 of a refill, configuration or initialization
  // access, one operation per edge.
  logic        params_enable;
  logic        params_write;
  logic [47:0] params_write_data;
  logic [47:0] params_pin;
  logic [47:0] params_e2;
  logic [47:0] params_e3;

  assign params_enable = op_refill | op_init | take_params;
  assign params_write = op_init | (take_params & op_write);
  assign params_write_data = op_init ? 48'd0 : {op_wdata[55:32], op_wdata[23:0]};

  hts_sram_1p_256x48 u_params (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (params_enable),
    .write      (params_write),
    .address    (op_evc),
    .write_data (params_write_data),
    .read_data  (params_pin)
  );

  // ==========================================================================
  // Stages E1 and E2
  // ==========================================================================

  op_kind_t    kind_e1;
  op_kind_t    kind_e2;
  logic        write_e1;
  logic        write_e2;
  logic        params_table_e1;
  logic        params_table_e2;
  logic [7:0]  row_e1;
  logic [7:0]  row_e2;
  logic [7:0]  row_e3;
  logic [7:0]  row_e4;
  logic [7:0]  row_e5;
  logic [31:0] operand_e1;
  logic [31:0] operand_e2;
  logic [31:0] operand_e3;

  always_ff @(posedge e1_clk) begin
    if (in_valid) begin
      kind_e1 <= in_kind;
      write_e1 <= op_write;
      params_table_e1 <= (op_table == TABLE_EVC_PARAMS);
      row_e1 <= op_evc;
    end
  end

  always_ff @(posedge e2_clk) begin
    kind_e2 <= kind_e1;
    write_e2 <= write_e1;
    params_table_e2 <= params_table_e1;
    row_e2 <= row_e1;
    params_e2 <= params_pin;
  end

  // The charge amount skips the E1 hold multiplexer, which lengthened its
  // E0 to E1 paths by 0.4 ns into the reserve of the revision 3 change, so
  // its E1 register loads at every edge and E2 takes it under the E2 gate.
  always_ff @(posedge clk) begin
    operand_e1 <= op_operand;
  end

  always_ff @(posedge e2_clk) begin
    if (valid_e1) begin
      operand_e2 <= operand_e1;
    end
  end

  // Bucket operation, decoded ahead of the loop
  bucket_op_t bucket_op_e2;
  logic       read_credit_e2;
  logic       read_params_e2;

  always_comb begin
    case (kind_e2)
      KIND_CHARGE: begin
        bucket_op_e2 = BUCKET_CHARGE;
      end
      KIND_REFILL: begin
        bucket_op_e2 = BUCKET_REFILL;
      end
      KIND_CLEAR: begin
        bucket_op_e2 = BUCKET_CLEAR;
      end
      default: begin
        bucket_op_e2 = (write_e2 && !params_table_e2) ? BUCKET_SET : BUCKET_HOLD;
      end
    endcase
  end

  assign read_credit_e2 = (kind_e2 == KIND_CONFIG) & ~write_e2 & ~params_table_e2;
  assign read_params_e2 = (kind_e2 == KIND_CONFIG) & ~write_e2 & params_table_e2;

  // ==========================================================================
  // Stages E3 to E5
  // ==========================================================================

  bucket_flags_t bucket_op_e3;
  logic          read_credit_e3;
  logic          read_params_e3;
  logic          read_credit_e4;
  logic [2:0]    match_e2;

  // Row matches against the three operations ahead, registered in each
  // bucket as its forward select
  assign match_e2[0] = valid_e3 & (row_e3 == row_e2);
  assign match_e2[1] = valid_e4 & (row_e4 == row_e2);
  assign match_e2[2] = valid_e5 & (row_e5 == row_e2);

  // The bucket flags are qualified by the E2 valid bit, so they run on the
  // free clock and clear with it.
  always_ff @(posedge clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      bucket_op_e3 <= '0;
    end else begin
      bucket_op_e3 <= bucket_flags(valid_e2, bucket_op_e2);
    end
  end

  always_ff @(posedge e3_clk) begin
    read_credit_e3 <= read_credit_e2;
    read_params_e3 <= read_params_e2;
    row_e3 <= row_e2;
    operand_e3 <= operand_e2;
    params_e3 <= params_e2;
  end

  always_ff @(posedge e4_clk) begin
    read_credit_e4 <= read_credit_e3;
    row_e4 <= row_e3;
  end

  always_ff @(posedge e5_clk) begin
    row_e5 <= row_e4;
  end

  // ==========================================================================
  // Credit SRAM and bucket
  // ==========================================================================

  logic [31:0] credit_pin;
  logic [31:0] credit_result;
  logic        credit_unchanged;
  logic        credit_write;

  // A refill that leaves its row as it was is not written. Its result is
  // still forwarded, and it equals the stored value.
  assign credit_write = valid_e4 & ~credit_unchanged;

  hts_sram_2p_256x32 u_credit (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (valid_e1),
    .read_address  (row_e1),
    .read_data     (credit_pin),
    .write_enable  (credit_write),
    .write_address (row_e4),
    .write_data    (credit_result)
  );

  // EVC rate is 24 bits, the burst 24 bits in units of 16 credits (bytes)
  hts_bucket_reference u_bucket (
    .clk       (clk),
    .e3_clk    (e3_clk),
    .e4_clk    (e4_clk),
    .e5_clk    (e5_clk),
    .e6_clk    (e6_clk),
    .valid_e2  (valid_e2),
    .match     (match_e2),
    .rate_e2   (params_e2[23:0]),
    .limit_e2  ({4'd0, params_e2[47:24], 4'd0}),
    .op        (bucket_op_e3),
    .operand   (operand_e3),
    .rate      (params_e3[23:0]),
    .limit     ({4'd0, params_e3[47:24], 4'd0}),
    .sram_data (credit_pin),
    .result    (credit_result),
    .eligible  (eligible),
    .unchanged (credit_unchanged)
  );

  // ==========================================================================
  // Table read data
  // ==========================================================================

  logic read_credit;
  logic read_params;

  assign read_credit = valid_e4 & read_credit_e4;
  assign read_params = valid_e3 & read_params_e3;
  assign read_valid = read_credit | read_params;
  assign read_data = {8'd0, {24{read_params}} & params_e3[47:24], {32{read_credit}} & credit_result} | {40'd0, {24{read_params}} & params_e3[23:0]};

endmodule
