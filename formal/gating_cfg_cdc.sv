// ============================================================================
// gating_cfg_cdc.sv  Gating proof harness of the configuration crossing
// ============================================================================

module gating_cfg_cdc (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        clk,
  input  logic        rst_n_sync,
  input  logic        scan_en,
  input  logic        cmd_start,
  input  logic        cmd_write,
  input  logic [2:0]  cmd_table,
  input  logic [9:0]  cmd_row,
  input  logic [63:0] cmd_wdata,
  output logic        cmd_busy,
  output logic        cmd_done,
  output logic        cmd_ready,
  output logic        xfer_req,
  output logic        xfer_write,
  output logic [2:0]  xfer_table,
  output logic [9:0]  xfer_row,
  output logic [63:0] xfer_wdata,
  input  logic        xfer_ack,
  input  logic        core_ready
);

  hts_cfg_cdc dut (
    .*
  );

  // Resets in the first cycle, free after it. The domains run on two free
  // clocks.
  logic started = 1'b0;

  always_ff @(posedge hclk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!hresetn);
      assume (!rst_n_sync);
    end
  end

  // Functional mode
  always_comb begin
    assume (!scan_en);
  end

endmodule
