// ============================================================================
// hts_ports_reference.sv  Release 1.2 port buckets kept as proof reference
// ============================================================================

module hts_ports_reference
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
  logic [31:0] in_operand;

  assign take_config = op_cfg & (op_table >= TABLE_PORT_CREDIT);
  assign take_overhead = op_cfg & (op_table == TABLE_PORT_OVERHEAD);
  assign in_valid = op_charge | op_refill | op_init | take_config;
  assign in_params_write = op_init | (op_cfg & op_write & (op_table == TABLE_PORT_PARAMS));
  assign in_read = op_cfg & ~op_write;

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
  // Control
  // ==========================================================================

  logic valid_e1;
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

  bucket_op_t  op_e1;
  logic        params_write_e1;
  logic [1:0]  table_e1;
  logic [3:0]  port_e1;
  logic [31:0] operand_e1;
  logic        e1_enable;
  logic        e1_clk;

  assign e1_enable = in_valid;

  hts_clock_gate u_clock_gate_e1 (
    .clk         (clk),
    .enable      (e1_enable),
    .test_enable (scan_en),
    .gated_clk   (e1_clk)
  );

  always_ff @(posedge e1_clk) begin
    if (in_valid) begin
      op_e1 <= in_op;
      params_write_e1 <= in_params_write;
      read_e1 <= in_read;
      table_e1 <= op_table[1:0];
      port_e1 <= op_port;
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

  // Each port update completes within its cycle, so consecutive operations
  // on one port need no forwarding.
  logic [31:0] credits [16];
  logic [31:0] params [16];
  logic [31:0] credit;
  logic [31:0] port_params;
  logic [32:0] update;

  assign credit = credits[port_e1];
  assign port_params = params[port_e1];

  // Port rate is 16 bits, the burst 16 bits in units of 256 credits
  assign update = bucket_update(op_e1, credit, operand_e1, {8'd0, port_params[15:0]}, {8'd0, port_params[31:16], 8'd0});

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
        credit_value <= update[31:0];
      end
    end

    always_ff @(posedge params_clk) begin
      if (params_enable) begin
        params_value <= (op_e1 == BUCKET_CLEAR) ? 32'd0 : operand_e1;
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
          readback <= credit;
        end
        TABLE_PORT_PARAMS[1:0]: begin
          readback <= port_params;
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
    eligible_e2 <= update[32];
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
