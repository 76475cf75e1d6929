// ============================================================================
// hts_sram_2p_256x32.sv  Credit SRAM, read on port A, write on B
// ============================================================================

module hts_sram_2p_256x32 (
  input  logic        clk,
  input  logic        scan_en,

  // Port A
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data,

  // Port B
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data
);

  logic read_memory_enable;
  logic write_memory_enable;

  // Disabled during scan shift. The read and write enables follow the
  // memory enables, because an idle macro with either one left high still
  // draws power on every clock.
  assign read_memory_enable = read_enable & ~scan_en;
  assign write_memory_enable = write_enable & ~scan_en;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read_memory_enable),
    .A_WEN       (1'b0),
    .A_REN       (read_memory_enable),
    .A_ADDR      (read_address),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (write_memory_enable),
    .B_WEN       (write_memory_enable),
    .B_REN       (1'b0),
    .B_ADDR      (write_address),
    .B_DIN       (write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

endmodule
