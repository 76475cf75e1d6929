// ============================================================================
// hts_status.sv  Status merge, status register and table read return
// ============================================================================

module hts_status #(
  parameter int NUM_BANKS = 4
) (
  input  logic                       clk,
  input  logic                       rst_n_sync,
  input  logic                       scan_en,

  // Operation in E0
  input  logic                       op_charge,
  input  logic                       op_refill,
  input  logic                       op_cfg,
  input  logic [9:0]                 op_queue,
  input  logic [7:0]                 op_evc,

  // Eligibility in E4
  input  logic [NUM_BANKS-1:0]       queue_eligible,
  input  logic                       evc_eligible,
  input  logic                       port_eligible,

  // Table read data from every unit
  input  logic [NUM_BANKS-1:0]       queue_read_valid,
  input  logic [NUM_BANKS-1:0][63:0] queue_read_data,
  input  logic                       evc_read_valid,
  input  logic [63:0]                evc_read_data,
  input  logic                       port_read_valid,
  input  logic [31:0]                port_read_data,

  // Scheduler status
  output logic                       sts_valid,
  output logic [23:0]                sts_word,

  // Configuration completion
  output logic                       cfg_done,
  output logic [63:0]                cfg_rdata
);

  // ==========================================================================
  // Word fields E1 to E4
  // ==========================================================================

  logic       valid_e1;
  logic       valid_e2;
  logic       valid_e3;
  logic       valid_e4;
  logic       valid_e5;
  logic       sweep_e1;
  logic       sweep_e2;
  logic       sweep_e3;
  logic       sweep_e4;
  logic [9:0] queue_e1;
  logic [9:0] queue_e2;
  logic [9:0] queue_e3;
  logic [9:0] queue_e4;
  logic [7:0] evc_e1;
  logic [7:0] evc_e2;
  logic [7:0] evc_e3;
  logic [7:0] evc_e4;

  always_ff @(posedge clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      valid_e1 <= 1'b0;
      valid_e2 <= 1'b0;
      valid_e3 <= 1'b0;
      valid_e4 <= 1'b0;
      valid_e5 <= 1'b0;
    end else begin
      valid_e1 <= op_charge | op_refill;
      valid_e2 <= valid_e1;
      valid_e3 <= valid_e2;
      valid_e4 <= valid_e3;
      valid_e5 <= valid_e4;
    end
  end

  // Each stage loads only when a word enters it. Stage E1 takes the
  // operation bus under its own enable, and every later stage copies the
  // stage before it.
  logic in_valid;
  logic e1_enable;
  logic e2_enable;
  logic e3_enable;
  logic e4_enable;
  logic e1_clk;
  logic e2_clk;
  logic e3_clk;
  logic e4_clk;

  assign in_valid = op_charge | op_refill;
  assign e1_enable = in_valid;
  assign e2_enable = valid_e1;
  assign e3_enable = valid_e2;
  assign e4_enable = valid_e3;

  hts_clock_gate u_clock_gate_e1 (
    .clk         (clk),
    .enable      (e1_enable),
    .test_enable (scan_en),
    .gated_clk   (e1_clk)
  );

  hts_clock_gate u_clock_gate_e2 (
    .clk         (clk),
    .enable      (e2_enable),
    .test_enable (scan_en),
    .gated_clk   (e2_clk)
  );

  hts_clock_gate u_clock_gate_e3 (
    .clk         (clk),
    .enable      (e3_enable),
    .test_enable (scan_en),
    .gated_clk   (e3_clk)
  );

  hts_clock_gate u_clock_gate_e4 (
    .clk         (clk),
    .enable      (e4_enable),
    .test_enable (scan_en),
    .gated_clk   (e4_clk)
  );

  // For a refill the queue field carries the row.
  always_ff @(posedge e1_clk) begin
    if (in_valid) begin
      sweep_e1 <= op_refill;
      queue_e1 <= op_queue;
      evc_e1 <= op_evc;
    end
  end

  always_ff @(posedge e2_clk) begin
    sweep_e2 <= sweep_e1;
    queue_e2 <= queue_e1;
    evc_e2 <= evc_e1;
  end

  always_ff @(posedge e3_clk) begin
    sweep_e3 <= sweep_e2;
    queue_e3 <= queue_e2;
    evc_e3 <= evc_e2;
  end

  always_ff @(posedge e4_clk) begin
    sweep_e4 <= sweep_e3;
    queue_e4 <= queue_e3;
    evc_e4 <= evc_e3;
  end

  // ==========================================================================
  // Merge E5
  // ==========================================================================

  logic       sweep_e5;
  logic [9:0] queue_e5;
  logic [7:0] evc_e5;
  logic [3:0] queue_eligible_e5;
  logic       evc_eligible_e5;
  logic       port_eligible_e5;
  logic [3:0] bank_eligible;

  // Missing banks report ineligible.
  always_comb begin
    bank_eligible = 4'd0;
    bank_eligible[NUM_BANKS-1:0] = queue_eligible;
  end

  logic e5_enable;
  logic e5_clk;

  assign e5_enable = valid_e4;

  hts_clock_gate u_clock_gate_e5 (
    .clk         (clk),
    .enable      (e5_enable),
    .test_enable (scan_en),
    .gated_clk   (e5_clk)
  );

  always_ff @(posedge e5_clk) begin
    sweep_e5 <= sweep_e4;
    queue_e5 <= queue_e4;
    evc_e5 <= evc_e4;
  end

  // The eligibility bits come from registers that load on other units'
  // enables, so they stay on the free-running clock.
  always_ff @(posedge clk) begin
    queue_eligible_e5 <= bank_eligible;
    evc_eligible_e5 <= evc_eligible;
    port_eligible_e5 <= port_eligible;
  end

  // ==========================================================================
  // Status register E6
  // ==========================================================================

  logic [23:0] charge_word;
  logic [23:0] sweep_word;

  assign charge_word = {1'b0, 2'd0, queue_e5, evc_e5, queue_eligible_e5[queue_e5[9:8]], evc_eligible_e5, port_eligible_e5};
  assign sweep_word = {1'b1, 5'd0, queue_e5[7:0], queue_eligible_e5, evc_eligible_e5, queue_e5[3:0], port_eligible_e5};

  // The word is forced to zero between words, so the output never carries
  // the unused contents of the merge register. It is zero whenever
  // sts_valid is low, so its gate needs to open only for a word and for the
  // cycle that clears it.
  logic word_enable;
  logic word_clk;

  assign word_enable = valid_e5 | sts_valid;

  hts_clock_gate u_clock_gate_word (
    .clk         (clk),
    .enable      (word_enable),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      sts_valid <= 1'b0;
    end else begin
      sts_valid <= valid_e5;
    end
  end

  always_ff @(posedge word_clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      sts_word <= 24'd0;
    end else if (!valid_e5) begin
      sts_word <= 24'd0;
    end else if (sweep_e5) begin
      sts_word <= sweep_word;
    end else begin
      sts_word <= charge_word;
    end
  end

  // ==========================================================================
  // Table read return
  // ==========================================================================

  // Parameter and port reads are offered in E3 and credit reads in E4, one
  // per access. The register loads at E4 of every access as well, so a read
  // that no unit answers (a missing bank) returns zero.
  logic        config_e1;
  logic        config_e2;
  logic        config_e3;
  logic        config_e4;
  logic        read_valid;
  logic [63:0] read_data;

  always_ff @(posedge clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      config_e1 <= 1'b0;
      config_e2 <= 1'b0;
      config_e3 <= 1'b0;
      config_e4 <= 1'b0;
      cfg_done <= 1'b0;
    end else begin
      config_e1 <= op_cfg;
      config_e2 <= config_e1;
      config_e3 <= config_e2;
      config_e4 <= config_e3;
      cfg_done <= config_e4;
    end
  end

  always_comb begin
    read_valid = evc_read_valid | port_read_valid;
    read_data = evc_read_data | {32'd0, port_read_data};
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      read_valid = read_valid | queue_read_valid[bank];
      read_data = read_data | queue_read_data[bank];
    end
  end

  logic rdata_enable;
  logic rdata_clk;

  assign rdata_enable = config_e3 | read_valid;

  hts_clock_gate u_clock_gate_rdata (
    .clk         (clk),
    .enable      (rdata_enable),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (rdata_enable) begin
      cfg_rdata <= read_data;
    end
  end

endmodule
