// ============================================================================
// reset_x_tb.sv  Four-state reset testbench of the top level
// ============================================================================

`timescale 1ns/1ps

// Cell name of the block under test, which the build defines for the
// two-bank derivative
`ifdef HTS_B2
`define HTS_TOP hts_b2
`else
`define HTS_TOP hts
`endif

module reset_x_tb;

  localparam real CLK_PERIOD   = 6.4;
  localparam real HCLK_PERIOD  = 10.0;
  localparam int  RESET_CYCLES = 4;
  localparam int  RUN_CYCLES   = 700;
  localparam int  POLL_LIMIT   = 100;

  localparam logic [7:0] ADDR_ID       = 8'h00;
  localparam logic [7:0] ADDR_STATUS   = 8'h04;
  localparam logic [7:0] ADDR_CMD      = 8'h08;
  localparam logic [7:0] ADDR_WDATA_LO = 8'h0C;
  localparam logic [7:0] ADDR_WDATA_HI = 8'h10;
  localparam logic [7:0] ADDR_RDATA_LO = 8'h14;
  localparam logic [7:0] ADDR_RDATA_HI = 8'h18;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // The clocks start once both resets are asserted, as at power-up.
  // Clocked from an unknown reset, the RTL's assertions that are disabled
  // by rst_n_sync would fire before it.
  logic clk = 1'b0;
  logic hclk = 1'b0;

  initial begin
    #2.0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    #5.3;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // ==========================================================================
  // Design with every input known
  // ==========================================================================

  logic        rst_n = 1'b1;
  logic        chg_valid = 1'b0;
  logic [9:0]  chg_queue = '0;
  logic [7:0]  chg_evc = '0;
  logic [3:0]  chg_port = '0;
  logic [13:0] chg_len = '0;
  wire         chg_ready;
  wire         sts_valid;
  wire  [23:0] sts_word;

  logic        hresetn = 1'b1;
  logic        hsel = 1'b0;
  logic [7:0]  haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  wire         hreadyout;
  wire         hresp;
  wire  [31:0] hrdata;
  wire  [7:0]  scan_out;

  // Every transfer here is answered OKAY without wait states, so hready is
  // driven high rather than looped back from hreadyout.
  `HTS_TOP dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .chg_valid  (chg_valid),
    .chg_queue  (chg_queue),
    .chg_evc    (chg_evc),
    .chg_port   (chg_port),
    .chg_len    (chg_len),
    .chg_ready  (chg_ready),
    .sts_valid  (sts_valid),
    .sts_word   (sts_word),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hburst     (3'd0),
    .hprot      (4'd3),
    .hwdata     (hwdata),
    .hready     (1'b1),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Resets at their minimum lengths
  // ==========================================================================

  // Both resets are asserted together. rst_n is released asynchronously
  // after exactly four clk edges, hresetn just after its fourth hclk edge.
  bit core_released = 1'b0;
  bit fabric_released = 1'b0;
  bit checking = 1'b0;

  initial begin
    #1.0;
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    #1.0;
    hresetn = 1'b0;
    repeat (RESET_CYCLES) @(posedge hclk);
    #1.0;
    hresetn = 1'b1;
    fabric_released = 1'b1;
  end

  initial begin
    wait (core_released && fabric_released);
    checking = 1'b1;
    $display("resets released at %0t", $time);
  end

  // ==========================================================================
  // Unknown outputs
  // ==========================================================================

  // Outputs are sampled in the middle of each cycle of their clock, which
  // is the value that the next rising edge takes.
  int  clk_samples = 0;
  int  hclk_samples = 0;
  int  unknown_count [string];
  realtime first_unknown [string];

  function automatic void note(string name, logic [31:0] value);
    if ($isunknown(value)) begin
      if (!unknown_count.exists(name)) begin
        unknown_count[name] = 0;
        first_unknown[name] = $realtime;
      end
      unknown_count[name]++;
    end
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      clk_samples++;
      note("chg_ready", {31'd0, chg_ready});
      note("sts_valid", {31'd0, sts_valid});
      note("sts_word", {8'd0, sts_word});
      for (int chain = 0; chain < 7; chain++) begin
        note($sformatf("scan_out[%0d]", chain), {31'd0, scan_out[chain]});
      end
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      hclk_samples++;
      note("hreadyout", {31'd0, hreadyout});
      note("hresp", {31'd0, hresp});
      note("hrdata", hrdata);
      note("scan_out[7]", {31'd0, scan_out[7]});
    end
  end

  // ==========================================================================
  // Charges
  // ==========================================================================

  // A charge is offered in every cycle, and its fields change only after
  // it has been accepted. chg_ready seen in the middle of a cycle means
  // that the edge closing it accepts.
  int  accepted = 0;
  int  words = 0;

  task automatic next_charge();
    chg_queue = 10'($urandom);
    chg_evc = 8'($urandom);
    chg_port = 4'($urandom);
    chg_len = 14'(64 + $urandom_range(0, 1454));
  endtask

  initial begin
    bit taken;

    taken = 1'b0;
    wait (core_released);
    @(negedge clk);
    chg_valid = 1'b1;
    next_charge();
    forever begin
      @(negedge clk);
      if (taken) begin
        accepted++;
        next_charge();
      end
      taken = (chg_ready === 1'b1);
    end
  end

  always @(negedge clk) begin
    if (checking && sts_valid === 1'b1) begin
      words++;
    end
  end

  // ==========================================================================
  // Configuration accesses
  // ==========================================================================

  // One single transfer at a time, address phase then data phase
  task automatic transfer(input logic write, input logic [7:0] address, input logic [31:0] data,
                          output logic [31:0] read_data);
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = write ? data : 32'd0;
    read_data = hrdata;
    @(posedge hclk);
  endtask

  task automatic wait_idle(output bit idle);
    logic [31:0] status;
    idle = 1'b0;
    for (int poll = 0; poll < POLL_LIMIT && !idle; poll++) begin
      transfer(1'b0, ADDR_STATUS, 32'd0, status);
      idle = (status[0] === 1'b0);
    end
  endtask

  bit accesses_done = 1'b0;
  bit accesses_idle = 1'b1;

  initial begin
    logic [31:0] value;
    bit idle;

    wait (fabric_released);
    transfer(1'b0, ADDR_ID, 32'd0, value);
    $display("read ID %h", value);
    transfer(1'b0, ADDR_STATUS, 32'd0, value);

    // Port 3 parameters written, then queue 7 committed credit read back
    transfer(1'b1, ADDR_WDATA_LO, 32'h0100_0040, value);
    transfer(1'b1, ADDR_WDATA_HI, 32'h0000_0000, value);
    transfer(1'b1, ADDR_CMD, {6'd0, 10'd3, 9'd0, 3'd6, 3'd0, 1'b1}, value);
    wait_idle(idle);
    accesses_idle &= idle;
    transfer(1'b1, ADDR_CMD, {6'd0, 10'd7, 9'd0, 3'd0, 3'd0, 1'b0}, value);
    wait_idle(idle);
    accesses_idle &= idle;
    transfer(1'b0, ADDR_RDATA_LO, 32'd0, value);
    $display("read RDATA_LO %h", value);
    transfer(1'b0, ADDR_RDATA_HI, 32'd0, value);
    transfer(1'b0, ADDR_CMD, 32'd0, value);
    $display("read CMD %h at %0t", value, $time);
    accesses_done = 1'b1;
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  initial begin
    bit failed;

    failed = 1'b0;
    wait (checking);
    repeat (RUN_CYCLES) @(posedge clk);
    wait (accesses_done);

    $display("samples %0d clk %0d hclk  charges accepted %0d  status words %0d", clk_samples, hclk_samples,
             accepted, words);
    foreach (unknown_count[name]) begin
      $display("unknown %s  %0d samples  first at %0.1f ns", name, unknown_count[name], first_unknown[name]);
      failed = 1'b1;
    end
    if (!accesses_idle) begin
      $display("no end of access: STATUS.BUSY stayed high for %0d polls", POLL_LIMIT);
      failed = 1'b1;
    end
    if (accepted == 0 || words == 0) begin
      $display("no traffic: the link accepted %0d charges and returned %0d words", accepted, words);
      failed = 1'b1;
    end
    if (failed) begin
      $error("RESET X CHECK FAIL");
    end else begin
      $display("RESET X CHECK PASS");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #((RUN_CYCLES + 4 * POLL_LIMIT + 100) * HCLK_PERIOD);
    $fatal(1, "RESET X CHECK FAIL: watchdog after %0t", $time);
  end

endmodule
