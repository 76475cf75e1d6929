// ============================================================================
// hts_cfg.sv  Core-side configuration access
// ============================================================================

module hts_cfg (
  input  logic        clk,
  input  logic        rst_n_sync,
  input  logic        scan_en,

  // Crossing
  input  logic        xfer_req,
  input  logic        xfer_write,
  input  logic [2:0]  xfer_table,
  input  logic [9:0]  xfer_row,
  input  logic [63:0] xfer_wdata,
  output logic        xfer_ack,
  output logic [63:0] xfer_rdata,

  // Core
  output logic        cfg_req,
  output logic        cfg_write,
  output logic [2:0]  cfg_table,
  output logic [9:0]  cfg_row,
  output logic [63:0] cfg_wdata,
  input  logic        cfg_take,
  input  logic        cfg_done,
  input  logic [63:0] cfg_rdata,
  input  logic        core_ready
);

  // ==========================================================================
  // Access control
  // ==========================================================================

  logic idle;
  logic start;
  logic transfer;
  logic waiting;
  logic cancelled;
  logic finish;

  assign idle = ~cfg_req & ~waiting & ~xfer_ack;
  assign start = idle & xfer_req & core_ready;
  assign transfer = cfg_req & cfg_take;
  assign finish = waiting & cfg_done;

  // An access once started is always carried into the slot that the front
  // end reserves for it, so a slot with chg_ready low never goes empty. If
  // its request falls meanwhile, the access is finished but never
  // acknowledged, so that no stale acknowledge can complete the next request.
  always_ff @(posedge clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      cfg_req <= 1'b0;
      waiting <= 1'b0;
      cancelled <= 1'b0;
      xfer_ack <= 1'b0;
    end else begin
      cfg_req <= start | (cfg_req & ~cfg_take);
      waiting <= transfer | (waiting & ~cfg_done);
      cancelled <= ~finish & (cfg_req | waiting) & (cancelled | ~xfer_req);
      xfer_ack <= (finish & ~cancelled & xfer_req) | (xfer_ack & xfer_req);
    end
  end

  // ==========================================================================
  // Access fields
  // ==========================================================================

  logic access_enable;
  logic access_clk;

  assign access_enable = start;

  hts_clock_gate u_clock_gate_access (
    .clk         (clk),
    .enable      (access_enable),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      cfg_write <= 1'b0;
      cfg_table <= 3'd0;
      cfg_row <= 10'd0;
      cfg_wdata <= 64'd0;
    end else if (start) begin
      cfg_write <= xfer_write;
      cfg_table <= xfer_table;
      cfg_row <= xfer_row;
      cfg_wdata <= xfer_wdata;
    end
  end

  // Read data is held through a core reset, because the fabric may be
  // capturing it when the reset arrives.
  logic rdata_enable;
  logic rdata_clk;

  assign rdata_enable = finish & ~cfg_write;

  hts_clock_gate u_clock_gate_rdata (
    .clk         (clk),
    .enable      (rdata_enable),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (rdata_enable) begin
      xfer_rdata <= cfg_rdata;
    end
  end

endmodule
