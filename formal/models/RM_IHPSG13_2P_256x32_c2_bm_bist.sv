// ============================================================================
// RM_IHPSG13_2P_256x32_c2_bm_bist.sv  Formal model of the two-port 256x32
// ============================================================================

// One row, chosen freely at the start, keeps its stored value. A read of any
// other row returns arbitrary data. Both ports are taken on the edge of
// A_CLK, because every instance drives A_CLK and B_CLK from one clock. The
// BIST pins are left out, because every wrapper ties A_BIST_EN and
// B_BIST_EN low.
module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  // Tracked row
  // A register that only holds itself starts at any value and keeps it.
  logic [7:0]  tracked_row;
  logic [31:0] tracked_value;

  always_ff @(posedge A_CLK) begin
    tracked_row <= tracked_row;
  end

  // Undriven nets, which the proof scripts make arbitrary in every cycle
  logic [31:0] arbitrary_a;
  logic [31:0] arbitrary_b;
  logic [31:0] arbitrary_write;

  // Port decode
  logic a_write;
  logic b_write;
  logic a_read;
  logic b_read;
  logic a_tracked;
  logic b_tracked;

  assign a_write = A_MEN & A_WEN;
  assign b_write = B_MEN & B_WEN;
  assign a_read = A_MEN & A_REN;
  assign b_read = B_MEN & B_REN;
  assign a_tracked = (A_ADDR == tracked_row);
  assign b_tracked = (B_ADDR == tracked_row);

  // Stored value
  // Writes of the tracked row by both ports on one edge leave it arbitrary.
  always_ff @(posedge A_CLK) begin
    if (a_write && a_tracked && b_write && b_tracked) begin
      tracked_value <= arbitrary_write;
    end else if (a_write && a_tracked) begin
      tracked_value <= (A_DIN & A_BM) | (tracked_value & ~A_BM);
    end else if (b_write && b_tracked) begin
      tracked_value <= (B_DIN & B_BM) | (tracked_value & ~B_BM);
    end
  end

  // Read data
  // A read that meets a write of its row on the same edge, on either port,
  // returns arbitrary data.
  always_ff @(posedge A_CLK) begin
    if (a_read) begin
      if (a_tracked && !a_write && !(b_write && b_tracked)) begin
        A_DOUT <= tracked_value;
      end else begin
        A_DOUT <= arbitrary_a;
      end
    end
    if (b_read) begin
      if (b_tracked && !b_write && !(a_write && a_tracked)) begin
        B_DOUT <= tracked_value;
      end else begin
        B_DOUT <= arbitrary_b;
      end
    end
  end

endmodule
