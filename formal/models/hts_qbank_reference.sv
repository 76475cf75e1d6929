// ============================================================================
// hts_qbank_reference.sv  Release 1.3 queue bank kept as proof reference
// ============================================================================

module hts_qbank_reference
  import hts_pkg::*;
#(
  parameter int BANK = 0
) (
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
  input  logic [9:0]  op_queue,
  input  logic [31:0] op_operand,
  input  logic [63:0] op_wdata,

  // Queue eligibility in E4
  output logic        eligible,

  // Table read data, parameters in E3 and credits in E4
  output logic        read_valid,
  output logic [63:0] read_data
);

  localparam logic [1:0] BANK_INDEX = 2'(BANK);

  // ==========================================================================
  // Slot decode
  // ==========================================================================

  logic     selected;
  logic     take_charge;
  logic     take_config;
  logic     take_params;
  logic     in_valid;
  op_kind_t in_kind;

  assign selected = (op_queue[9:8] == BANK_INDEX);
  assign take_charge = op_charge & selected;
  assign take_config = op_cfg & selected & (op_table <= TABLE_QUEUE_PARAMS);
  assign take_params = take_config & (op_table == TABLE_QUEUE_PARAMS);
  assign in_valid = take_charge | op_refill | op_init | take_config;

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

  // Clocked at E1 of a refill, configuration or initialization access. Each
  // bank takes one operation per edge, so the single port never meets two.
  logic        params_enable;
  logic        params_write;
  logic [63:0] params_write_data;
  logic [63:0] params_pin;
  logic [63:0] params_e2;
  logic [63:0] params_e3;

  assign params_enable = op_refill | op_init | take_params;
  assign params_write = op_init | (take_params & op_write);
  assign params_write_data = op_init ? 64'd0 : op_wdata;

  hts_sram_1p_256x64 u_params (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (params_enable),
    .write      (params_write),
    .address    (op_queue[7:0]),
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
  logic [1:0]  table_e1;
  logic [1:0]  table_e2;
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
      table_e1 <= op_table[1:0];
      row_e1 <= op_queue[7:0];
    end
  end

  always_ff @(posedge e2_clk) begin
    kind_e2 <= kind_e1;
    write_e2 <= write_e1;
    table_e2 <= table_e1;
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

  // Bucket operations, decoded ahead of the loop
  bucket_op_t committed_op_e2;
  bucket_op_t peak_op_e2;
  logic       read_committed_e2;
  logic       read_peak_e2;
  logic       read_params_e2;

  always_comb begin
    committed_op_e2 = BUCKET_HOLD;
    peak_op_e2 = BUCKET_HOLD;
    case (kind_e2)
      KIND_CHARGE: begin
        committed_op_e2 = BUCKET_CHARGE;
        peak_op_e2 = BUCKET_CHARGE;
      end
      KIND_REFILL: begin
        committed_op_e2 = BUCKET_REFILL;
        peak_op_e2 = BUCKET_REFILL;
      end
      KIND_CLEAR: begin
        committed_op_e2 = BUCKET_CLEAR;
        peak_op_e2 = BUCKET_CLEAR;
      end
      default: begin
        if (write_e2 && table_e2 == TABLE_QUEUE_COMMITTED[1:0]) begin
          committed_op_e2 = BUCKET_SET;
        end
        if (write_e2 && table_e2 == TABLE_QUEUE_PEAK[1:0]) begin
          peak_op_e2 = BUCKET_SET;
        end
      end
    endcase
  end

  assign read_committed_e2 = (kind_e2 == KIND_CONFIG) & ~write_e2 & (table_e2 == TABLE_QUEUE_COMMITTED[1:0]);
  assign read_peak_e2 = (kind_e2 == KIND_CONFIG) & ~write_e2 & (table_e2 == TABLE_QUEUE_PEAK[1:0]);
  assign read_params_e2 = (kind_e2 == KIND_CONFIG) & ~write_e2 & (table_e2 == TABLE_QUEUE_PARAMS[1:0]);

  // ==========================================================================
  // Stages E3 to E5
  // ==========================================================================

  bucket_flags_t committed_op_e3;
  bucket_flags_t peak_op_e3;
  logic          read_committed_e3;
  logic          read_peak_e3;
  logic          read_params_e3;
  logic          read_committed_e4;
  logic          read_peak_e4;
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
      committed_op_e3 <= '0;
      peak_op_e3 <= '0;
    end else begin
      committed_op_e3 <= bucket_flags(valid_e2, committed_op_e2);
      peak_op_e3 <= bucket_flags(valid_e2, peak_op_e2);
    end
  end

  always_ff @(posedge e3_clk) begin
    read_committed_e3 <= read_committed_e2;
    read_peak_e3 <= read_peak_e2;
    read_params_e3 <= read_params_e2;
    row_e3 <= row_e2;
    operand_e3 <= operand_e2;
    params_e3 <= params_e2;
  end

  always_ff @(posedge e4_clk) begin
    read_committed_e4 <= read_committed_e3;
    read_peak_e4 <= read_peak_e3;
    row_e4 <= row_e3;
  end

  always_ff @(posedge e5_clk) begin
    row_e5 <= row_e4;
  end

  // ==========================================================================
  // Credit SRAMs and buckets
  // ==========================================================================

  logic [31:0] committed_pin;
  logic [31:0] committed_result;
  logic        committed_eligible;
  logic        committed_unchanged;
  logic        committed_write;
  logic [31:0] peak_pin;
  logic [31:0] peak_result;
  logic        peak_eligible;
  logic        peak_unchanged;
  logic        peak_write;

  // A refill that leaves its row as it was is not written. Its result is
  // still forwarded, and it equals the stored value.
  assign committed_write = valid_e4 & ~committed_unchanged;
  assign peak_write = valid_e4 & ~peak_unchanged;

  hts_sram_2p_256x32 u_committed_credit (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (valid_e1),
    .read_address  (row_e1),
    .read_data     (committed_pin),
    .write_enable  (committed_write),
    .write_address (row_e4),
    .write_data    (committed_result)
  );

  hts_sram_2p_256x32 u_peak_credit (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (valid_e1),
    .read_address  (row_e1),
    .read_data     (peak_pin),
    .write_enable  (peak_write),
    .write_address (row_e4),
    .write_data    (peak_result)
  );

  // Queue rate and burst are 16 bits, the burst in units of 256 credits
  hts_bucket_reference u_committed (
    .clk       (clk),
    .e3_clk    (e3_clk),
    .e4_clk    (e4_clk),
    .e5_clk    (e5_clk),
    .e6_clk    (e6_clk),
    .valid_e2  (valid_e2),
    .match     (match_e2),
    .rate_e2   ({8'd0, params_e2[15:0]}),
    .limit_e2  ({8'd0, params_e2[31:16], 8'd0}),
    .op        (committed_op_e3),
    .operand   (operand_e3),
    .rate      ({8'd0, params_e3[15:0]}),
    .limit     ({8'd0, params_e3[31:16], 8'd0}),
    .sram_data (committed_pin),
    .result    (committed_result),
    .eligible  (committed_eligible),
    .unchanged (committed_unchanged)
  );

  hts_bucket_reference u_peak (
    .clk       (clk),
    .e3_clk    (e3_clk),
    .e4_clk    (e4_clk),
    .e5_clk    (e5_clk),
    .e6_clk    (e6_clk),
    .valid_e2  (valid_e2),
    .match     (match_e2),
    .rate_e2   ({8'd0, params_e2[47:32]}),
    .limit_e2  ({8'd0, params_e2[63:48], 8'd0}),
    .op        (peak_op_e3),
    .operand   (operand_e3),
    .rate      ({8'd0, params_e3[47:32]}),
    .limit     ({8'd0, params_e3[63:48], 8'd0}),
    .sram_data (peak_pin),
    .result    (peak_result),
    .eligible  (peak_eligible),
    .unchanged (peak_unchanged)
  );

  assign eligible = committed_eligible & peak_eligible;

  // ==========================================================================
  // Table read data
  // ==========================================================================

  logic read_committed;
  logic read_peak;
  logic read_params;

  assign read_committed = valid_e4 & read_committed_e4;
  assign read_peak = valid_e4 & read_peak_e4;
  assign read_params = valid_e3 & read_params_e3;
  assign read_valid = read_committed | read_peak | read_params;
  assign read_data = ({64{read_params}} & params_e3) | {32'd0, {32{read_committed}} & committed_result} | {32'd0, {32{read_peak}} & peak_result};

endmodule
