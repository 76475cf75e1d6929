// ============================================================================
// hts_bucket_reference.sv  Release 1.3 bucket datapath kept as proof reference
// ============================================================================

module hts_bucket_reference
  import hts_pkg::*;
(
  input  logic          clk,

  // Stage clocks, each gated by the valid bit of the operation entering it
  input  logic          e3_clk,
  input  logic          e4_clk,
  input  logic          e5_clk,
  input  logic          e6_clk,

  // Valid bit of the operation in E2
  input  logic          valid_e2,

  // Row matches in E2 against the operations one, two and three ahead
  input  logic [2:0]    match,

  // Refill parameters in E2
  input  logic [23:0]   rate_e2,
  input  logic [31:0]   limit_e2,

  // Operation in E3, all flags low without a valid operation
  input  bucket_flags_t op,
  input  logic [31:0]   operand,
  input  logic [23:0]   rate,
  input  logic [31:0]   limit,

  // Port A read data, captured at the pin at E3
  input  logic [31:0]   sram_data,

  // E4 result, written through port B at E5
  output logic [31:0]   result,
  output logic          eligible,

  // E4 refill whose result equals its base, so its write can be dropped
  output logic          unchanged
);

  logic [3:0]         select;
  logic [3:0]         select_next;
  logic [31:0]        read_data;
  logic [31:0]        result_e5;
  logic [31:0]        result_e6;
  logic signed [32:0] headroom;
  logic [31:0]        base;
  bucket_result_t     update;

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

  assign update = bucket_apply(op, base, operand, rate, limit, headroom);

  // ==========================================================================
  // Registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    select <= select_next;
    unchanged <= update.unchanged;
  end

  // Read data E3
  always_ff @(posedge e3_clk) begin
    read_data <= sram_data;
  end

  // The headroom loads at every edge, because under the E3 gate its hold
  // check needs the subtraction as an invariant, which the gating proof
  // does not find. It changes only one edge after the E2 parameters.
  always_ff @(posedge clk) begin
    headroom <= refill_headroom(rate_e2, limit_e2);
  end

  // Result E4
  always_ff @(posedge e4_clk) begin
    result <= update.credit;
    eligible <= update.eligible;
  end

  // Forwarded results E5 and E6
  always_ff @(posedge e5_clk) begin
    result_e5 <= result;
  end

  always_ff @(posedge e6_clk) begin
    result_e6 <= result_e5;
  end

endmodule
