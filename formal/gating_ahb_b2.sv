// ============================================================================
// gating_ahb_b2.sv  AHB-Lite slave harness at two banks, revision 3
// ============================================================================

module gating_ahb_b2 (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_en,
  input  logic        hsel,
  input  logic [7:0]  haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        cmd_start,
  output logic        cmd_write,
  output logic [2:0]  cmd_table,
  output logic [9:0]  cmd_row,
  output logic [63:0] cmd_wdata,
  input  logic        cmd_busy,
  input  logic        cmd_done,
  input  logic        cmd_ready,
  input  logic [63:0] xfer_rdata
);

  hts_ahb #(
    .NUM_BANKS (2),
    .REVISION  (8'h03)
  ) dut (
    .*
  );

  // Reset in the first cycle, free after it
  logic started = 1'b0;

  always_ff @(posedge hclk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!hresetn);
    end
  end

  // Functional mode
  always_comb begin
    assume (!scan_en);
  end

  // ==========================================================================
  // ID register
  // ==========================================================================

  // A read of ID returns 0x4854, revision 3 and two banks in its data
  // phase. The access is decoded here from the bus alone.
  logic id_access;
  logic id_read;

  assign id_access = hsel & htrans[1] & hready & ~hwrite & (hsize == 3'b010) & (haddr == 8'h00);

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      id_read <= 1'b0;
    end else begin
      id_read <= id_access;
    end
  end

  always_comb begin
    if (hresetn && id_read) begin
      id_register: assert (hrdata == 32'h4854_0302);
    end
  end

endmodule
