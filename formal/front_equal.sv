// ============================================================================
// front_equal.sv  Front end against its release 1.3 reference
// ============================================================================

module front_equal
  import hts_pkg::*;
#(
  parameter bit SIGNED_OVERHEAD = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n_sync,
  input  logic        scan_en,
  input  logic        chg_valid,
  input  logic [9:0]  chg_queue,
  input  logic [7:0]  chg_evc,
  input  logic [3:0]  chg_port,
  input  logic [13:0] chg_len,
  input  logic        charge_cycle,
  input  logic [7:0]  sweep_row,
  input  logic        init_done,
  input  logic        xfer_req,
  input  logic        xfer_write,
  input  logic [2:0]  xfer_table,
  input  logic [9:0]  xfer_row,
  input  logic [63:0] xfer_wdata,
  input  logic        cfg_done,
  input  logic [63:0] cfg_rdata,
  input  logic        core_ready
);

  // ==========================================================================
  // Release 1.4 units
  // ==========================================================================

  logic        chg_ready;
  logic        cfg_take;
  logic        xfer_ack;
  logic [63:0] xfer_rdata;
  logic        cfg_req;
  logic        cfg_write;
  logic [2:0]  cfg_table;
  logic [9:0]  cfg_row;
  logic [63:0] cfg_wdata;
  logic        op_charge;
  logic        op_refill;
  logic        op_init;
  logic        op_cfg;
  logic        op_write;
  logic [2:0]  op_table;
  logic [9:0]  op_queue;
  logic [7:0]  op_evc;
  logic [3:0]  op_port;
  logic [31:0] op_operand;
  logic [63:0] op_wdata;
  logic [7:0]  op_overhead;
  logic [31:0] operand_e2;

  hts_cfg dut_cfg (
    .*
  );

  hts_front #(
    .SIGNED_OVERHEAD (SIGNED_OVERHEAD)
  ) dut (
    .*
  );

  // ==========================================================================
  // Release 1.3 units
  // ==========================================================================

  logic        reference_chg_ready;
  logic        reference_cfg_take;
  logic        reference_xfer_ack;
  logic [63:0] reference_xfer_rdata;
  logic        reference_cfg_req;
  logic        reference_cfg_write;
  logic [2:0]  reference_cfg_table;
  logic [9:0]  reference_cfg_row;
  logic [63:0] reference_cfg_wdata;
  logic        reference_op_charge;
  logic        reference_op_refill;
  logic        reference_op_init;
  logic        reference_op_cfg;
  logic        reference_op_write;
  logic [2:0]  reference_op_table;
  logic [9:0]  reference_op_queue;
  logic [7:0]  reference_op_evc;
  logic [3:0]  reference_op_port;
  logic [31:0] reference_op_operand;
  logic [63:0] reference_op_wdata;
  logic [7:0]  reference_op_overhead;

  hts_cfg reference_cfg (
    .clk        (clk),
    .rst_n_sync (rst_n_sync),
    .scan_en    (scan_en),
    .xfer_req   (xfer_req),
    .xfer_write (xfer_write),
    .xfer_table (xfer_table),
    .xfer_row   (xfer_row),
    .xfer_wdata (xfer_wdata),
    .xfer_ack   (reference_xfer_ack),
    .xfer_rdata (reference_xfer_rdata),
    .cfg_req    (reference_cfg_req),
    .cfg_write  (reference_cfg_write),
    .cfg_table  (reference_cfg_table),
    .cfg_row    (reference_cfg_row),
    .cfg_wdata  (reference_cfg_wdata),
    .cfg_take   (reference_cfg_take),
    .cfg_done   (cfg_done),
    .cfg_rdata  (cfg_rdata),
    .core_ready (core_ready)
  );

  hts_front_reference #(
    .SIGNED_OVERHEAD (SIGNED_OVERHEAD)
  ) reference (
    .clk          (clk),
    .rst_n_sync   (rst_n_sync),
    .scan_en      (scan_en),
    .chg_valid    (chg_valid),
    .chg_queue    (chg_queue),
    .chg_evc      (chg_evc),
    .chg_port     (chg_port),
    .chg_len      (chg_len),
    .chg_ready    (reference_chg_ready),
    .cfg_req      (reference_cfg_req),
    .cfg_write    (reference_cfg_write),
    .cfg_table    (reference_cfg_table),
    .cfg_row      (reference_cfg_row),
    .cfg_wdata    (reference_cfg_wdata),
    .cfg_take     (reference_cfg_take),
    .charge_cycle (charge_cycle),
    .sweep_row    (sweep_row),
    .init_done    (init_done),
    .op_charge    (reference_op_charge),
    .op_refill    (reference_op_refill),
    .op_init      (reference_op_init),
    .op_cfg       (reference_op_cfg),
    .op_write     (reference_op_write),
    .op_table     (reference_op_table),
    .op_queue     (reference_op_queue),
    .op_evc       (reference_op_evc),
    .op_port      (reference_op_port),
    .op_operand   (reference_op_operand),
    .op_wdata     (reference_op_wdata),
    .op_overhead  (reference_op_overhead)
  );

  // ==========================================================================
  // Assumptions
  // ==========================================================================

  // Reset in the first cycle, free after it
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n_sync);
    end
  end

  // Functional mode
  always_comb begin
    assume (!scan_en);
  end

  // Registers without reset start with the same contents in both pairs.
  always_comb begin
    if (!started) begin
      assume (dut.link_queue == reference.link_queue);
      assume (dut.link_evc == reference.link_evc);
      assume (dut.link_port == reference.link_port);
      assume (dut.link_len == reference.link_len);
      assume (dut.config_write == reference.config_write);
      assume (dut.config_table == reference.config_table);
      assume (dut.config_row == reference.config_row);
      assume (xfer_rdata == reference_xfer_rdata);
    end
  end

  for (genvar port = 0; port < 16; port++) begin : g_start
    always_comb begin
      if (!started) begin
        assume (dut.overheads[port] == reference.overheads[port]);
      end
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  always_comb begin
    chg_ready_equal: assert (chg_ready == reference_chg_ready);
    cfg_take_equal: assert (cfg_take == reference_cfg_take);
    xfer_ack_equal: assert (xfer_ack == reference_xfer_ack);
    xfer_rdata_equal: assert (xfer_rdata == reference_xfer_rdata);
    access_equal: assert (cfg_req == reference_cfg_req
                          && cfg_write == reference_cfg_write
                          && cfg_table == reference_cfg_table
                          && cfg_row == reference_cfg_row
                          && cfg_wdata == reference_cfg_wdata);
    operation_equal: assert (op_charge == reference_op_charge
                             && op_refill == reference_op_refill
                             && op_init == reference_op_init
                             && op_cfg == reference_op_cfg
                             && op_write == reference_op_write
                             && op_table == reference_op_table);
    row_equal: assert (op_queue == reference_op_queue
                       && op_evc == reference_op_evc
                       && op_port == reference_op_port);
    overhead_equal: assert (op_overhead == reference_op_overhead);
    if (op_charge || op_cfg) begin
      operand_equal: assert (op_operand == reference_op_operand);
    end
    if (op_cfg) begin
      wdata_equal: assert (op_wdata == reference_op_wdata);
    end
  end

  // The bank operand is op_operand two edges later.
  logic [31:0] operand_past;
  logic [31:0] operand_past_2;
  logic [1:0]  past_filled = 2'd0;

  always_ff @(posedge clk) begin
    operand_past <= op_operand;
    operand_past_2 <= operand_past;
    past_filled <= {past_filled[0], 1'b1};
  end

  always_comb begin
    if (past_filled[1]) begin
      operand_e2_delay: assert (operand_e2 == operand_past_2);
    end
  end

endmodule
