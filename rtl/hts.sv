// ============================================================================
// hts.sv  Hierarchical token-bucket shaper top level
// ============================================================================

// The two-bank derivative is the same module under the cell name hts_b2,
// which its design description selects with HTS_B2, so that both blocks can
// stand in one chip library and every instance name stays the same in both.
// Each arm names the module in full, because the sign-off tools find the
// top's file by its name.
`ifdef HTS_B2
module hts_b2 #(
`else
module hts #(
`endif
  parameter int         NUM_BANKS = hts_pkg::NUM_BANKS_DEFAULT,
  parameter logic [7:0] REVISION  = hts_pkg::REVISION_DEFAULT
) (
  // Core clock and reset
  input  logic        clk,
  input  logic        rst_n,

  // Scheduler link
  input  logic        chg_valid,
  input  logic [9:0]  chg_queue,
  input  logic [7:0]  chg_evc,
  input  logic [3:0]  chg_port,
  input  logic [13:0] chg_len,
  output logic        chg_ready,

  // Status
  output logic        sts_valid,
  output logic [23:0] sts_word,

  // AHB-Lite slave
  input  logic        hclk,
  input  logic        hresetn,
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

  // Test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Scan chains are stitched after placement.
  assign scan_out = 8'd0;

  // ==========================================================================
  // Core reset
  // ==========================================================================

  logic rst_n_sync;

  hts_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_n_sync)
  );

  // ==========================================================================
  // Configuration path
  // ==========================================================================

  logic        cmd_start;
  logic        cmd_write;
  logic [2:0]  cmd_table;
  logic [9:0]  cmd_row;
  logic [63:0] cmd_wdata;
  logic        cmd_busy;
  logic        cmd_done;
  logic        cmd_ready;
  logic        xfer_req;
  logic        xfer_write;
  logic [2:0]  xfer_table;
  logic [9:0]  xfer_row;
  logic [63:0] xfer_wdata;
  logic        xfer_ack;
  logic [63:0] xfer_rdata;
  logic        cfg_req;
  logic        cfg_write;
  logic [2:0]  cfg_table;
  logic [9:0]  cfg_row;
  logic [63:0] cfg_wdata;
  logic        cfg_take;
  logic        cfg_done;
  logic [63:0] cfg_rdata;
  logic        core_ready;

  hts_ahb #(
    .NUM_BANKS (NUM_BANKS),
    .REVISION  (REVISION)
  ) u_ahb (
    .hclk       (hclk),
    .hresetn    (hresetn),
    .scan_en    (scan_en),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hburst     (hburst),
    .hprot      (hprot),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .cmd_start  (cmd_start),
    .cmd_write  (cmd_write),
    .cmd_table  (cmd_table),
    .cmd_row    (cmd_row),
    .cmd_wdata  (cmd_wdata),
    .cmd_busy   (cmd_busy),
    .cmd_done   (cmd_done),
    .cmd_ready  (cmd_ready),
    .xfer_rdata (xfer_rdata)
  );

  hts_cfg_cdc u_cfg_cdc (
    .hclk       (hclk),
    .hresetn    (hresetn),
    .clk        (clk),
    .rst_n_sync (rst_n_sync),
    .scan_en    (scan_en),
    .cmd_start  (cmd_start),
    .cmd_write  (cmd_write),
    .cmd_table  (cmd_table),
    .cmd_row    (cmd_row),
    .cmd_wdata  (cmd_wdata),
    .cmd_busy   (cmd_busy),
    .cmd_done   (cmd_done),
    .cmd_ready  (cmd_ready),
    .xfer_req   (xfer_req),
    .xfer_write (xfer_write),
    .xfer_table (xfer_table),
    .xfer_row   (xfer_row),
    .xfer_wdata (xfer_wdata),
    .xfer_ack   (xfer_ack),
    .core_ready (core_ready)
  );

  hts_cfg u_cfg (
    .clk        (clk),
    .rst_n_sync (rst_n_sync),
    .scan_en    (scan_en),
    .xfer_req   (xfer_req),
    .xfer_write (xfer_write),
    .xfer_table (xfer_table),
    .xfer_row   (xfer_row),
    .xfer_wdata (xfer_wdata),
    .xfer_ack   (xfer_ack),
    .xfer_rdata (xfer_rdata),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_table  (cfg_table),
    .cfg_row    (cfg_row),
    .cfg_wdata  (cfg_wdata),
    .cfg_take   (cfg_take),
    .cfg_done   (cfg_done),
    .cfg_rdata  (cfg_rdata),
    .core_ready (core_ready)
  );

  // ==========================================================================
  // Slot control and initialization
  // ==========================================================================

  logic       charge_cycle;
  logic [7:0] sweep_row;
  logic       init_done;

  hts_sweep u_sweep (
    .clk          (clk),
    .rst_n_sync   (rst_n_sync),
    .init_done    (init_done),
    .charge_cycle (charge_cycle),
    .sweep_row    (sweep_row)
  );

  hts_init u_init (
    .clk        (clk),
    .rst_n_sync (rst_n_sync),
    .sweep_row  (sweep_row),
    .init_done  (init_done)
  );

  assign core_ready = init_done;

  // ==========================================================================
  // Front end
  // ==========================================================================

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

  hts_front #(
    .SIGNED_OVERHEAD (REVISION >= hts_pkg::REVISION_SIGNED_OVERHEAD)
  ) u_front (
    .clk          (clk),
    .rst_n_sync   (rst_n_sync),
    .scan_en      (scan_en),
    .chg_valid    (chg_valid),
    .chg_queue    (chg_queue),
    .chg_evc      (chg_evc),
    .chg_port     (chg_port),
    .chg_len      (chg_len),
    .chg_ready    (chg_ready),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_table    (cfg_table),
    .cfg_row      (cfg_row),
    .cfg_wdata    (cfg_wdata),
    .cfg_take     (cfg_take),
    .charge_cycle (charge_cycle),
    .sweep_row    (sweep_row),
    .init_done    (init_done),
    .op_charge    (op_charge),
    .op_refill    (op_refill),
    .op_init      (op_init),
    .op_cfg       (op_cfg),
    .op_write     (op_write),
    .op_table     (op_table),
    .op_queue     (op_queue),
    .op_evc       (op_evc),
    .op_port      (op_port),
    .op_operand   (op_operand),
    .op_wdata     (op_wdata),
    .op_overhead  (op_overhead),
    .operand_e2   (operand_e2)
  );

  // ==========================================================================
  // Banks and ports
  // ==========================================================================

  logic [NUM_BANKS-1:0]       queue_eligible;
  logic [NUM_BANKS-1:0]       queue_read_valid;
  logic [NUM_BANKS-1:0][63:0] queue_read_data;
  logic                       evc_eligible;
  logic                       evc_read_valid;
  logic [63:0]                evc_read_data;
  logic                       port_eligible;
  logic                       port_read_valid;
  logic [31:0]                port_read_data;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    hts_qbank #(
      .BANK (bank)
    ) u_qbank (
      .clk        (clk),
      .rst_n_sync (rst_n_sync),
      .scan_en    (scan_en),
      .op_charge  (op_charge),
      .op_refill  (op_refill),
      .op_init    (op_init),
      .op_cfg     (op_cfg),
      .op_write   (op_write),
      .op_table   (op_table),
      .op_queue   (op_queue),
      .op_wdata   (op_wdata),
      .operand_e2 (operand_e2),
      .eligible   (queue_eligible[bank]),
      .read_valid (queue_read_valid[bank]),
      .read_data  (queue_read_data[bank])
    );
  end

  hts_evcbank u_evcbank (
    .clk        (clk),
    .rst_n_sync (rst_n_sync),
    .scan_en    (scan_en),
    .op_charge  (op_charge),
    .op_refill  (op_refill),
    .op_init    (op_init),
    .op_cfg     (op_cfg),
    .op_write   (op_write),
    .op_table   (op_table),
    .op_evc     (op_evc),
    .op_wdata   (op_wdata),
    .operand_e2 (operand_e2),
    .eligible   (evc_eligible),
    .read_valid (evc_read_valid),
    .read_data  (evc_read_data)
  );

  hts_ports u_ports (
    .clk         (clk),
    .rst_n_sync  (rst_n_sync),
    .scan_en     (scan_en),
    .op_charge   (op_charge),
    .op_refill   (op_refill),
    .op_init     (op_init),
    .op_cfg      (op_cfg),
    .op_write    (op_write),
    .op_table    (op_table),
    .op_port     (op_port),
    .op_operand  (op_operand),
    .op_overhead (op_overhead),
    .eligible    (port_eligible),
    .read_valid  (port_read_valid),
    .read_data   (port_read_data)
  );

  // ==========================================================================
  // Status
  // ==========================================================================

  hts_status #(
    .NUM_BANKS (NUM_BANKS)
  ) u_status (
    .clk              (clk),
    .rst_n_sync       (rst_n_sync),
    .scan_en          (scan_en),
    .op_charge        (op_charge),
    .op_refill        (op_refill),
    .op_cfg           (op_cfg),
    .op_queue         (op_queue),
    .op_evc           (op_evc),
    .queue_eligible   (queue_eligible),
    .evc_eligible     (evc_eligible),
    .port_eligible    (port_eligible),
    .queue_read_valid (queue_read_valid),
    .queue_read_data  (queue_read_data),
    .evc_read_valid   (evc_read_valid),
    .evc_read_data    (evc_read_data),
    .port_read_valid  (port_read_valid),
    .port_read_data   (port_read_data),
    .sts_valid        (sts_valid),
    .sts_word         (sts_word),
    .cfg_done         (cfg_done),
    .cfg_rdata        (cfg_rdata)
  );

endmodule
