// ============================================================================
// hts_ports.sv  Sixteen port buckets in flops
// ============================================================================

module hts_ports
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
  input  logic [3:0]  op_port,
  input  logic [31:0] op_operand,
  input  logic [7:0]  op_overhead,

  // Port eligibility in E4
  output logic        eligible,

  // Table read data in E3
  output logic        read_valid,
  output logic [31:0] read_data
);

  // ==========================================================================
  // Slot decode
  // ==========================================================================

  logic        take_config;
  logic        take_overhead;
  logic        in_valid;
  bucket_op_t  in_op;
  logic        in_params_write;
  logic        in_read;
  logic        in_params_read;
  logic [31:0] in_operand;

  assign take_config = op_cfg & (op_table >= TABLE_PORT_CREDIT);
  assign take_overhead = op_cfg & (op_table == TABLE_PORT_OVERHEAD);
  assign in_valid = op_charge | op_refill | op_init | take_config;
  assign in_params_write = op_init | (op_cfg & op_write & (op_table == TABLE_PORT_PARAMS));
  assign in_read = op_cfg & ~op_write;
  assign in_params_read = op_refill | (in_read & (op_table == TABLE_PORT_PARAMS));

  always_comb begin
    if (op_init) begin
      in_op = BUCKET_CLEAR;
    end else if (op_refill) begin
      in_op = BUCKET_REFILL;
    end else if (op_charge) begin
      in_op = BUCKET_CHARGE;
    end else if (op_write && op_table == TABLE_PORT_CREDIT) begin
      in_op = BUCKET_SET;
    end else begin
      in_op = BUCKET_HOLD;
    end
  end

  // An overhead read returns the front-end register through this path.
  assign in_operand = take_overhead ? {24'd0, op_overhead} : op_operand;

  // ==========================================================================
  // Port select in E0
  // ==========================================================================

  // The addressed port is selected a stage ahead of its update, so the E1
  // path runs from the selected credit through the adder alone. An E1
  // operation on the same port loads its result at this edge, and that
  // result is forwarded, because a charge and the refill of one port can
  // fall on consecutive cycles.
  logic [31:0] credits [16];
  logic [31:0] params [16];
  logic        valid_e1;
  logic        params_write_e1;
  logic [3:0]  port_e1;
  logic [31:0] credit_update;
  logic [31:0] params_write_value;
  logic        forward_credit;
  logic        forward_params;
  logic [31:0] credit_select;
  logic [31:0] params_select;

  assign forward_credit = valid_e1 & (port_e1 == op_port);
  assign forward_params = forward_credit & params_write_e1;
  assign credit_select = forward_credit ? credit_update : credits[op_port];
  assign params_select = forward_params ? params_write_value : params[op_port];

  // ==========================================================================
  // Control
  // ==========================================================================

  logic read_e1;
  logic read_e2;
  logic read_e3;

  always_ff @(posedge clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      valid_e1 <= 1'b0;
      read_e2 <= 1'b0;
      read_e3 <= 1'b0;
    end else begin
      valid_e1 <= in_valid;
      read_e2 <= valid_e1 & read_e1;
      read_e3 <= read_e2;
    end
  end

  // ==========================================================================
  // Operation register E1
  // ==========================================================================

  logic        charge_e1;
  logic        refill_e1;
  logic        set_e1;
  logic        clear_e1;
  logic [1:0]  table_e1;
  logic [31:0] operand_e1;
  logic [31:0] credit_e1;
  logic [31:0] params_e1;
  logic        e1_enable;
  logic        e1_clk;
  logic        params_e1_enable;
  logic        params_e1_clk;

  assign e1_enable = in_valid;

  hts_clock_gate u_clock_gate_e1 (
    .clk         (clk),
    .enable      (e1_enable),
    .test_enable (scan_en),
    .gated_clk   (e1_clk)
  );

  always_ff @(posedge e1_clk) begin
    if (in_valid) begin
      charge_e1 <= (in_op == BUCKET_CHARGE);
      refill_e1 <= (in_op == BUCKET_REFILL);
      set_e1 <= (in_op == BUCKET_SET);
      clear_e1 <= (in_op == BUCKET_CLEAR);
      params_write_e1 <= in_params_write;
      read_e1 <= in_read;
      table_e1 <= op_table[1:0];
      port_e1 <= op_port;
      credit_e1 <= credit_select;
    end
  end

  // Only a refill and a read of the parameter table use the rate and
  // burst, so their register has a gate of its own.
  assign params_e1_enable = in_params_read;

  hts_clock_gate u_clock_gate_params_e1 (
    .clk         (clk),
    .enable      (params_e1_enable),
    .test_enable (scan_en),
    .gated_clk   (params_e1_clk)
  );

  always_ff @(posedge params_e1_clk) begin
    if (params_e1_enable) begin
      params_e1 <= params_select;
    end
  end

  // The charge amount skips the E1 hold multiplexer, which lengthened its
  // E0 to E1 paths by 0.4 ns into the reserve of the revision 3 change, so
  // its register loads at every edge. Only a valid E1 operation reads it.
  always_ff @(posedge clk) begin
    operand_e1 <= in_operand;
  end

  // ==========================================================================
  // Update in E1 to E2
  // ==========================================================================

  // The bucket update of the shared package is written out here, so that
  // the operation is decoded in E0 and a charge enters the adder as its
  // carry.
  logic [31:0] limit;
  logic [32:0] base;
  logic [32:0] addend;
  logic        carry;
  logic [32:0] sum;
  logic [32:0] headroom;
  logic        floor;
  logic        over;
  logic        sum_zero;
  logic        sum_positive;
  logic        eligible_update;

  // Port rate is 16 bits, the burst 16 bits in units of 256 credits
  assign limit = {params_e1[31:16], 8'd0};

  assign base = {credit_e1[31], credit_e1};
  assign addend = charge_e1 ? ~{14'd0, operand_e1[AMOUNT_WIDTH-1:0]} : {17'd0, params_e1[15:0]};
  assign carry = charge_e1;
  assign sum = base + addend + 33'(carry);

  // A refill saturates where base > limit - rate, beside the adder.
  assign headroom = {1'b0, limit} - {17'd0, params_e1[15:0]};
  assign over = $signed(base) > $signed(headroom);
  assign floor = sum[32] & ~sum[31];

  // The zero test of the sum needs no carry chain. The sum is zero exactly
  // when every bit of base xor addend equals the carry into that bit, which
  // is the carry input at bit 0 and base[i-1] | addend[i-1] at bit i once
  // the bits below are zero.
  assign sum_zero = ((base[0] ^ addend[0]) == carry) & ((base[32:1] ^ addend[32:1]) == (base[31:0] | addend[31:0]));
  assign sum_positive = ~sum[32] & ~sum_zero;

  always_comb begin
    if (charge_e1) begin
      credit_update = floor ? 32'h8000_0000 : sum[31:0];
      eligible_update = sum_positive;
    end else if (refill_e1) begin
      credit_update = over ? limit : sum[31:0];
      eligible_update = over ? (limit != 32'd0) : sum_positive;
    end else if (set_e1) begin
      credit_update = operand_e1;
      eligible_update = ~operand_e1[31] & (operand_e1 != 32'd0);
    end else if (clear_e1) begin
      credit_update = 32'd0;
      eligible_update = 1'b0;
    end else begin
      credit_update = credit_e1;
      eligible_update = ~credit_e1[31] & (credit_e1 != 32'd0);
    end
  end

  assign params_write_value = clear_e1 ? 32'd0 : operand_e1;

  // Each port's credit and parameters have clock gates of their own, open
  // only in the cycles in which that port's registers load.
  for (genvar port = 0; port < 16; port++) begin : g_port
    logic        credit_enable;
    logic        credit_clk;
    logic        params_enable;
    logic        params_clk;
    logic [31:0] credit_value;
    logic [31:0] params_value;

    assign credit_enable = valid_e1 & (port_e1 == 4'(port));
    assign params_enable = valid_e1 & params_write_e1 & (port_e1 == 4'(port));

    hts_clock_gate u_clock_gate_credit (
      .clk         (clk),
      .enable      (credit_enable),
      .test_enable (scan_en),
      .gated_clk   (credit_clk)
    );

    hts_clock_gate u_clock_gate_params (
      .clk         (clk),
      .enable      (params_enable),
      .test_enable (scan_en),
      .gated_clk   (params_clk)
    );

    always_ff @(posedge credit_clk) begin
      if (credit_enable) begin
        credit_value <= credit_update;
      end
    end

    always_ff @(posedge params_clk) begin
      if (params_enable) begin
        params_value <= params_write_value;
      end
    end

    assign credits[port] = credit_value;
    assign params[port] = params_value;
  end

  // ==========================================================================
  // Table read-back E2
  // ==========================================================================

  logic [31:0] readback;
  logic        readback_enable;
  logic        readback_clk;

  assign readback_enable = valid_e1 & read_e1;

  hts_clock_gate u_clock_gate_readback (
    .clk         (clk),
    .enable      (readback_enable),
    .test_enable (scan_en),
    .gated_clk   (readback_clk)
  );

  always_ff @(posedge readback_clk) begin
    if (readback_enable) begin
      case (table_e1)
        TABLE_PORT_CREDIT[1:0]: begin
          readback <= credit_e1;
        end
        TABLE_PORT_PARAMS[1:0]: begin
          readback <= params_e1;
        end
        default: begin
          readback <= operand_e1;
        end
      endcase
    end
  end

  // ==========================================================================
  // Eligibility to E4
  // ==========================================================================

  logic eligible_e2;
  logic eligible_e3;

  always_ff @(posedge clk) begin
    eligible_e2 <= eligible_update;
    eligible_e3 <= eligible_e2;
    eligible <= eligible_e3;
  end

  // ==========================================================================
  // Table read data
  // ==========================================================================

  // Held from E2 until the next read, and offered in E3 with the bank
  // parameters.
  assign read_valid = read_e3;
  assign read_data = {32{read_e3}} & readback;

endmodule
