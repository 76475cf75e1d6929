// ============================================================================
// hts_bucket.sv  Bucket read-modify-write datapath with forwarding
// ============================================================================

module hts_bucket
  import hts_pkg::*;
(
  input  logic        clk,

  // Stage clocks, each gated by the valid bit of the operation entering it
  input  logic        e3_clk,
  input  logic        e4_clk,
  input  logic        e5_clk,
  input  logic        e6_clk,

  // Valid bits of the operations in E2 and E3
  input  logic        valid_e2,
  input  logic        valid_e3,

  // Row matches in E2 against the operations one, two and three ahead
  input  logic [2:0]  match,

  // Operation in E3
  input  bucket_op_t  op,
  input  logic [31:0] operand,
  input  logic [23:0] rate,
  input  logic [31:0] limit,

  // Port A read data, captured at the pin at E3
  input  logic [31:0] sram_data,

  // E4 result, written through port B at E5
  output logic [31:0] result,
  output logic        eligible,

  // E4 refill whose result equals its base, so its write can be dropped
  output logic        unchanged
);

  logic [3:0]  select;
  logic [3:0]  select_next;
  logic [31:0] read_data;
  logic [31:0] result_e5;
  logic [31:0] result_e6;
  logic [31:0] base;
  bucket_op_t  active_op;
  logic [32:0] update;
  logic        refill_same;

  // ==========================================================================
  // Same-row loop
  // ==========================================================================

  // The three operations ahead write port B at E4, E3 and E2 of this one, so
  // the read clocked at E2 misses all of them. The newest match wins. The
  // select is registered one-hot, so the loop holds only an AND-OR.
  //
  // With no operation in E3 the bucket holds: the select picks the result
  // register and the update returns it with its own eligibility. The result
  // register then reloads its own value, so its clock can stop.
  assign select_next[0] = ~valid_e2 | match[0];
  assign select_next[1] = valid_e2 & ~match[0] & match[1];
  assign select_next[2] = valid_e2 & ~match[0] & ~match[1] & match[2];
  assign select_next[3] = valid_e2 & ~(|match);

  assign base = ({32{select[0]}} & result) | ({32{select[1]}} & result_e5) | ({32{select[2]}} & result_e6) | ({32{select[3]}} & read_data);

  assign active_op = valid_e3 ? op : BUCKET_HOLD;
  assign update = bucket_update(active_op, base, operand, rate, limit);

  // Decided from the saturation beside the adder, never from the read data,
  // which holds unknown values until the initialization pass has written
  // the row.
  assign refill_same = (active_op == BUCKET_REFILL) & refill_unchanged(base, rate, limit);

  // ==========================================================================
  // Registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    select <= select_next;
    unchanged <= refill_same;
  end

  // Read data capture E3
  always_ff @(posedge e3_clk) begin
    read_data <= sram_data;
  end

  // Result E4
  always_ff @(posedge e4_clk) begin
    result <= update[31:0];
    eligible <= update[32];
  end

  // Forwarded results E5 and E6
  always_ff @(posedge e5_clk) begin
    result_e5 <= result;
  end

  always_ff @(posedge e6_clk) begin
    result_e6 <= result_e5;
  end

endmodule
