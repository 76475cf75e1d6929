// ============================================================================
// hts_front_reference.sv  Release 1.3 front end kept as proof reference
// ============================================================================

module hts_front_reference
  import hts_pkg::*;
#(
  // Port overheads are two's complement numbers of bytes
  parameter bit SIGNED_OVERHEAD = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n_sync,
  input  logic        scan_en,

  // Scheduler link
  input  logic        chg_valid,
  input  logic [9:0]  chg_queue,
  input  logic [7:0]  chg_evc,
  input  logic [3:0]  chg_port,
  input  logic [13:0] chg_len,
  output logic        chg_ready,

  // Configuration access
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [2:0]  cfg_table,
  input  logic [9:0]  cfg_row,
  input  logic [63:0] cfg_wdata,
  output logic        cfg_take,

  // Slot phase, sweep row and initialization
  input  logic        charge_cycle,
  input  logic [7:0]  sweep_row,
  input  logic        init_done,

  // Operation broadcast in E0
  output logic        op_charge,
  output logic        op_refill,
  output logic        op_init,
  output logic        op_cfg,
  output logic        op_write,
  output logic [2:0]  op_table,
  output logic [9:0]  op_queue,
  output logic [7:0]  op_evc,
  output logic [3:0]  op_port,
  output logic [31:0] op_operand,
  output logic [63:0] op_wdata,
  output logic [7:0]  op_overhead
);

  // ==========================================================================
  // Slot control
  // ==========================================================================

  // The next cycle ends in a charge edge when this one does not. That slot
  // goes to configuration if a request was waiting, else to the link.
  logic charge_next;

  assign charge_next = ~charge_cycle;

  always_ff @(posedge clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      chg_ready <= 1'b0;
      cfg_take <= 1'b0;
    end else begin
      chg_ready <= charge_next & init_done & ~cfg_req;
      cfg_take <= charge_next & init_done & cfg_req;
    end
  end

  // ==========================================================================
  // Link and configuration registers E0
  // ==========================================================================

  logic        link_valid;
  logic [9:0]  link_queue;
  logic [7:0]  link_evc;
  logic [3:0]  link_port;
  logic [13:0] link_len;
  logic        config_valid;
  logic        config_write;
  logic [2:0]  config_table;
  logic [9:0]  config_row;
  logic [63:0] config_wdata;

  always_ff @(posedge clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      link_valid <= 1'b0;
      config_valid <= 1'b0;
    end else begin
      link_valid <= chg_valid & chg_ready;
      config_valid <= cfg_req & cfg_take;
    end
  end

  // The link fields load at every edge, as a gate and hold multiplexer
  // there took 0.4 ns of the E0 to E1 reserve that the revision 3 change
  // needs, the gate's delay in the launch clock of the charge amount and
  // the multiplexer in the 2.24 ns link input budget. The access fields
  // load when the slot takes the access, behind a clock gate of their own.
  logic config_enable;
  logic config_clk;

  assign config_enable = cfg_req & cfg_take;

  hts_clock_gate u_clock_gate_config (
    .clk         (clk),
    .enable      (config_enable),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge clk) begin
    link_queue <= chg_queue;
    link_evc <= chg_evc;
    link_port <= chg_port;
    link_len <= chg_len;
  end

  always_ff @(posedge config_clk) begin
    if (config_enable) begin
      config_write <= cfg_write;
      config_table <= cfg_table;
      config_row <= cfg_row;
      config_wdata <= cfg_wdata;
    end
  end

  // ==========================================================================
  // Port overheads
  // ==========================================================================

  // Written at E1 of the access, so the next accepted charge already adds
  // the new value. The initialization pass clears them with the tables.
  // The access comes in a slot with chg_ready low, so the gate opens on the
  // write itself and never on acceptance.
  logic [7:0] overheads [16];
  logic       overhead_write;
  logic       overhead_enable;
  logic       overhead_clk;

  assign overhead_write = config_valid & config_write & (config_table == TABLE_PORT_OVERHEAD);
  assign overhead_enable = overhead_write | ~init_done;

  hts_clock_gate u_clock_gate_overhead (
    .clk         (clk),
    .enable      (overhead_enable),
    .test_enable (scan_en),
    .gated_clk   (overhead_clk)
  );

  always_ff @(posedge overhead_clk) begin
    if (overhead_write) begin
      overheads[config_row[3:0]] <= config_wdata[7:0];
    end else if (!init_done) begin
      overheads[sweep_row[3:0]] <= 8'd0;
    end
  end

  // ==========================================================================
  // Charge amount
  // ==========================================================================

  // The unsigned sum of length and overhead, and the overhead's top bit,
  // are kept as nets of their own, so that a later stepping can take the
  // signed charge from them with spare cells and metal alone.
  logic [7:0] link_overhead;
  (* keep *) logic [14:0] cost_sum;
  (* keep *) logic        overhead_sign;
  logic [14:0] cost;
  logic [AMOUNT_WIDTH-1:0] amount;

  assign link_overhead = overheads[link_port];
  assign cost_sum = {1'b0, link_len} + {7'd0, link_overhead};
  assign overhead_sign = link_overhead[7];

  if (SIGNED_OVERHEAD) begin : g_signed
    // length + OVERHEAD as a signed overhead is cost_sum - 256 * sign,
    // from -128 to 16,510, so no bit of the sum is lost. It is below zero
    // only where the sign is set and bits 14:8 of cost_sum are all zero,
    // and then costs nothing. Else bits 14:8 lose the sign, and bits 7:0
    // stay.
    logic negative;

    assign negative = overhead_sign & (cost_sum[14:8] == 7'd0);
    assign cost = negative ? 15'd0 : {cost_sum[14:8] - {6'd0, overhead_sign}, cost_sum[7:0]};
  end else begin : g_unsigned
    assign cost = cost_sum;
  end

  assign amount = {cost, 4'd0};

  // ==========================================================================
  // Broadcast
  // ==========================================================================

  assign op_charge = link_valid;
  assign op_cfg = config_valid;
  assign op_refill = charge_cycle & init_done;
  assign op_init = ~init_done;
  assign op_write = config_write;
  assign op_table = config_table;
  assign op_wdata = config_wdata;
  assign op_overhead = overheads[config_row[3:0]];

  always_comb begin
    if (link_valid) begin
      op_queue = link_queue;
      op_evc = link_evc;
      op_port = link_port;
      op_operand = {13'd0, amount};
    end else if (config_valid) begin
      op_queue = config_row;
      op_evc = config_row[7:0];
      op_port = config_row[3:0];
      op_operand = config_wdata[31:0];
    end else begin
      op_queue = {2'd0, sweep_row};
      op_evc = sweep_row;
      op_port = sweep_row[3:0];
      op_operand = config_wdata[31:0];
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  one_operation: assert property (@(posedge clk) disable iff (!rst_n_sync) (3'(op_charge) + 3'(op_refill) + 3'(op_init) + 3'(op_cfg) <= 3'd1));
  ready_or_take: assert property (@(posedge clk) disable iff (!rst_n_sync) !(chg_ready && cfg_take));

endmodule
