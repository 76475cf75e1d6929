// ============================================================================
// gating_cfg.sv  Gating proof harness of the core-side configuration
// ============================================================================

module gating_cfg (
  input  logic        clk,
  input  logic        rst_n_sync,
  input  logic        scan_en,
  input  logic        xfer_req,
  input  logic        xfer_write,
  input  logic [2:0]  xfer_table,
  input  logic [9:0]  xfer_row,
  input  logic [63:0] xfer_wdata,
  output logic        xfer_ack,
  output logic [63:0] xfer_rdata,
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

  hts_cfg dut (
    .*
  );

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

endmodule
