// ============================================================================
// bucket_stage.sv  Bucket registers against the release 1.2 update
// ============================================================================

module bucket_stage
  import hts_pkg::*;
(
  input  logic        clk,
  input  logic        valid_e2,
  input  bucket_op_t  op_e2,
  input  logic [2:0]  match,
  input  logic [31:0] operand_e2,
  input  logic [23:0] rate_e2,
  input  logic [31:0] limit_e2,
  input  logic [31:0] sram_data
);

  // ==========================================================================
  // Reference
  // ==========================================================================

  // The update of release 1.2, formed in one cycle behind the forward select

  function automatic logic reference_refill_over(
    input logic [31:0] base,
    input logic [23:0] rate,
    input logic [31:0] limit
  );
    logic signed [32:0] headroom;

    headroom = $signed({1'b0, limit}) - $signed({9'd0, rate});
    return $signed({base[31], base}) > headroom;
  endfunction

  function automatic logic reference_refill_unchanged(
    input logic [31:0] base,
    input logic [23:0] rate,
    input logic [31:0] limit
  );
    logic over;

    over = reference_refill_over(base, rate, limit);
    return (~over & (rate == 24'd0)) | (over & (base == limit));
  endfunction

  function automatic logic [32:0] reference_bucket_update(
    input bucket_op_t  op,
    input logic [31:0] base,
    input logic [31:0] operand,
    input logic [23:0] rate,
    input logic [31:0] limit
  );
    logic signed [32:0] wide_base;
    logic signed [32:0] addend;
    logic signed [32:0] sum;
    logic               floor;
    logic               over;
    logic               sum_positive;
    logic [31:0]        credit;
    logic               eligible;

    wide_base = $signed({base[31], base});
    if (op == BUCKET_CHARGE) begin
      addend = -$signed({14'd0, operand[AMOUNT_WIDTH-1:0]});
    end else begin
      addend = $signed({9'd0, rate});
    end
    sum = wide_base + addend;

    floor = sum[32] & ~sum[31];
    over = reference_refill_over(base, rate, limit);
    sum_positive = ~sum[32] & (sum[31:0] != 32'd0);

    case (op)
      BUCKET_CHARGE: begin
        credit = floor ? 32'h8000_0000 : sum[31:0];
        eligible = sum_positive;
      end
      BUCKET_REFILL: begin
        credit = over ? limit : sum[31:0];
        eligible = over ? (limit != 32'd0) : sum_positive;
      end
      BUCKET_SET: begin
        credit = operand;
        eligible = ~operand[31] & (operand != 32'd0);
      end
      BUCKET_CLEAR: begin
        credit = 32'd0;
        eligible = 1'b0;
      end
      default: begin
        credit = base;
        eligible = ~base[31] & (base != 32'd0);
      end
    endcase

    return {eligible, credit};
  endfunction

  // ==========================================================================
  // Stage registers of the bank
  // ==========================================================================

  // Valid bits and bucket flags start cleared, as after a bank reset. The
  // E3 copies have no reset, as in the banks.
  logic          started = 1'b0;
  logic          valid_e3 = 1'b0;
  logic          valid_e4 = 1'b0;
  logic          valid_e5 = 1'b0;
  bucket_flags_t flags_e3 = '0;
  bucket_op_t    op_e3;
  logic [31:0]   operand_e3;
  logic [23:0]   rate_e3;
  logic [31:0]   limit_e3;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    valid_e3 <= valid_e2;
    valid_e4 <= valid_e3;
    valid_e5 <= valid_e4;
    flags_e3 <= bucket_flags(valid_e2, op_e2);
  end

  // Stage clocks
  logic e3_clk;
  logic e4_clk;
  logic e5_clk;
  logic e6_clk;

  hts_clock_gate u_clock_gate_e3 (
    .clk         (clk),
    .enable      (valid_e2),
    .test_enable (1'b0),
    .gated_clk   (e3_clk)
  );

  hts_clock_gate u_clock_gate_e4 (
    .clk         (clk),
    .enable      (valid_e3),
    .test_enable (1'b0),
    .gated_clk   (e4_clk)
  );

  hts_clock_gate u_clock_gate_e5 (
    .clk         (clk),
    .enable      (valid_e4),
    .test_enable (1'b0),
    .gated_clk   (e5_clk)
  );

  hts_clock_gate u_clock_gate_e6 (
    .clk         (clk),
    .enable      (valid_e5),
    .test_enable (1'b0),
    .gated_clk   (e6_clk)
  );

  always_ff @(posedge e3_clk) begin
    op_e3 <= op_e2;
    operand_e3 <= operand_e2;
    rate_e3 <= rate_e2;
    limit_e3 <= limit_e2;
  end

  // ==========================================================================
  // Buckets
  // ==========================================================================

  // The EVC bank's form, with rate and limit free over the full width of
  // the ports
  logic [31:0] result;
  logic        eligible;
  logic        unchanged;

  hts_bucket dut (
    .clk       (clk),
    .e3_clk    (e3_clk),
    .e4_clk    (e4_clk),
    .e5_clk    (e5_clk),
    .e6_clk    (e6_clk),
    .valid_e2  (valid_e2),
    .match     (match),
    .rate_e2   (rate_e2),
    .limit_e2  (limit_e2),
    .op        (flags_e3),
    .operand   (operand_e3),
    .rate      (rate_e3),
    .limit     (limit_e3),
    .sram_data (sram_data),
    .result    (result),
    .eligible  (eligible),
    .unchanged (unchanged)
  );

  // The queue banks' form, with a 16-bit rate, a 16-bit burst in units of
  // 256 and a 25-bit headroom
  logic [23:0] queue_rate_e2;
  logic [31:0] queue_limit_e2;
  logic [23:0] queue_rate_e3;
  logic [31:0] queue_limit_e3;
  logic [31:0] queue_result;
  logic        queue_eligible;
  logic        queue_unchanged;

  assign queue_rate_e2 = {8'd0, rate_e2[15:0]};
  assign queue_limit_e2 = {8'd0, limit_e2[23:8], 8'd0};
  assign queue_rate_e3 = {8'd0, rate_e3[15:0]};
  assign queue_limit_e3 = {8'd0, limit_e3[23:8], 8'd0};

  hts_bucket #(
    .HEADROOM_WIDTH (25)
  ) queue_dut (
    .clk       (clk),
    .e3_clk    (e3_clk),
    .e4_clk    (e4_clk),
    .e5_clk    (e5_clk),
    .e6_clk    (e6_clk),
    .valid_e2  (valid_e2),
    .match     (match),
    .rate_e2   (queue_rate_e2),
    .limit_e2  (queue_limit_e2),
    .op        (flags_e3),
    .operand   (operand_e3),
    .rate      (queue_rate_e3),
    .limit     (queue_limit_e3),
    .sram_data (sram_data),
    .result    (queue_result),
    .eligible  (queue_eligible),
    .unchanged (queue_unchanged)
  );

  // ==========================================================================
  // Comparison
  // ==========================================================================

  // The reference takes the base that the forward select gave in E3, so the
  // select itself is not part of this proof. Release 1.2 held the bucket
  // with no valid operation in E3.
  bucket_op_t  active_op_e3;
  logic [31:0] base_e3;
  logic [31:0] queue_base_e3;
  logic [32:0] expected_e4;
  logic        expected_unchanged_e4;
  logic [32:0] queue_expected_e4;
  logic        queue_expected_unchanged_e4;

  assign active_op_e3 = valid_e3 ? op_e3 : BUCKET_HOLD;
  assign base_e3 = dut.base;
  assign queue_base_e3 = queue_dut.base;

  always_ff @(posedge clk) begin
    expected_e4 <= reference_bucket_update(active_op_e3, base_e3, operand_e3, rate_e3, limit_e3);
    expected_unchanged_e4 <= (active_op_e3 == BUCKET_REFILL) & reference_refill_unchanged(base_e3, rate_e3, limit_e3);
    queue_expected_e4 <= reference_bucket_update(active_op_e3, queue_base_e3, operand_e3, queue_rate_e3, queue_limit_e3);
    queue_expected_unchanged_e4 <= (active_op_e3 == BUCKET_REFILL) & reference_refill_unchanged(queue_base_e3, queue_rate_e3, queue_limit_e3);
  end

  always_comb begin
    if (started) begin
      result_equal: assert (result == expected_e4[31:0]);
      eligible_equal: assert (eligible == expected_e4[32]);
      unchanged_equal: assert (unchanged == expected_unchanged_e4);
      queue_result_equal: assert (queue_result == queue_expected_e4[31:0]);
      queue_eligible_equal: assert (queue_eligible == queue_expected_e4[32]);
      queue_unchanged_equal: assert (queue_unchanged == queue_expected_unchanged_e4);
    end
  end

endmodule
