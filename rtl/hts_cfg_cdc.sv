// ============================================================================
// hts_cfg_cdc.sv  Configuration handshake between hclk and clk
// ============================================================================

module hts_cfg_cdc (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        clk,
  input  logic        rst_n_sync,
  input  logic        scan_en,

  // Fabric side
  input  logic        cmd_start,
  input  logic        cmd_write,
  input  logic [2:0]  cmd_table,
  input  logic [9:0]  cmd_row,
  input  logic [63:0] cmd_wdata,
  output logic        cmd_busy,
  output logic        cmd_done,
  output logic        cmd_ready,

  // Core side
  output logic        xfer_req,
  output logic        xfer_write,
  output logic [2:0]  xfer_table,
  output logic [9:0]  xfer_row,
  output logic [63:0] xfer_wdata,
  input  logic        xfer_ack,
  input  logic        core_ready
);

  // ==========================================================================
  // Fabric handshake
  // ==========================================================================

  logic ack_sync;
  logic pending;
  logic request;

  hts_sync u_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (xfer_ack),
    .q     (ack_sync)
  );

  // A new request waits until the previous acknowledge has fallen.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      pending <= 1'b0;
      request <= 1'b0;
    end else begin
      pending <= (cmd_start | pending) & ack_sync;
      request <= request ? ~ack_sync : ((cmd_start | pending) & ~ack_sync);
    end
  end

  assign cmd_busy = pending | request;
  assign cmd_done = request & ack_sync;

  // ==========================================================================
  // Access fields
  // ==========================================================================

  // The copy has no reset, so that a fabric reset while the core samples it
  // cannot mix old and cleared fields into one access.
  logic access_enable;
  logic access_clk;

  assign access_enable = cmd_start;

  hts_clock_gate u_clock_gate_access (
    .clk         (hclk),
    .enable      (access_enable),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (cmd_start) begin
      xfer_write <= cmd_write;
      xfer_table <= cmd_table;
      xfer_row <= cmd_row;
      xfer_wdata <= cmd_wdata;
    end
  end

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  hts_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n_sync),
    .d     (request),
    .q     (xfer_req)
  );

  hts_sync u_ready_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (core_ready),
    .q     (cmd_ready)
  );

endmodule
