// ============================================================================
// RM_IHPSG13_1P_256x64_c2_bm_bist.sv  Formal model of the single-port 256x64
// ============================================================================

// One row, chosen freely at the start, keeps its stored value. A read of any
// other row returns arbitrary data. The BIST pins are left out, because
// every wrapper ties A_BIST_EN low.
module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  // Tracked row
  // A register that only holds itself starts at any value and keeps it.
  logic [7:0]  tracked_row;
  logic [63:0] tracked_value;

  always_ff @(posedge A_CLK) begin
    tracked_row <= tracked_row;
  end

  // Undriven net, which the proof scripts make arbitrary in every cycle
  logic [63:0] arbitrary;

  // Port decode
  logic write;
  logic read;
  logic tracked;

  assign write = A_MEN & A_WEN;
  assign read = A_MEN & A_REN;
  assign tracked = (A_ADDR == tracked_row);

  // Stored value
  always_ff @(posedge A_CLK) begin
    if (write && tracked) begin
      tracked_value <= (A_DIN & A_BM) | (tracked_value & ~A_BM);
    end
  end

  // Read data
  // A read together with a write returns arbitrary data.
  always_ff @(posedge A_CLK) begin
    if (read) begin
      if (tracked && !write) begin
        A_DOUT <= tracked_value;
      end else begin
        A_DOUT <= arbitrary;
      end
    end
  end

endmodule
