// ============================================================================
// hts_ahb.sv  AHB-Lite slave and configuration registers
// ============================================================================

module hts_ahb #(
  parameter int         NUM_BANKS = 4,
  parameter logic [7:0] REVISION  = 8'h01
) (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_en,

  // AHB-Lite slave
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

  // Indirect access to the crossing
  output logic        cmd_start,
  output logic        cmd_write,
  output logic [2:0]  cmd_table,
  output logic [9:0]  cmd_row,
  output logic [63:0] cmd_wdata,
  input  logic        cmd_busy,
  input  logic        cmd_done,
  input  logic        cmd_ready,

  // Read data held in the core domain
  input  logic [63:0] xfer_rdata
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [2:0] INDEX_ID       = 3'd0;
  localparam logic [2:0] INDEX_STATUS   = 3'd1;
  localparam logic [2:0] INDEX_CMD      = 3'd2;
  localparam logic [2:0] INDEX_WDATA_LO = 3'd3;
  localparam logic [2:0] INDEX_WDATA_HI = 3'd4;
  localparam logic [2:0] INDEX_RDATA_LO = 3'd5;
  localparam logic [2:0] INDEX_RDATA_HI = 3'd6;

  localparam logic [7:0]  BANK_COUNT = 8'(NUM_BANKS);

  // The revision field comes from straps, which a metal change can reset.
  logic [7:0]  revision;
  logic [31:0] id_value;

  hts_revision #(
    .VALUE (REVISION)
  ) u_revision (
    .revision (revision)
  );

  assign id_value = {16'h4854, revision, BANK_COUNT};

  logic        command_write;
  logic [2:0]  command_table;
  logic [9:0]  command_row;
  logic [31:0] wdata_lo;
  logic [31:0] wdata_hi;
  logic [31:0] rdata_lo;
  logic [31:0] rdata_hi;

  logic        write_pending;
  logic [2:0]  write_index;
  logic        command_write_next;
  logic [2:0]  command_table_next;
  logic [9:0]  command_row_next;
  logic [31:0] wdata_lo_next;
  logic [31:0] wdata_hi_next;

  // ==========================================================================
  // Address phase
  // ==========================================================================

  logic       transfer;
  logic [2:0] index;
  logic       in_map;
  logic       aligned;
  logic       read_only;
  logic       busy;
  logic       refused;
  logic       error_start;
  logic       read_accept;
  logic       write_accept;

  assign transfer = hsel & htrans[1] & hready;
  assign index = haddr[4:2];

  // Decode and refusal
  assign in_map = (haddr[7:5] == 3'b000) & (index != 3'd7);
  assign aligned = (hsize == 3'b010) & (haddr[1:0] == 2'b00);
  assign read_only = (index == INDEX_ID) | (index == INDEX_STATUS) | (index == INDEX_RDATA_LO) | (index == INDEX_RDATA_HI);

  // A CMD write still in its data phase counts as busy.
  assign busy = cmd_busy | cmd_start;

  assign refused = ~aligned | ~in_map | (hwrite & read_only) | (hwrite & (index == INDEX_CMD) & busy);
  assign error_start = transfer & refused;
  assign read_accept = transfer & ~hwrite & ~refused;
  assign write_accept = transfer & hwrite & ~refused;

  // ==========================================================================
  // Response
  // ==========================================================================

  // Two-cycle ERROR
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else begin
      hreadyout <= ~error_start;
      hresp <= error_start | ~hreadyout;
    end
  end

  // Read data
  logic [31:0] read_value;

  always_comb begin
    case (index)
      INDEX_ID:       read_value = id_value;
      INDEX_STATUS:   read_value = {30'd0, cmd_ready, busy};
      INDEX_CMD:      read_value = {6'd0, command_row_next, 9'd0, command_table_next, 3'd0, command_write_next};
      INDEX_WDATA_LO: read_value = wdata_lo_next;
      INDEX_WDATA_HI: read_value = wdata_hi_next;
      INDEX_RDATA_LO: read_value = rdata_lo;
      INDEX_RDATA_HI: read_value = rdata_hi;
      default:        read_value = 32'd0;
    endcase
  end

  logic hrdata_enable;
  logic hrdata_clk;

  assign hrdata_enable = read_accept;

  hts_clock_gate u_clock_gate_hrdata (
    .clk         (hclk),
    .enable      (hrdata_enable),
    .test_enable (scan_en),
    .gated_clk   (hrdata_clk)
  );

  always_ff @(posedge hrdata_clk or negedge hresetn) begin
    if (!hresetn) begin
      hrdata <= 32'd0;
    end else if (read_accept) begin
      hrdata <= read_value;
    end
  end

  // ==========================================================================
  // Data phase
  // ==========================================================================

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      write_pending <= 1'b0;
      write_index <= 3'd0;
    end else begin
      write_pending <= write_accept;
      if (write_accept) begin
        write_index <= index;
      end
    end
  end

  // Values after the write in its data phase. A read in the next address
  // phase takes them, so that it sees the write before it.
  always_comb begin
    command_write_next = command_write;
    command_table_next = command_table;
    command_row_next = command_row;
    wdata_lo_next = wdata_lo;
    wdata_hi_next = wdata_hi;
    if (write_pending) begin
      case (write_index)
        INDEX_CMD: begin
          command_write_next = hwdata[0];
          command_table_next = hwdata[6:4];
          command_row_next = hwdata[25:16];
        end
        INDEX_WDATA_LO: begin
          wdata_lo_next = hwdata;
        end
        INDEX_WDATA_HI: begin
          wdata_hi_next = hwdata;
        end
        default: begin
        end
      endcase
    end
  end

  // Register writes, each register behind a gate that opens on its own
  // write
  logic command_enable;
  logic wdata_lo_enable;
  logic wdata_hi_enable;
  logic command_clk;
  logic wdata_lo_clk;
  logic wdata_hi_clk;

  assign command_enable = write_pending & (write_index == INDEX_CMD);
  assign wdata_lo_enable = write_pending & (write_index == INDEX_WDATA_LO);
  assign wdata_hi_enable = write_pending & (write_index == INDEX_WDATA_HI);

  hts_clock_gate u_clock_gate_command (
    .clk         (hclk),
    .enable      (command_enable),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  hts_clock_gate u_clock_gate_wdata_lo (
    .clk         (hclk),
    .enable      (wdata_lo_enable),
    .test_enable (scan_en),
    .gated_clk   (wdata_lo_clk)
  );

  hts_clock_gate u_clock_gate_wdata_hi (
    .clk         (hclk),
    .enable      (wdata_hi_enable),
    .test_enable (scan_en),
    .gated_clk   (wdata_hi_clk)
  );

  always_ff @(posedge command_clk or negedge hresetn) begin
    if (!hresetn) begin
      command_write <= 1'b0;
      command_table <= 3'd0;
      command_row <= 10'd0;
    end else begin
      command_write <= command_write_next;
      command_table <= command_table_next;
      command_row <= command_row_next;
    end
  end

  always_ff @(posedge wdata_lo_clk or negedge hresetn) begin
    if (!hresetn) begin
      wdata_lo <= 32'd0;
    end else begin
      wdata_lo <= wdata_lo_next;
    end
  end

  always_ff @(posedge wdata_hi_clk or negedge hresetn) begin
    if (!hresetn) begin
      wdata_hi <= 32'd0;
    end else begin
      wdata_hi <= wdata_hi_next;
    end
  end

  // Access start
  assign cmd_start = write_pending & (write_index == INDEX_CMD);
  assign cmd_write = hwdata[0];
  assign cmd_table = hwdata[6:4];
  assign cmd_row = hwdata[25:16];
  assign cmd_wdata = {wdata_hi, wdata_lo};

  // Read data capture
  logic rdata_enable;
  logic rdata_clk;

  assign rdata_enable = cmd_done & ~command_write;

  hts_clock_gate u_clock_gate_rdata (
    .clk         (hclk),
    .enable      (rdata_enable),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge hresetn) begin
    if (!hresetn) begin
      rdata_lo <= 32'd0;
      rdata_hi <= 32'd0;
    end else if (rdata_enable) begin
      rdata_lo <= xfer_rdata[31:0];
      rdata_hi <= xfer_rdata[63:32];
    end
  end

endmodule
