// ============================================================================
// hts_pkg.sv  Shared types and credit arithmetic
// ============================================================================

// The stepping: 1 samples, 2 production ECO, 3 metal ECO with signed port
// overheads. Each revision's design description defines it; without a
// definition the RTL is the sample stepping.
`ifndef HTS_REVISION
`define HTS_REVISION 1
`endif

// Queue banks, 2 to 4. The two-bank derivative's design description
// defines 2; without a definition the block has four.
`ifndef HTS_NUM_BANKS
`define HTS_NUM_BANKS 4
`endif

package hts_pkg;

  // ==========================================================================
  // Stepping
  // ==========================================================================

  // Default of the top level's REVISION parameter
  localparam logic [7:0] REVISION_DEFAULT = 8'(`HTS_REVISION);

  // First revision whose port overheads are signed
  localparam logic [7:0] REVISION_SIGNED_OVERHEAD = 8'h03;

  // Default of the top level's NUM_BANKS parameter
  localparam int NUM_BANKS_DEFAULT = `HTS_NUM_BANKS;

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
  // Credit update of the port buckets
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

  // ==========================================================================
  // Credit update of the bank buckets
  // ==========================================================================

  // A bank bucket splits the update over E2 and E3, so that its same-row
  // loop holds only the forward select, one add and the saturation. E2
  // decodes the operation into flags that are low without a valid
  // operation, and forms the refill headroom limit - rate.
  typedef struct packed {
    logic charge;
    logic refill;
    logic set;
    logic clear;
  } bucket_flags_t;

  function automatic bucket_flags_t bucket_flags(
    input logic       valid,
    input bucket_op_t op
  );
    bucket_flags_t flags;

    flags.charge = valid & (op == BUCKET_CHARGE);
    flags.refill = valid & (op == BUCKET_REFILL);
    flags.set    = valid & (op == BUCKET_SET);
    flags.clear  = valid & (op == BUCKET_CLEAR);
    return flags;
  endfunction

  function automatic logic signed [32:0] refill_headroom(
    input logic [23:0] rate,
    input logic [31:0] limit
  );
    return $signed({1'b0, limit}) - $signed({9'd0, rate});
  endfunction

  // Sum a + b + carry is zero exactly when the carry into every bit equals
  // a xor b there. The carry out of such a bit is then a or b, so the test
  // runs beside the adder instead of behind it.
  function automatic logic sum_zero(
    input logic [32:0] a,
    input logic [32:0] b,
    input logic        carry
  );
    return (a ^ b) == {a[31:0] | b[31:0], carry};
  endfunction

  // Result of the E3 update
  typedef struct packed {
    logic        unchanged;
    logic        eligible;
    logic [31:0] credit;
  } bucket_result_t;

  function automatic bucket_result_t bucket_apply(
    input bucket_flags_t      flags,
    input logic [31:0]        base,
    input logic [31:0]        operand,
    input logic [23:0]        rate,
    input logic [31:0]        limit,
    input logic signed [32:0] headroom
  );
    logic [AMOUNT_WIDTH-1:0] amount;
    logic [32:0]             wide_base;
    logic [32:0]             addend;
    logic [32:0]             sum;
    logic                    carry_bit;
    logic                    positive;
    logic                    floor;
    logic                    over;
    logic                    keep_sum;
    bucket_result_t          result;

    // A charge adds the complement of its amount and a carry in. The addend
    // is then one AND-OR of registers, as short as the forward select of
    // the base, and the low bit pair carries the carry in, so synthesis
    // sees a sum of two rows.
    amount = operand[AMOUNT_WIDTH-1:0];
    wide_base = {base[31], base};
    addend = ({33{flags.charge}} & ~{14'd0, amount}) | ({33{flags.refill}} & {9'd0, rate});
    {sum, carry_bit} = {wide_base, 1'b1} + {addend, flags.charge};
    positive = ~sum[32] & ~sum_zero(wide_base, addend, flags.charge);

    // Saturation, decided beside the adder. A charge falls below -2^31
    // exactly when base + 2^31, which is base with its sign bit inverted,
    // is below the amount.
    floor = flags.charge & base[31] & (base[30:AMOUNT_WIDTH] == '0) & (base[AMOUNT_WIDTH-1:0] < amount);
    over = flags.refill & ($signed(wide_base) > headroom);
    keep_sum = ~flags.set & ~flags.clear & ~floor & ~over;

    result.credit = ({32{flags.set}} & operand) | ({32{over}} & limit) | ({32{floor}} & 32'h8000_0000) | ({32{keep_sum}} & sum[31:0]);
    result.eligible = (flags.set & ~operand[31] & (operand != 32'd0)) | (over & (limit != 32'd0)) | (keep_sum & positive);

    // A refill returns its base when the rate is zero below the limit, or
    // when the base already sits at the limit. Never decided from the read
    // data alone, which is unknown until the initialization pass.
    result.unchanged = flags.refill & (over ? (base == limit) : (rate == 24'd0));
    return result;
  endfunction

endpackage
