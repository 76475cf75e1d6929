// ============================================================================
// hts_bucket.sv  Bucket read-modify-write datapath with forwarding
// ============================================================================

module hts_bucket
  import hts_pkg::*;
(
  input  logic        clk,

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
  logic [32:0] update;
  logic        refill_same;

  // ==========================================================================
  // Same-row loop
  // ==========================================================================

  // The three operations ahead write port B at E4, E3 and E2 of this one, so
  // the read clocked at E2 misses all of them. The newest match wins. The
  // select is registered one-hot, so the loop holds only an AND-OR.
  assign select_next[0] = match[0];
  assign select_next[1] = ~match[0] & match[1];
  assign select_next[2] = ~match[0] & ~match[1] & match[2];
  assign select_next[3] = ~(|match);

  assign base = ({32{select[0]}} & result) | ({32{select[1]}} & result_e5) | ({32{select[2]}} & result_e6) | ({32{select[3]}} & read_data);

  assign update = bucket_update(op, base, operand, rate, limit);

  // Decided from the saturation beside the adder, never from the read data,
  // which holds unknown values until the initialization pass has written
  // the row.
  assign refill_same = (op == BUCKET_REFILL) & refill_unchanged(base, rate, limit);

  // ==========================================================================
  // Registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    select <= select_next;
    read_data <= sram_data;
    result <= update[31:0];
    eligible <= update[32];
    unchanged <= refill_same;
    result_e5 <= result;
    result_e6 <= result_e5;
  end

endmodule
