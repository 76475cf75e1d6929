// ============================================================================
// scan_shift_tb.sv  Scan shift testbench of the stitched netlist
// ============================================================================

`timescale 1ns/1ps

// Cell name of the block under test, which the build defines for the
// two-bank derivative
`ifdef HTS_B2
`define HTS_TOP hts_b2
`else
`define HTS_TOP hts
`endif

module scan_shift_tb;

  localparam int  CHAINS = 8;
  localparam real PERIOD = 40.0;

  // ==========================================================================
  // Chain plan
  // ==========================================================================

  // Lengths and output polarity come from the traced netlist.
  int  length [CHAINS];
  bit  inverted [CHAINS];
  int  longest = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "no length for chain %0d", chain);
      end
      if (!$value$plusargs($sformatf("inverted%0d=%%d", chain), inverted[chain])) begin
        inverted[chain] = 1'b0;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
  end

  // Pattern of one chain: zeros that flush it, a walking one, zeros again
  // and then alternating bits
  function automatic logic pattern_bit(int chain, int cycle);
    int size = length[chain];
    if (cycle < size + 8) begin
      return 1'b0;
    end
    if (cycle == size + 8) begin
      return 1'b1;
    end
    if (cycle < 2 * size + 16) begin
      return 1'b0;
    end
    return cycle[0];
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // hclk lags clk by a quarter period. A chain that takes in a flop of the
  // other domain then shifts one place short, where in-phase clocks would
  // hide it. Either clock can be stopped low.
  logic clk = 1'b0;
  logic hclk = 1'b0;
  bit   clk_running = 1'b1;
  bit   hclk_running = 1'b1;

  initial begin
    forever begin
      #(PERIOD / 2.0);
      if (clk_running || clk) begin
        clk = ~clk;
      end
    end
  end

  initial begin
    #(PERIOD / 4.0);
    forever begin
      #(PERIOD / 2.0);
      if (hclk_running || hclk) begin
        hclk = ~hclk;
      end
    end
  end

  // ==========================================================================
  // Design in shift mode
  // ==========================================================================

  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  `HTS_TOP dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .chg_valid  (1'b0),
    .chg_queue  (10'd0),
    .chg_evc    (8'd0),
    .chg_port   (4'd0),
    .chg_len    (14'd0),
    .chg_ready  (),
    .sts_valid  (),
    .sts_word   (),
    .hclk       (hclk),
    .hresetn    (1'b1),
    .hsel       (1'b0),
    .haddr      (8'd0),
    .htrans     (2'd0),
    .hwrite     (1'b0),
    .hsize      (3'd2),
    .hburst     (3'd0),
    .hprot      (4'd0),
    .hwdata     (32'd0),
    .hready     (1'b1),
    .hreadyout  (),
    .hresp      (),
    .hrdata     (),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  // Each chain is driven and sampled at the falling edge of its own clock.
  // The sample at falling edge n holds the bit driven at falling edge
  // n - length.
  int  mismatches [CHAINS];
  int  unknowns [CHAINS];
  int  arrival [CHAINS];
  int  moves [CHAINS];
  bit  finished [CHAINS];

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    wire chain_clock = (chain == 7) ? hclk : clk;

    initial begin
      int  size;
      int  total;
      logic seen;
      logic expected;

      #1;
      size = length[chain];
      total = 4 * longest + 24;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      arrival[chain] = -1;
      moves[chain] = 0;

      for (int cycle = 0; cycle < total; cycle++) begin
        @(negedge chain_clock);
        seen = scan_out[chain];
        if (cycle >= size) begin
          expected = pattern_bit(chain, cycle - size) ^ inverted[chain];
          if ($isunknown(seen)) begin
            unknowns[chain]++;
          end else if (seen !== expected) begin
            mismatches[chain]++;
          end
        end
        if (arrival[chain] < 0 && cycle > size + 8 && (seen ^ inverted[chain]) === 1'b1) begin
          arrival[chain] = cycle - (size + 8);
        end
        scan_in[chain] = pattern_bit(chain, cycle);
      end
      finished[chain] = 1'b1;
    end
  end

  // ==========================================================================
  // Clock domains
  // ==========================================================================

  // With one clock stopped, the outputs of its chains must hold while the
  // other clock runs on. A chain stitched wholly in the wrong domain shifts
  // correctly with both clocks running and is caught only here.
  localparam int HOLD_CYCLES = 16;

  bit  held = 1'b0;

  task automatic running_edge(input bit core);
    if (core) begin
      @(negedge clk);
    end else begin
      @(negedge hclk);
    end
  endtask

  task automatic hold_check(input bit hold_fabric);
    logic [7:0] previous;
    clk_running = hold_fabric;
    hclk_running = !hold_fabric;
    repeat (2) running_edge(hold_fabric);
    previous = scan_out;
    repeat (HOLD_CYCLES) begin
      running_edge(hold_fabric);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if ((chain == 7) == hold_fabric && scan_out[chain] !== previous[chain]) begin
          moves[chain]++;
          previous[chain] = scan_out[chain];
        end
      end
    end
    clk_running = 1'b1;
    hclk_running = 1'b1;
  endtask

  initial begin
    #1;
    wait (finished.and() == 1'b1);
    hold_check(1'b1);
    hold_check(1'b0);
    held = 1'b1;
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  initial begin
    bit failed;

    failed = 1'b0;
    #1;
    wait (held);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d  length %0d  arrival %0d  mismatches %0d  unknown %0d  moves %0d",
               chain, length[chain], arrival[chain], mismatches[chain], unknowns[chain], moves[chain]);
      if (arrival[chain] != length[chain] || mismatches[chain] != 0 || unknowns[chain] != 0 || moves[chain] != 0) begin
        failed = 1'b1;
      end
    end
    if (failed) begin
      $error("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #1;
    #((4 * longest + 4 * HOLD_CYCLES + 64) * PERIOD);
    $fatal(1, "SCAN SHIFT FAIL: watchdog after %0t", $time);
  end

endmodule
