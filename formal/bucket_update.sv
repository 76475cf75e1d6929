// ============================================================================
// bucket_update.sv  Split bucket update against the one-cycle update
// ============================================================================

module bucket_update
  import hts_pkg::*;
(
  input  logic        valid,
  input  bucket_op_t  op,
  input  logic [31:0] base,
  input  logic [31:0] operand,
  input  logic [23:0] rate,
  input  logic [31:0] limit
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
  // Comparison
  // ==========================================================================

  // Release 1.2 held the bucket with no valid operation in E3
  bucket_op_t     active_op;
  logic [32:0]    expected;
  logic           expected_unchanged;
  bucket_flags_t  flags;
  logic [32:0]    headroom;
  bucket_result_t split;

  assign active_op = valid ? op : BUCKET_HOLD;
  assign expected = reference_bucket_update(active_op, base, operand, rate, limit);
  assign expected_unchanged = (active_op == BUCKET_REFILL) & reference_refill_unchanged(base, rate, limit);

  // E2 then E3
  assign flags = bucket_flags(valid, op);
  assign headroom = refill_headroom(rate, limit);
  assign split = bucket_apply(flags, base, operand, rate, limit, headroom);

  always_comb begin
    credit_equal: assert (split.credit == expected[31:0]);
    eligible_equal: assert (split.eligible == expected[32]);
    unchanged_equal: assert (split.unchanged == expected_unchanged);
  end

endmodule
