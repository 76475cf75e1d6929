// ============================================================================
// hts_tb.sv  HTS shaper self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

// Module under test, hts_b2 for the two-bank derivative
`ifdef HTS_B2
`define HTS_TOP hts_b2
`else
`define HTS_TOP hts
`endif

module hts_tb;

  import hts_tb_pkg::*;

  // ==========================================================================
  // Run options and clocks
  // ==========================================================================

  string   test_name = "workload";
  int      seed = 1;
  bit      trace_on = 1'b0;
  real     clk_period = 6.4;
  real     hclk_period = 10.0;
  real     hclk_offset = 0.0;
  bit      clocks_on = 1'b0;

  logic    clk = 1'b0;
  logic    hclk = 1'b0;

  initial begin
    wait (clocks_on);
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    wait (clocks_on);
    #(hclk_offset);
    forever #(hclk_period / 2.0) hclk = ~hclk;
  end

  longint  cycle = 0;
  longint  hcycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge hclk)
    hcycle <= hcycle + 1;

  // ==========================================================================
  // Design under test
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
  logic [2:0]  hburst = '0;
  logic [3:0]  hprot = '0;
  logic [31:0] hwdata = '0;
  wire         hready;
  wire         hreadyout;
  wire         hresp;
  wire  [31:0] hrdata;
  logic        test_mode = 1'b0;
  wire  [7:0]  scan_out;

  // Another slave on the bus, which may hold hready low in its data phase
  logic        ready_from_other = 1'b0;
  logic        other_ready = 1'b1;

  assign hready = ready_from_other ? other_ready : hreadyout;

  `HTS_TOP dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .chg_valid (chg_valid),
    .chg_queue (chg_queue),
    .chg_evc   (chg_evc),
    .chg_port  (chg_port),
    .chg_len   (chg_len),
    .chg_ready (chg_ready),
    .sts_valid (sts_valid),
    .sts_word  (sts_word),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (hburst),
    .hprot     (hprot),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .test_mode (test_mode),
    .scan_en   (1'b0),
    .scan_in   (8'h00),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Reporting
  // ==========================================================================

  int      error_count = 0;
  int      max_latency = 0;
  int      max_ready_low = 0;
  longint  window_start = -1;
  longint  window_end = -1;
  longint  window_charges = 0;

  task automatic fail(string message);
    error_count++;
    $display("BENCH FAIL at %0.1f ns, cycle %0d, hclk cycle %0d: %s", $realtime, cycle, hcycle, message);
    if (error_count >= 20)
      finish_run();
  endtask

  bit finishing = 1'b0;

  task automatic finish_run();
    real rate;
    if (finishing)
      return;
    finishing = 1'b1;
    if (window_end > window_start && window_start >= 0) begin
      rate = 1000.0 * real'(window_charges) / (real'(window_end - window_start) * clk_period);
      $display("FIGURE charge_mps %0.3f", rate);
      $display("FIGURE status_latency_cycles %0d", max_latency);
    end
    $display("FIGURE ready_low_cycles %0d", max_ready_low);
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", error_count);
    $finish;
  endtask

  // ==========================================================================
  // Core link: state
  // ==========================================================================

  typedef enum int {CORE_RESET, CORE_INIT, CORE_RUN} core_state_t;
  typedef enum int {EXPECT_NONE, EXPECT_WORD, EXPECT_TENTATIVE} expect_kind_t;

  core_state_t  core_state = CORE_RESET;
  bit           core_checking = 1'b0;
  int           core_reset_phases = 0;
  int           core_reset_request = 0;
  longint       core_release_phase = -1;
  longint       release_edge = 0;
  longint       init_edge = -1;
  longint       sweep_base = -1;
  longint       last_config_slot = -1;
  longint       first_accept = -1;
  bit           init_late_reported = 1'b0;
  realtime      core_reset_time = 0;
  realtime      core_init_time = 0;
  realtime      core_release_time = 0;

  expect_kind_t expect_kind [16];
  logic [23:0]  expect_word [16];
  longint       accept_fifo [$];

  hts_access    pending [$];
  hts_access    unresolved [$];

  // ==========================================================================
  // Core link: charge generator
  // ==========================================================================

  typedef enum int {GEN_RANDOM, GEN_POOL, GEN_TARGET, GEN_SWEEP_ROW, GEN_ROWS, GEN_DIRECTED} gen_mode_t;
  typedef enum int {LEN_MIXED, LEN_FRAMES, LEN_SHORT, LEN_FIXED} len_mode_t;

  typedef struct {
    int queue;
    int evc;
    int port;
    int len;
  } charge_t;

  bit           gen_enable = 1'b0;
  gen_mode_t    gen_mode = GEN_RANDOM;
  len_mode_t    len_mode = LEN_MIXED;
  int           gen_density = 100;
  int           gen_share = 100;
  int           gen_len = 64;
  int           gen_row_next = 0;
  int           gen_row_count = 0;
  charge_t      gen_target;
  charge_t      directed [$];
  int           queue_pool [$];
  int           evc_pool [$];
  int           port_pool [$];
  bit           reserved_queue [NUM_QUEUES];
  bit           reserved_evc [NUM_EVCS];
  bit           reserved_port [NUM_PORTS];

  charge_t      drive;
  bit           drive_valid = 1'b0;
  bit           drive_directed = 1'b0;
  bit           offer_held = 1'b0;
  bit           charge_accepted = 1'b0;
  logic [23:0]  last_charge_word_seen = '0;
  longint       edge_log [64];
  int           port_log [64];
  longint       accepted_count = 0;
  charge_t      last_accepted;
  longint       last_accept_edge = -1;

  // Status word coverage
  int           seen_charge_ones [23];
  int           seen_charge_zeros [23];
  int           seen_sweep_ones [23];
  int           seen_sweep_zeros [23];

  // Eligibility that a sweep word must report again before a deadline
  typedef struct {
    int     bit_index;
    int     row;
    longint deadline;
  } watch_t;

  watch_t       watches [$];

  function automatic int random_length();
    int pick;
    case (len_mode)
      LEN_FIXED: return gen_len;
      LEN_SHORT: return $urandom_range(200, 0);
      LEN_FRAMES: begin
        pick = $urandom_range(99, 0);
        if (pick < 50)
          return $urandom_range(127, 64);
        if (pick < 85)
          return $urandom_range(1518, 128);
        return $urandom_range(9600, 1519);
      end
      default: begin
        pick = $urandom_range(99, 0);
        if (pick < 60)
          return $urandom_range(1518, 64);
        if (pick < 85)
          return $urandom_range(127, 0);
        if (pick < 97)
          return $urandom_range(9600, 1519);
        return $urandom_range(16383, 9601);
      end
    endcase
  endfunction

  function automatic int free_queue();
    int q;
    do
      q = $urandom_range(NUM_QUEUES - 1, 0);
    while (reserved_queue[q]);
    return q;
  endfunction

  function automatic int free_evc();
    int e;
    do
      e = $urandom_range(NUM_EVCS - 1, 0);
    while (reserved_evc[e]);
    return e;
  endfunction

  function automatic int free_port();
    int p;
    do
      p = $urandom_range(NUM_PORTS - 1, 0);
    while (reserved_port[p]);
    return p;
  endfunction

  function automatic charge_t random_charge();
    charge_t c;
    c.queue = free_queue();
    c.evc   = free_evc();
    c.port  = free_port();
    c.len   = random_length();
    return c;
  endfunction

  function automatic charge_t pool_charge();
    charge_t c;
    c = random_charge();
    if (queue_pool.size() > 0 && $urandom_range(99, 0) < 85)
      c.queue = queue_pool[$urandom_range(queue_pool.size() - 1, 0)];
    if (evc_pool.size() > 0 && $urandom_range(99, 0) < 85)
      c.evc = evc_pool[$urandom_range(evc_pool.size() - 1, 0)];
    if (port_pool.size() > 0 && $urandom_range(99, 0) < 85)
      c.port = port_pool[$urandom_range(port_pool.size() - 1, 0)];
    return c;
  endfunction

  function automatic int sweep_row_at(longint slot);
    return int'(((slot - sweep_base) / 2) % 256);
  endfunction

  // Fields for a charge offered at the given edge
  function automatic charge_t next_charge(longint slot_edge);
    charge_t c;
    int      row;
    case (gen_mode)
      GEN_POOL:
        c = pool_charge();
      GEN_TARGET: begin
        c = pool_charge();
        if ($urandom_range(99, 0) < gen_share) begin
          c.queue = gen_target.queue;
          c.evc   = gen_target.evc;
          c.port  = gen_target.port;
        end
      end
      GEN_SWEEP_ROW: begin
        c = random_charge();
        if (core_state == CORE_RUN && sweep_base >= 0) begin
          row     = (sweep_row_at(slot_edge - 1) + $urandom_range(1, 0)) % 256;
          c.queue = 256 * (row % QUEUE_BANKS) + row;
          c.evc   = row;
          c.port  = row % NUM_PORTS;
        end
      end
      GEN_ROWS: begin
        c.queue = gen_row_next;
        c.evc   = gen_row_next % NUM_EVCS;
        c.port  = gen_row_next % NUM_PORTS;
        c.len   = random_length();
      end
      default:
        c = random_charge();
    endcase
    return c;
  endfunction

  // ==========================================================================
  // Core link: per-cycle check and drive
  // ==========================================================================

  always @(negedge clk)
    core_phase();

  task automatic core_phase();
    longint      p;
    logic        ready_seen;
    logic        valid_seen;
    logic [23:0] word_seen;
    bit          reset_now;
    bit          offer;
    longint      slot_edge;
    bit          charge_edge;

    p          = cycle;
    slot_edge       = p + 1;
    ready_seen = chg_ready;
    valid_seen = sts_valid;
    word_seen  = sts_word;

    // Status word sampled at the next edge
    if (core_checking)
      check_status(p, valid_seen, word_seen);

    // Reset control
    reset_now = 1'b0;
    if (core_reset_request > 0 && (core_state != CORE_RESET || core_release_phase < 0)) begin
      reset_now          = 1'b1;
      core_reset_phases  = core_reset_request;
      core_reset_request = 0;
      core_release_phase = p + core_reset_phases;
      rst_n             <= 1'b0;
      core_reset_assert(p);
    end else if (core_state == CORE_RESET && p == core_release_phase) begin
      rst_n             <= 1'b1;
      core_state         = CORE_INIT;
      release_edge       = p + 1;
      core_release_time  = $realtime;
      init_late_reported = 1'b0;
    end
    if (core_state == CORE_RESET && !reset_now && core_release_phase >= 0 && p >= core_release_phase - core_reset_phases + 2)
      core_checking = 1'b1;

    // Charge offered at the next edge, held until it is accepted
    if (!offer_held) begin
      drive_directed = 1'b0;
      if (gen_mode == GEN_DIRECTED) begin
        drive_valid = directed.size() > 0;
        if (drive_valid) begin
          drive          = directed[0];
          drive_directed = 1'b1;
        end
      end else begin
        drive_valid = gen_enable && $urandom_range(99, 0) < gen_density;
        if (drive_valid)
          drive = next_charge(slot_edge);
      end
    end
    offer = drive_valid;

    // Role of the next edge
    charge_accepted = 1'b0;
    if (core_state == CORE_INIT && core_checking && ready_seen === 1'b1)
      core_init_done(p);
    if (reset_now) begin
      set_expect(slot_edge, EXPECT_NONE, '0);
    end else if (core_state != CORE_RUN) begin
      if (core_checking && ready_seen !== 1'b0)
        fail("chg_ready high during reset or initialization");
      if (core_state == CORE_INIT && !init_late_reported && p + 1 - release_edge > 280) begin
        fail($sformatf("chg_ready not high within 280 cycles of the release at edge %0d", release_edge));
        init_late_reported = 1'b1;
      end
      set_expect(slot_edge, EXPECT_NONE, '0);
    end else begin
      charge_edge = ((slot_edge - init_edge) % 2) == 1;
      if (!charge_edge) begin
        if (ready_seen !== 1'b0)
          fail($sformatf("chg_ready high before sweep edge %0d", slot_edge));
        if (sweep_base >= 0)
          set_expect(slot_edge, EXPECT_WORD, sweep(sweep_row_at(slot_edge)));
        else
          set_expect(slot_edge, EXPECT_TENTATIVE, '0);
      end else if (ready_seen === 1'b1) begin
        if (offer)
          accept_charge(slot_edge);
        else
          set_expect(slot_edge, EXPECT_NONE, '0);
      end else begin
        if (ready_seen !== 1'b0)
          fail($sformatf("chg_ready unknown before charge edge %0d", slot_edge));
        config_slot(slot_edge);
        set_expect(slot_edge, EXPECT_NONE, '0);
      end
    end

    // Drive
    offer_held = offer && !charge_accepted;
    chg_valid <= offer;
    if (offer) begin
      chg_queue <= 10'(drive.queue);
      chg_evc   <= 8'(drive.evc);
      chg_port  <= 4'(drive.port);
      chg_len   <= 14'(drive.len);
    end else begin
      chg_queue <= 10'($urandom);
      chg_evc   <= 8'($urandom);
      chg_port  <= 4'($urandom);
      chg_len   <= 14'($urandom);
    end
  endtask

  task automatic set_expect(longint slot, expect_kind_t kind, logic [23:0] word);
    expect_kind[slot & 15] = kind;
    expect_word[slot & 15] = word;
  endtask

  task automatic accept_charge(longint slot_edge);
    logic [23:0] word;
    word = charge(drive.queue, drive.evc, drive.port, drive.len);
    set_expect(slot_edge, EXPECT_WORD, word);
    accept_fifo.push_back(slot_edge);
    accepted_count++;
    last_accepted    = drive;
    last_accept_edge = slot_edge;
    charge_accepted  = 1'b1;
    edge_log[slot_edge & 63] = slot_edge;
    port_log[slot_edge & 63] = drive.port;
    if (first_accept < 0)
      first_accept = slot_edge;
    if (slot_edge >= window_start && slot_edge < window_end)
      window_charges++;
    if (drive_directed)
      void'(directed.pop_front());
    if (gen_mode == GEN_ROWS && gen_row_count > 0 && drive.queue == gen_row_next) begin
      gen_row_next = (gen_row_next + 1) % NUM_QUEUES;
      gen_row_count--;
    end
    if (trace_on)
      $display("TRACE %0d CHG %0d %0d %0d %0d", slot_edge, drive.queue, drive.evc, drive.port, drive.len);
  endtask

  task automatic check_status(longint p, logic valid_seen, logic [23:0] word_seen);
    longint       slot;
    int           index;
    logic [23:0]  expected;
    expect_kind_t kind;

    slot  = p - 6;
    index = int'(slot & 15);
    kind  = expect_kind[index];
    expect_kind[index] = EXPECT_NONE;

    if (valid_seen === 1'b1 && trace_on)
      $display("TRACE %0d STS %06h", p + 1, word_seen);

    case (kind)
      EXPECT_NONE: begin
        if (valid_seen !== 1'b0)
          fail($sformatf("sts_valid %b with no status word due (slot edge %0d), word %06h", valid_seen, slot, word_seen));
      end
      EXPECT_WORD: begin
        expected = expect_word[index];
        if (valid_seen !== 1'b1)
          fail($sformatf("status word %06h of slot edge %0d missing, sts_valid %b", expected, slot, valid_seen));
        else if (word_seen !== expected)
          fail($sformatf("status word of slot edge %0d: expected %06h seen %06h", slot, expected, word_seen));
      end
      default:
        check_tentative(slot, valid_seen, word_seen);
    endcase

    if (valid_seen === 1'b1)
      observe_word(p + 1, word_seen);
  endtask

  // The first refill after initialization is located by its sweep word
  task automatic check_tentative(longint slot, logic valid_seen, logic [23:0] word_seen);
    logic [23:0] expected;
    if (sweep_base < 0) begin
      if (valid_seen === 1'b1 && word_seen[23] === 1'b1 && word_seen[17:10] === 8'd0) begin
        sweep_base = slot;
        if (!refill_is_identity())
          fail("testbench configured a rate before the sweep was located");
        if (slot < init_edge)
          invisible_slot(slot + 1);
      end else if (valid_seen !== 1'b0) begin
        fail($sformatf("status word %06h at slot edge %0d where the first sweep word (row 0) was due", word_seen, slot));
        return;
      end else begin
        if (slot >= init_edge + 2)
          fail($sformatf("no sweep word for row 0 from slot edges %0d to %0d after chg_ready rose at %0d", init_edge - 2, slot, init_edge));
        return;
      end
    end
    expected = tentative_word(sweep_row_at(slot));
    if (valid_seen !== 1'b1 || word_seen !== expected)
      fail($sformatf("sweep word of slot edge %0d: expected %06h seen %06h (valid %b)", slot, expected, word_seen, valid_seen));
  endtask

  function automatic logic [23:0] tentative_word(int row);
    logic [3:0] queue_bits;
    queue_bits = '0;
    for (int b = 0; b < NUM_BANKS; b++)
      queue_bits[b] = queue_eligible(256 * b + row);
    return {1'b1, 5'b00000, 8'(row), queue_bits, evc_eligible(row), 4'(row % NUM_PORTS), port_eligible(row % NUM_PORTS)};
  endfunction

  task automatic observe_word(longint sample_edge, logic [23:0] word);
    longint accepted;
    int     row;
    watch_t keep [$];

    if (word[23] === 1'b0) begin
      if (accept_fifo.size() > 0) begin
        accepted = accept_fifo.pop_front();
        if (int'(sample_edge - accepted) > max_latency)
          max_latency = int'(sample_edge - accepted);
      end
      last_charge_word_seen = word;
      for (int i = 0; i < 23; i++)
        if (word[i] === 1'b1)
          seen_charge_ones[i]++;
        else
          seen_charge_zeros[i]++;
    end else begin
      for (int i = 0; i < 23; i++)
        if (word[i] === 1'b1)
          seen_sweep_ones[i]++;
        else
          seen_sweep_zeros[i]++;
    end

    // Eligibility watches
    foreach (watches[i]) begin
      if (word[23] === 1'b1 && word[watches[i].bit_index] === 1'b1 &&
          (watches[i].bit_index == 0 ? int'(word[4:1]) : int'(word[17:10])) == watches[i].row)
        continue;
      if (sample_edge > watches[i].deadline)
        fail($sformatf("no sweep word reported bit %0d of row %0d eligible by edge %0d", watches[i].bit_index, watches[i].row, watches[i].deadline));
      else
        keep.push_back(watches[i]);
    end
    watches = keep;
  endtask

  task automatic core_reset_assert(longint p);
    hts_access a;
    core_state      = CORE_RESET;
    core_reset_time = $realtime;
    init_edge       = -1;
    sweep_base      = -1;
    last_config_slot = -1;
    accept_fifo.delete();
    watches.delete();
    for (int i = 0; i < 16; i++)
      expect_kind[i] = EXPECT_NONE;

    // Accesses in flight. One whose request hresetn has withdrawn is lost
    // with the core's copy, and the pass clears its row if it was written.
    foreach (pending[i])
      if (pending[i].kind == ACCESS_NORMAL)
        pending[i].kind = ACCESS_WAITING;
    pending = pending.find(access) with (access.kind == ACCESS_WAITING || access == fabric_access);
    a = fabric_access;
    if (a != null) begin
      if (a.slot >= 0 && a.kind == ACCESS_NORMAL) begin
        a.kind = ACCESS_LOOSE;
        a.slot = -1;
        a.options.delete();
        if (!a.write)
          a.options.push_back(a.result);
        pending.push_back(a);
      end
    end
    foreach (pending[i])
      pending[i].slot = -1;

    clear_all();
  endtask

  task automatic core_init_done(longint p);
    core_state     = CORE_RUN;
    init_edge      = p;
    core_init_time = $realtime;
    if (int'(p - release_edge) > max_ready_low)
      max_ready_low = int'(p - release_edge);
    if (p - release_edge > 280)
      fail($sformatf("chg_ready rose at edge %0d, %0d cycles after the release", p, p - release_edge));
    if (p - release_edge != (test_mode ? 256 : 258))
      fail($sformatf("chg_ready rose %0d cycles after the release, not exactly %0d", p - release_edge, test_mode ? 256 : 258));
    if (trace_on)
      $display("TRACE %0d INIT", p);
    set_expect(p, EXPECT_TENTATIVE, '0);
    if (pending.size() > 0)
      set_expect(p - 2, EXPECT_TENTATIVE, '0);
    first_accept = -1;
  endtask

  task automatic config_slot(longint slot_edge);
    hts_access a;

    // A withdrawn request that the core had not started by now never will be
    while (pending.size() > 0 && pending[0].kind == ACCESS_MAYBE && slot_edge > pending[0].slot_by)
      void'(pending.pop_front());

    if (pending.size() == 0) begin
      fail($sformatf("chg_ready low before charge edge %0d with no configuration access outstanding", slot_edge));
      return;
    end
    if (last_config_slot >= 0 && slot_edge - last_config_slot < 8)
      fail($sformatf("configuration took charge edges %0d and %0d, more than one charge slot in four", last_config_slot, slot_edge));
    last_config_slot = slot_edge;
    a = pending.pop_front();
    a.slot = slot_edge;

    // A waiting write before the sweep is located is applied when BUSY
    // falls, because the model cannot refill a changed row until then.
    if (a.kind == ACCESS_WAITING && (!a.write || core_running()))
      a.kind = ACCESS_NORMAL;
    if (a.kind == ACCESS_NORMAL || a.kind == ACCESS_MAYBE) begin
      if (a.write)
        table_write(a.table_id, a.row, a.data);
      else
        a.result = table_read(a.table_id, a.row);
    end
    if (trace_on)
      $display("TRACE %0d CFG %0d %0d %0d %016h", slot_edge, a.write, a.table_id, a.row, a.data);
  endtask

  task automatic invisible_slot(longint slot_edge);
    hts_access a;
    foreach (pending[i]) begin
      if (pending[i].kind == ACCESS_WAITING || pending[i].kind == ACCESS_LOOSE) begin
        a = pending[i];
        pending.delete(i);
        a.slot = slot_edge;
        return;
      end
    end
    fail($sformatf("the sweep began at edge %0d, so charge edge %0d was taken, with no access waiting", slot_edge - 1, slot_edge));
  endtask

  function automatic bit core_running();
    return core_state == CORE_RUN && sweep_base >= 0;
  endfunction

  // ==========================================================================
  // Fabric: register model
  // ==========================================================================

  logic [31:0]  wdata_lo_reg = '0;
  logic [31:0]  wdata_hi_reg = '0;
  logic [31:0]  cmd_reg = '0;
  bit           rdata_known = 1'b1;
  logic [63:0]  rdata_options [$];
  hts_access    fabric_access;
  hts_access    last_access;
  int           access_count = 0;

  task automatic fabric_registers_reset();
    wdata_lo_reg = '0;
    wdata_hi_reg = '0;
    cmd_reg      = '0;
    rdata_known  = 1'b1;
    rdata_options.delete();
    rdata_options.push_back(64'h0);
  endtask

  task automatic start_access(logic [31:0] command);
    hts_access a;
    a               = new;
    a.id            = access_count++;
    a.write         = command[0];
    a.table_id      = int'(command[6:4]);
    a.row           = int'(command[25:16]);
    a.data          = {wdata_hi_reg, wdata_lo_reg};
    a.kind          = core_running() ? ACCESS_NORMAL : ACCESS_WAITING;
    a.slot_optional = !a.write && a.table_id == TABLE_OVERHEAD;
    a.certain_until = $realtime + 2.0 * hclk_period;
    pending.push_back(a);
    fabric_access = a;
    if (!a.write)
      rdata_known = 1'b0;
  endtask

  function automatic int busy_expect();
    if (fabric_access == null)
      return 0;
    if ($realtime < fabric_access.certain_until)
      return 1;
    case (fabric_access.kind)
      ACCESS_NORMAL:  return (fabric_access.slot < 0 && !fabric_access.slot_optional) ? 1 : 2;
      ACCESS_WAITING: return core_state != CORE_RUN ? 1 : 2;
      default:        return 2;
    endcase
  endfunction

  function automatic int ready_expect();
    realtime margin;
    realtime now;
    margin = 4.0 * hclk_period + 4.0 * clk_period;
    now    = $realtime;

    // Zero in the first two transfers after hresetn, then the core within three cycles
    if (last_release_hcycle >= 0 && (hcycle == last_release_hcycle || hcycle == last_release_hcycle + 1))
      return 0;
    if (now - fabric_release_time < 3.0 * hclk_period)
      return 2;
    if (core_state == CORE_RUN && now - core_init_time > margin)
      return 1;
    if (core_state == CORE_RESET && now - core_reset_time > margin)
      return 0;
    if (core_state == CORE_INIT && now - core_reset_time > margin && now < core_release_time + 250.0 * clk_period)
      return 0;
    return 2;
  endfunction

  function automatic void remove_pending(hts_access a);
    foreach (pending[i])
      if (pending[i] == a) begin
        pending.delete(i);
        return;
      end
  endfunction

  // STATUS.BUSY read low: the access in progress has ended
  task automatic access_complete();
    hts_access a;
    a = fabric_access;
    fabric_access = null;
    last_access   = a;
    case (a.kind)
      ACCESS_NORMAL: begin
        if (a.slot < 0) begin
          if (!a.slot_optional) begin
            fail($sformatf("STATUS.BUSY fell before access %0d (table %0d row %0d) took a charge slot", a.id, a.table_id, a.row));
            remove_pending(a);
            return;
          end
          remove_pending(a);
          a.result = table_read(a.table_id, a.row);
          if (trace_on)
            $display("TRACE %0d CFG %0d %0d %0d %016h", cycle + 1, a.write, a.table_id, a.row, a.data);
        end
        if (!a.write) begin
          rdata_options.delete();
          rdata_options.push_back(a.result);
          foreach (a.options[i])
            rdata_options.push_back(a.options[i]);
        end
      end
      ACCESS_WAITING: begin
        remove_pending(a);
        if (a.write)
          table_write(a.table_id, a.row, a.data);
        else begin
          rdata_options.delete();
          rdata_options.push_back(table_read(a.table_id, a.row));
        end
      end
      default: begin
        remove_pending(a);
        if (a.write) begin
          a.options.delete();
          a.options.push_back(table_read(a.table_id, a.row));
          a.options.push_back(table_format(a.table_id, a.data));
          unresolved.push_back(a);
        end else begin
          rdata_options.delete();
          rdata_options.push_back(table_read(a.table_id, a.row));
          foreach (a.options[i])
            rdata_options.push_back(a.options[i]);
        end
      end
    endcase
    if (!a.write)
      rdata_known = 1'b1;
  endtask

  // ==========================================================================
  // Fabric: AHB-Lite master
  // ==========================================================================

  hts_ahb_req   ahb_queue [$];
  hts_ahb_req   address_req;
  hts_ahb_req   data_req;
  bit           data_error_second = 1'b0;
  int           other_wait_left = 0;
  bit           fabric_in_reset = 1'b0;
  bit           fabric_checking = 1'b0;
  int           fabric_reset_request = 0;
  longint       hreset_assert_at = -1;
  longint       hreset_release_at = -1;
  longint       hreset_length = 4;
  bit           previous_write = 1'b0;
  bit           previous_cmd = 1'b0;
  bit           previous_delayed = 1'b0;
  longint       last_release_hcycle = -1;
  realtime      fabric_release_time = 0;

  always @(negedge hclk)
    fabric_phase();

  task automatic fabric_phase();
    longint     h;
    logic       ready_seen;
    logic       resp_seen;
    logic [31:0] data_seen;
    bit         hready_next;
    bit         ends;
    hts_ahb_req next;

    h          = hcycle;
    ready_seen = hreadyout;
    resp_seen  = hresp;
    data_seen  = hrdata;

    // Response in this cycle
    if (fabric_checking)
      check_response(ready_seen, resp_seen, data_seen);

    // Reset control
    if (fabric_reset_request > 0 && !fabric_in_reset) begin
      hreset_length        = fabric_reset_request;
      fabric_reset_request = 0;
      hreset_assert_at     = h;
    end
    if (h == hreset_assert_at && !fabric_in_reset) begin
      fabric_reset_assert(h);
      drive_idle();
      return;
    end
    if (fabric_in_reset) begin
      if (h >= hreset_release_at - hreset_length + 2)
        fabric_checking = 1'b1;
      if (h != hreset_release_at) begin
        drive_idle();
        return;
      end
      hresetn            <= 1'b1;
      fabric_in_reset     = 1'b0;
      last_release_hcycle = h;
      fabric_release_time = $realtime;
    end

    // Write data of the transfer in its data phase
    if (data_req != null)
      if (data_req.write)
        hwdata <= data_req.wdata;

    // End of the data phase at the next edge
    hready_next = 1'b1;
    ends        = 1'b0;
    if (data_req != null) begin
      if (!data_req.sel) begin
        ready_from_other <= 1'b1;
        if (other_wait_left > 0) begin
          other_wait_left--;
          other_ready <= 1'b0;
          hready_next  = 1'b0;
        end else begin
          other_ready <= 1'b1;
          ends         = 1'b1;
        end
      end else begin
        ready_from_other <= 1'b0;
        if (data_req.expect_error && !data_error_second) begin
          data_error_second = 1'b1;
          hready_next       = 1'b0;
        end else
          ends = 1'b1;
      end
    end else
      ready_from_other <= 1'b0;
    if (ends) begin
      complete_transfer(data_req, data_seen, resp_seen);
      if (data_req.polls_left > 0 && fabric_access != null)
        repeat_poll(data_req);
      data_req          = null;
      data_error_second = 1'b0;
    end

    // Address phase for the next edge
    if (address_req == null && ahb_queue.size() > 0) begin
      next = ahb_queue[0];
      if (!(previous_write && !next.write && next.sel && next.trans[1] && ends) &&
          !(previous_cmd && next.write && next.addr == REG_CMD && ends) &&
          !(next.reset_delay == 0 && (ends || data_req != null))) begin
        address_req = ahb_queue.pop_front();
      end
    end
    previous_write   = 1'b0;
    previous_cmd     = 1'b0;
    if (address_req == null) begin
      drive_idle_address();
      return;
    end
    drive_address(address_req);
    if (address_req.reset_delay == 0) begin
      address_req.aborted = 1'b1;
      address_req         = null;
      hreset_assert_at    = h;
      hreset_length       = 4;
      fabric_reset_assert(h);
      return;
    end
    if (address_req.reset_delay > 0) begin
      hreset_assert_at        = h + address_req.reset_delay;
      hreset_length           = 4;
      address_req.reset_delay = -1;
    end
    if (!hready_next)
      return;

    // Accepted at the next edge
    address_req.accept_hcycle = h + 1;
    if (address_req.sel && address_req.trans[1]) begin
      compute_expect(address_req);
      data_req       = address_req;
      previous_write = address_req.write;
      previous_cmd   = address_req.write && address_req.addr == REG_CMD && !address_req.expect_error;
    end else if (!address_req.sel && address_req.trans[1]) begin
      data_req        = address_req;
      other_wait_left = address_req.other_waits;
    end else
      address_req.done = 1'b1;
    address_req = null;
  endtask

  // A poll reads STATUS again in the next cycle while the access is outstanding
  task automatic repeat_poll(hts_ahb_req r);
    hts_ahb_req again;
    if (r.polls_left == 1) begin
      fail("STATUS.BUSY never fell while polled in every cycle");
      return;
    end
    again            = make_req(1'b0, REG_STATUS);
    again.polls_left = r.polls_left - 1;
    ahb_queue.push_front(again);
  endtask

  task automatic drive_address(hts_ahb_req r);
    hsel   <= r.sel;
    haddr  <= r.addr;
    htrans <= r.trans;
    hwrite <= r.write;
    hsize  <= r.size;
    hburst <= r.burst;
    hprot  <= r.prot;
  endtask

  task automatic drive_idle_address();
    hsel   <= 1'($urandom);
    haddr  <= 8'($urandom);
    htrans <= {1'b0, 1'($urandom)};
    hwrite <= 1'($urandom);
    hsize  <= 3'($urandom);
    hburst <= 3'($urandom);
    hprot  <= 4'($urandom);
  endtask

  task automatic drive_idle();
    drive_idle_address();
    ready_from_other <= 1'b0;
    other_ready      <= 1'b1;
  endtask

  task automatic fabric_reset_assert(longint h);
    hresetn          <= 1'b0;
    fabric_in_reset   = 1'b1;
    hreset_release_at = h + hreset_length;
    if (data_req != null)
      data_req.aborted = 1'b1;
    if (address_req != null)
      address_req.aborted = 1'b1;
    data_req          = null;
    address_req       = null;
    data_error_second = 1'b0;
    other_wait_left   = 0;
    previous_write    = 1'b0;
    previous_cmd      = 1'b0;
    fabric_registers_reset();
    if (fabric_access != null) begin
      if (fabric_access.kind == ACCESS_NORMAL && fabric_access.slot < 0 && core_running()) begin
        fabric_access.kind    = ACCESS_MAYBE;
        fabric_access.slot_by = cycle + 8;
      end else if (fabric_access.slot < 0)
        fabric_access.kind = ACCESS_LOOSE;
      if (fabric_access.slot < 0 && request_unseen())
        remove_pending(fabric_access);
      fabric_access = null;
    end
  endtask

  // The core starts no access before its pass ends, and a request withdrawn
  // this early has fallen through its synchronizer by then.
  function automatic bit request_unseen();
    return core_state == CORE_RESET || (core_state == CORE_INIT && cycle < release_edge + 250);
  endfunction

  task automatic check_response(logic ready_seen, logic resp_seen, logic [31:0] data_seen);
    bit    expected_ready;
    bit    expected_resp;
    string what;
    expected_ready = 1'b1;
    expected_resp  = 1'b0;
    what      = "no transfer";
    if (data_req != null) begin
      what = $sformatf("%s of %02h", data_req.write ? "write" : "read", data_req.addr);
      if (data_req.sel && data_req.expect_error) begin
        expected_ready = data_error_second;
        expected_resp  = 1'b1;
      end
    end
    if (ready_seen !== expected_ready || resp_seen !== expected_resp) begin
      fail($sformatf("hreadyout %b hresp %b, expected %b %b (%s)", ready_seen, resp_seen, expected_ready, expected_resp, what));
      return;
    end
    if (data_req == null)
      return;
    if (data_req.sel && !data_req.write && !data_req.expect_error)
      check_read_data(data_req, data_seen);
  endtask

  task automatic check_read_data(hts_ahb_req r, logic [31:0] data_seen);
    logic [63:0] keep [$];
    case (r.check)
      CHECK_EXACT: begin
        if (data_seen !== r.expect_data)
          fail($sformatf("read of %02h: expected %08h seen %08h", r.addr, r.expect_data, data_seen));
      end
      CHECK_STATUS: begin
        if (data_seen[31:2] !== 30'h0)
          fail($sformatf("STATUS reserved bits set: %08h", data_seen));
        if (data_seen[1] === 1'bx || (r.expect_ready != 2 && data_seen[1] !== 1'(r.expect_ready)))
          fail($sformatf("STATUS.READY %b, expected %0d", data_seen[1], r.expect_ready));
        if (data_seen[0] === 1'bx || (r.expect_busy != 2 && data_seen[0] !== 1'(r.expect_busy)))
          fail($sformatf("STATUS.BUSY %b, expected %0d", data_seen[0], r.expect_busy));
        else if (data_seen[0] === 1'b0 && fabric_access != null)
          access_complete();
      end
      CHECK_RDATA_LO, CHECK_RDATA_HI: begin
        if (!rdata_known)
          return;
        foreach (rdata_options[i])
          if ((r.check == CHECK_RDATA_LO ? rdata_options[i][31:0] : rdata_options[i][63:32]) === data_seen)
            keep.push_back(rdata_options[i]);
        if (keep.size() == 0)
          fail($sformatf("read of %02h: seen %08h, expected %s", r.addr, data_seen, options_text(r.check == CHECK_RDATA_HI)));
        else
          rdata_options = keep;
      end
      default: ;
    endcase
  endtask

  function automatic string options_text(bit high);
    string text;
    text = "";
    foreach (rdata_options[i])
      text = {text, $sformatf(" %08h", high ? rdata_options[i][63:32] : rdata_options[i][31:0])};
    return text;
  endfunction

  task automatic compute_expect(hts_ahb_req r);
    bit error;
    int busy;
    error = r.size != 3'd2 || r.addr[1:0] != 2'b00 || r.addr > REG_RDATA_HI;
    if (!error && r.write && (r.addr == REG_ID || r.addr == REG_STATUS || r.addr == REG_RDATA_LO || r.addr == REG_RDATA_HI))
      error = 1'b1;
    if (!error && r.write && r.addr == REG_CMD) begin
      busy = busy_expect();
      if (busy == 2)
        fail("testbench wrote CMD while STATUS.BUSY was not known");
      error = busy != 0;
    end
    r.expect_error = error;
    r.check        = CHECK_NONE;
    if (error || r.write)
      return;
    r.check = CHECK_EXACT;
    case (r.addr)
      REG_ID:       r.expect_data = ID_VALUE;
      REG_CMD:      r.expect_data = cmd_reg;
      REG_WDATA_LO: r.expect_data = wdata_lo_reg;
      REG_WDATA_HI: r.expect_data = wdata_hi_reg;
      REG_STATUS: begin
        r.check        = CHECK_STATUS;
        r.expect_busy  = busy_expect();
        r.expect_ready = ready_expect();
      end
      REG_RDATA_LO: r.check = CHECK_RDATA_LO;
      default:      r.check = CHECK_RDATA_HI;
    endcase
  endtask

  task automatic complete_transfer(hts_ahb_req r, logic [31:0] data_seen, logic resp_seen);
    r.done  = 1'b1;
    r.rdata = data_seen;
    r.error = resp_seen === 1'b1;
    if (!r.sel || r.expect_error || !r.write)
      return;
    case (r.addr)
      REG_WDATA_LO: wdata_lo_reg = r.wdata;
      REG_WDATA_HI: wdata_hi_reg = r.wdata;
      REG_CMD: begin
        cmd_reg = r.wdata & CMD_MASK;
        start_access(r.wdata);
      end
      default: ;
    endcase
  endtask

  // ==========================================================================
  // Sequencer: waits and resets
  // ==========================================================================

  task automatic wait_clk(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_hclk(int count);
    repeat (count) @(posedge hclk);
  endtask

  task automatic core_reset(int length = 4);
    core_reset_request = length;
    wait (core_state == CORE_RESET);
  endtask

  task automatic fabric_reset(int length = 4);
    fabric_reset_request = length;
    wait (fabric_in_reset);
  endtask

  task automatic both_resets();
    core_reset_request   = 4;
    fabric_reset_request = 4;
    wait (core_state == CORE_RESET);
    wait (fabric_in_reset);
  endtask

  task automatic wait_core_ready();
    longint limit;
    limit = cycle + 2000;
    while (!(core_running() && cycle >= sweep_base + 24)) begin
      @(posedge clk);
      if (cycle > limit) begin
        fail("core did not come out of initialization");
        finish_run();
      end
    end
  endtask

  task automatic wait_fabric_ready();
    while (fabric_in_reset || fabric_reset_request > 0)
      @(posedge hclk);
  endtask

  // ==========================================================================
  // Sequencer: AHB transfers
  // ==========================================================================

  function automatic hts_ahb_req make_req(bit write, logic [7:0] addr, logic [31:0] data = '0);
    hts_ahb_req r;
    r       = new;
    r.write = write;
    r.addr  = addr;
    r.wdata = data;
    r.burst = 3'($urandom);
    r.prot  = 4'($urandom);
    return r;
  endfunction

  task automatic ahb_wait(hts_ahb_req r);
    longint limit;
    limit = hcycle + 400;
    while (!r.done && !r.aborted) begin
      @(posedge hclk);
      if (hcycle > limit) begin
        fail($sformatf("AHB transfer to %02h never finished", r.addr));
        finish_run();
      end
    end
  endtask

  task automatic ahb_write(logic [7:0] addr, logic [31:0] data);
    hts_ahb_req r;
    r = make_req(1'b1, addr, data);
    ahb_queue.push_back(r);
    ahb_wait(r);
  endtask

  task automatic ahb_read(logic [7:0] addr, output logic [31:0] data);
    hts_ahb_req r;
    r = make_req(1'b0, addr);
    ahb_queue.push_back(r);
    ahb_wait(r);
    data = r.rdata;
  endtask

  task automatic ahb_post(bit write, logic [7:0] addr, logic [31:0] data = '0);
    ahb_queue.push_back(make_req(write, addr, data));
  endtask

  // STATUS read in every cycle until the access has ended
  task automatic ahb_poll();
    hts_ahb_req r;
    r            = make_req(1'b0, REG_STATUS);
    r.polls_left = 400;
    ahb_queue.push_back(r);
  endtask

  task automatic ahb_idle();
    hts_ahb_req r;
    r       = make_req(1'b0, REG_ID);
    r.trans = 2'b00;
    ahb_queue.push_back(r);
  endtask

  task automatic ahb_drain();
    hts_ahb_req r;
    r = make_req(1'b0, REG_ID);
    r.trans = 2'b00;
    ahb_queue.push_back(r);
    ahb_wait(r);
  endtask

  task automatic wait_not_busy(output int polls);
    logic [31:0] status;
    polls = 0;
    do begin
      ahb_read(REG_STATUS, status);
      polls++;
      if (polls > 300) begin
        fail("STATUS.BUSY never fell");
        finish_run();
      end
    end while (status[0] !== 1'b0 || fabric_access != null);

    // BUSY stays low from the end of an access until the next CMD
    repeat (3) begin
      ahb_read(REG_STATUS, status);
      if (status[0] !== 1'b0 && fabric_access == null)
        fail("STATUS.BUSY rose again with no CMD written");
    end
  endtask

  function automatic logic [31:0] command(bit write, int table_id, int row);
    return {6'h0, 10'(row), 9'h0, 3'(table_id), 3'h0, write};
  endfunction

  task automatic cmd_post(bit write, int table_id, int row, logic [63:0] data);
    if (write) begin
      ahb_post(1'b1, REG_WDATA_LO, data[31:0]);
      ahb_post(1'b1, REG_WDATA_HI, data[63:32]);
    end
    ahb_post(1'b1, REG_CMD, command(write, table_id, row));
  endtask

  task automatic config_write(int table_id, int row, logic [63:0] data);
    int polls;
    wait_fabric_ready();
    cmd_post(1'b1, table_id, row, data);
    wait_not_busy(polls);
  endtask

  task automatic config_read(int table_id, int row, output logic [63:0] value);
    int polls;
    wait_fabric_ready();
    cmd_post(1'b0, table_id, row, '0);
    wait_not_busy(polls);
    read_rdata(table_id, row, value);
  endtask

  task automatic read_rdata(int table_id, int row, output logic [63:0] value);
    logic [31:0] low;
    logic [31:0] high;
    ahb_read(REG_RDATA_LO, low);
    ahb_read(REG_RDATA_HI, high);
    value = {high, low};
    if (trace_on)
      $display("TRACE %0d RDATA %0d %0d %016h", cycle + 1, table_id, row, value);
  endtask

  // Readback that the model checks exactly
  task automatic config_check(int table_id, int row);
    logic [63:0] value;
    config_read(table_id, row, value);
  endtask

  // Accesses cut by a reset: drop or resolve what can no longer take a slot
  task automatic settle_accesses();
    hts_access keep [$];
    wait_clk(64);
    foreach (pending[i]) begin
      if (pending[i] == fabric_access)
        keep.push_back(pending[i]);
      else if (pending[i].kind == ACCESS_LOOSE && pending[i].write) begin
        pending[i].options.delete();
        pending[i].options.push_back(table_read(pending[i].table_id, pending[i].row));
        pending[i].options.push_back(table_format(pending[i].table_id, pending[i].data));
        unresolved.push_back(pending[i]);
      end else if (pending[i].kind == ACCESS_WAITING)
        keep.push_back(pending[i]);
    end
    pending = keep;
  endtask

  // Rows that hold either of two values: read each back and take what it holds
  task automatic resolve_rows();
    hts_access   a;
    logic [63:0] value;
    int          polls;
    while (unresolved.size() > 0) begin
      a = unresolved.pop_front();
      wait_fabric_ready();
      cmd_post(1'b0, a.table_id, a.row, '0);
      wait (fabric_access != null);
      foreach (a.options[i])
        fabric_access.options.push_back(a.options[i]);
      wait_not_busy(polls);
      read_rdata(a.table_id, a.row, value);
      if (value === table_format(a.table_id, a.data))
        table_write(a.table_id, a.row, a.data);
      else if (value !== table_read(a.table_id, a.row))
        fail($sformatf("table %0d row %0d holds %016h, neither the old nor the new value", a.table_id, a.row, value));
    end
  endtask

  // ==========================================================================
  // Sequencer: configuration helpers
  // ==========================================================================

  function automatic logic [63:0] queue_params(int commit_rate_value, int commit_burst_value, int peak_rate_value, int peak_burst_value);
    return {16'(peak_burst_value), 16'(peak_rate_value), 16'(commit_burst_value), 16'(commit_rate_value)};
  endfunction

  function automatic logic [63:0] evc_params(int rate, int burst);
    return {8'h0, 24'(burst), 8'h0, 24'(rate)};
  endfunction

  function automatic logic [63:0] port_params(int rate, int burst);
    return {32'h0, 16'(burst), 16'(rate)};
  endfunction

  function automatic logic [63:0] credit(int value);
    return {32'h0, 32'(value)};
  endfunction

  task automatic set_queue(int q, int commit_value, int peak_value, logic [63:0] params);
    config_write(TABLE_QPARAM, q, params);
    config_write(TABLE_QCOMMIT, q, credit(commit_value));
    config_write(TABLE_QPEAK, q, credit(peak_value));
  endtask

  task automatic set_evc(int e, int credit_value, logic [63:0] params);
    config_write(TABLE_EPARAM, e, params);
    config_write(TABLE_ECREDIT, e, credit(credit_value));
  endtask

  task automatic set_port(int p, int credit_value, logic [63:0] params, int overhead);
    config_write(TABLE_PPARAM, p, params);
    config_write(TABLE_OVERHEAD, p, 64'(overhead));
    config_write(TABLE_PCREDIT, p, credit(credit_value));
  endtask

  // A pool row brings the queue of that row in every bank that the queue
  // field names, built or not
  function automatic bit row_reserved(int row);
    for (int b = 0; b < QUEUE_BANKS; b++)
      if (reserved_queue[256 * b + row])
        return 1;
    return 0;
  endfunction

  task automatic build_pools(int rows, int extra_evcs);
    int row;
    queue_pool.delete();
    evc_pool.delete();
    port_pool.delete();
    for (int i = 0; i < rows; i++) begin
      do
        row = $urandom_range(255, 0);
      while (contains(evc_pool, row) || row_reserved(row));
      evc_pool.push_back(row);
      for (int b = 0; b < QUEUE_BANKS; b++)
        queue_pool.push_back(256 * b + row);
    end
    for (int i = 0; i < extra_evcs; i++) begin
      do
        row = $urandom_range(255, 0);
      while (contains(evc_pool, row) || reserved_evc[row]);
      evc_pool.push_back(row);
    end
    for (int p = 0; p < NUM_PORTS; p++)
      port_pool.push_back(p);
  endtask

  // Rates near the pool's mean drain, so buckets cross zero both ways
  task automatic configure_pools(bit with_credit);
    foreach (port_pool[i]) begin
      config_write(TABLE_PPARAM, port_pool[i], port_params($urandom_range(32000, 8000), $urandom_range(512, 64)));
      config_write(TABLE_OVERHEAD, port_pool[i], 64'($urandom_range(40, 0)));
      if (with_credit)
        config_write(TABLE_PCREDIT, port_pool[i], credit($urandom_range(60000, 0) - 20000));
    end
    foreach (evc_pool[i]) begin
      config_write(TABLE_EPARAM, evc_pool[i], evc_params($urandom_range(120000, 20000), $urandom_range(40000, 4000)));
      if (with_credit)
        config_write(TABLE_ECREDIT, evc_pool[i], credit($urandom_range(100000, 0) - 30000));
    end
    foreach (queue_pool[i]) begin
      config_write(TABLE_QPARAM, queue_pool[i],
                   queue_params($urandom_range(50000, 10000), $urandom_range(4096, 256), $urandom_range(65535, 20000), $urandom_range(256, 64)));
      if (with_credit) begin
        config_write(TABLE_QCOMMIT, queue_pool[i], credit($urandom_range(100000, 0) - 30000));
        config_write(TABLE_QPEAK, queue_pool[i], credit($urandom_range(30000, 0) - 10000));
      end
    end
  endtask

  task automatic wait_directed();
    longint limit;
    limit = cycle + 20000;
    while (directed.size() > 0) begin
      @(posedge clk);
      if (cycle > limit) begin
        fail("directed charges were not accepted");
        finish_run();
      end
    end
    wait_clk(10);
  endtask

  task automatic directed_charge(int q, int e, int p, int len);
    charge_t c;
    c.queue = q;
    c.evc   = e;
    c.port  = p;
    c.len   = len;
    directed.push_back(c);
  endtask

  task automatic check_coverage(string what, int ones [23], int zeros [23], int low, int high);
    for (int i = low; i <= high; i++)
      if (ones[i] == 0 || zeros[i] == 0)
        fail($sformatf("%s bit %0d never seen both high and low (%0d, %0d)", what, i, ones[i], zeros[i]));
  endtask

  `include "hts_tb_tests.svh"

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    real limit_us;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    trace_on = $test$plusargs("trace");
    if (trace_on) begin
      $display("TRACE 0 REVISION %0d", REVISION);
      $display("TRACE 0 BANKS %0d", NUM_BANKS);
    end
    void'($urandom(seed));
    hclk_offset = real'($urandom_range(999, 0)) / 100.0;
    for (int i = 0; i < 16; i++) begin
      expect_kind[i] = EXPECT_NONE;
      expect_word[i] = '0;
    end
    for (int i = 0; i < 23; i++) begin
      seen_charge_ones[i]  = 0;
      seen_charge_zeros[i] = 0;
      seen_sweep_ones[i]   = 0;
      seen_sweep_zeros[i]  = 0;
    end
    for (int q = 0; q < NUM_QUEUES; q++)
      reserved_queue[q] = 1'b0;
    for (int e = 0; e < NUM_EVCS; e++)
      reserved_evc[e] = 1'b0;
    for (int p = 0; p < NUM_PORTS; p++)
      reserved_port[p] = 1'b0;
    clear_all();
    fabric_registers_reset();
    clocks_on = 1'b1;

    // Watchdog
    limit_us = 2000.0;
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, limit_us));
        finish_run();
      end
    join_none

    test_mode = $test$plusargs("test_mode");

    // Both resets at their minimum length, asserted before the next clock edges
    #1;
    rst_n              = 1'b0;
    hresetn            = 1'b0;
    core_reset_phases  = 4;
    core_release_phase = cycle + 4;
    core_reset_time    = $realtime;
    hreset_length      = 4;
    hreset_release_at  = hcycle + 4;
    fabric_in_reset    = 1'b1;
    if (test_name == "start")
      power_up_traffic();
    wait_core_ready();
    wait_fabric_ready();

    case (test_name)
      "workload":     test_workload();
      "config":       test_config();
      "buckets":      test_buckets();
      "tables":       test_tables();
      "core_reset":   test_core_reset();
      "fabric_reset": test_fabric_reset();
      "both_reset":   test_both_reset();
      "handshake":    test_handshake();
      "start":        test_start();
      "signed":       test_signed();
      "random":       test_random();
      default:        fail($sformatf("no test named %s", test_name));
    endcase

    // Let every accepted charge return its word
    gen_enable = 1'b0;
    gen_mode   = GEN_RANDOM;
    directed.delete();
    wait_clk(24);
    finish_run();
  end

endmodule
