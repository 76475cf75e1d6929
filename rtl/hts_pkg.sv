// ============================================================================
// hts_pkg.sv  Shared types and credit arithmetic
// ============================================================================

// The stepping: 1 samples, 2 production ECO, 3 metal ECO with signed port
// overheads. Each revision's design description defines it; without a
// definition the RTL is the sample stepping.
`ifndef HTS_REVISION
`define HTS_REVISION 1
`endif

package hts_pkg;

  // ==========================================================================
  // Stepping
  // ==========================================================================

  // Default of the top level's REVISION parameter
  localparam logic [7:0] REVISION_DEFAULT = 8'(`HTS_REVISION);

  // First revision whose port overheads are signed
  localparam logic [7:0] REVISION_SIGNED_OVERHEAD = 8'h03;

  // ==========================================================================
  // Tables
  // ==========================================================================

  localparam logic [2:0] TABLE_QUEUE_COMMITTED = 3'd0;
  localparam logic [2:0] TABLE_QUEUE_PEAK      = 3'd1;
  localparam logic [2:0] TABLE_QUEUE_PARAMS    = 3'd2;
  localparam logic [2:0] TABLE_EVC_CREDIT      = 3'd3;
  localparam logic [2:0] TABLE_EVC_PARAMS      = 3'd4;
  localparam logic [2:0] TABLE_PORT_CREDIT     = 3'd5;
  localparam logic [2:0] TABLE_PORT_PARAMS     = 3'd6;
  localparam logic [2:0] TABLE_PORT_OVERHEAD   = 3'd7;

  // ==========================================================================
  // Operations
  // ==========================================================================

  // Kind of an operation in a bank pipeline
  typedef enum logic [1:0] {
    KIND_CHARGE = 2'd0,
    KIND_REFILL = 2'd1,
    KIND_CLEAR  = 2'd2,
    KIND_CONFIG = 2'd3
  } op_kind_t;

  // Update applied to one bucket
  typedef enum logic [2:0] {
    BUCKET_HOLD   = 3'd0,
    BUCKET_CHARGE = 3'd1,
    BUCKET_REFILL = 3'd2,
    BUCKET_SET    = 3'd3,
    BUCKET_CLEAR  = 3'd4
  } bucket_op_t;

  // A charge costs 16 * max(length + overhead, 0), below 2^19 credit units.
  localparam int AMOUNT_WIDTH = 19;

  // ==========================================================================
  // Credit update
  // ==========================================================================

  // A refill saturates at the limit when base > limit - rate, which runs
  // beside the adder.
  function automatic logic refill_over(
    input logic [31:0] base,
    input logic [23:0] rate,
    input logic [31:0] limit
  );
    logic signed [32:0] headroom;

    headroom = $signed({1'b0, limit}) - $signed({9'd0, rate});
    return $signed({base[31], base}) > headroom;
  endfunction

  // A refill returns its base exactly when the rate is zero below the
  // limit, or when the base already sits at the limit.
  function automatic logic refill_unchanged(
    input logic [31:0] base,
    input logic [23:0] rate,
    input logic [31:0] limit
  );
    logic over;

    over = refill_over(base, rate, limit);
    return (~over & (rate == 24'd0)) | (over & (base == limit));
  endfunction

  // Returns the eligibility in bit 32 and the new credit in bits 31:0. Sums
  // are formed in 33 bits, so neither saturation can wrap.
  function automatic logic [32:0] bucket_update(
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
    over = refill_over(base, rate, limit);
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

endpackage
