// ============================================================================
// hts_tb_tests.svh  HTS testbench test sequences
// ============================================================================

  // ==========================================================================
  // Shared pieces
  // ==========================================================================

  function automatic bit contains(int list [$], int value);
    foreach (list[i])
      if (list[i] == value)
        return 1;
    return 0;
  endfunction

  function automatic logic [63:0] random_credit();
    int pick;
    pick = $urandom_range(99, 0);
    if (pick < 70)
      return credit($urandom_range(400000, 0) - 200000);
    if (pick < 80) begin
      case ($urandom_range(4, 0))
        0:       return credit(32'h7FFF_FFFF);
        1:       return credit(32'h8000_0000);
        2:       return credit(0);
        3:       return credit(1);
        default: return credit(-1);
      endcase
    end
    return {32'($urandom), 32'($urandom)};
  endfunction

  // Unused bits are set on purpose, since writes must ignore them
  function automatic logic [63:0] random_table_data(int table_id);
    logic [63:0] junk;
    junk = {32'($urandom), 32'($urandom)};
    case (table_id)
      TABLE_QPARAM:
        if ($urandom_range(9, 0) == 0)
          return junk;
        else
          return queue_params($urandom_range(65535, 0), $urandom_range(2000, 0), $urandom_range(65535, 0), $urandom_range(400, 0));
      TABLE_EPARAM:
        return {junk[63:56], 24'($urandom_range(200000, 0)), junk[31:24], 24'($urandom_range(300000, 0))};
      TABLE_PPARAM:
        return {junk[63:32], 16'($urandom_range(1000, 0)), 16'($urandom_range(50000, 0))};
      TABLE_OVERHEAD:
        return junk;
      default:
        return {junk[63:32], random_credit() & 64'hFFFF_FFFF};
    endcase
  endfunction

  function automatic int table_rows(int table_id);
    case (table_id)
      TABLE_QCOMMIT, TABLE_QPEAK, TABLE_QPARAM: return NUM_QUEUES;
      TABLE_ECREDIT, TABLE_EPARAM:              return NUM_EVCS;
      default:                                  return NUM_PORTS;
    endcase
  endfunction

  // A row of the pools, with the row field's unused bits sometimes set
  function automatic int pool_row(int table_id);
    int row;
    case (table_id)
      TABLE_QCOMMIT, TABLE_QPEAK, TABLE_QPARAM:
        row = queue_pool[$urandom_range(queue_pool.size() - 1, 0)];
      TABLE_ECREDIT, TABLE_EPARAM:
        row = evc_pool[$urandom_range(evc_pool.size() - 1, 0)] | (256 * $urandom_range(3, 0));
      default:
        row = port_pool[$urandom_range(port_pool.size() - 1, 0)] | (16 * $urandom_range(63, 0));
    endcase
    return row;
  endfunction

  function automatic charge_t target_of(int table_id, int row);
    charge_t c;
    c = pool_charge();
    case (table_id)
      TABLE_QCOMMIT, TABLE_QPEAK, TABLE_QPARAM: c.queue = row % NUM_QUEUES;
      TABLE_ECREDIT, TABLE_EPARAM:              c.evc   = row % NUM_EVCS;
      default:                                  c.port  = row % NUM_PORTS;
    endcase
    return c;
  endfunction

  // One random access, with charges aimed at its row while it is outstanding
  task automatic random_access(bit from_pool);
    int          table_id;
    int          row;
    logic [63:0] data;
    logic [31:0] value;
    int          polls;
    gen_mode_t   saved;

    table_id = $urandom_range(7, 0);
    row      = from_pool && $urandom_range(9, 0) < 8 ? pool_row(table_id) : $urandom_range(1023, 0);
    saved    = gen_mode;
    case ($urandom_range(9, 0))
      0, 1, 2, 3: begin
        gen_target = target_of(table_id, row);
        gen_share  = $urandom_range(100, 30);
        gen_mode   = GEN_TARGET;
        config_write(table_id, row, random_table_data(table_id));
      end
      4, 5, 6: begin
        gen_target = target_of(table_id, row);
        gen_share  = $urandom_range(100, 30);
        gen_mode   = GEN_TARGET;
        config_check(table_id, row);
      end
      7, 8: begin
        // The access fields are copied when CMD is written
        wait_fabric_ready();
        cmd_post(1'b1, table_id, row, random_table_data(table_id));
        ahb_post(1'b1, REG_WDATA_LO, $urandom);
        ahb_post(1'b1, REG_WDATA_HI, $urandom);
        wait_not_busy(polls);
        ahb_read(REG_WDATA_LO, value);
        ahb_read(REG_WDATA_HI, value);
      end
      default: begin
        ahb_read(REG_CMD, value);
        ahb_read(REG_WDATA_LO, value);
        ahb_read(REG_WDATA_HI, value);
        ahb_read(REG_ID, value);
        ahb_read(REG_STATUS, value);
      end
    endcase
    gen_mode = saved;
  endtask

  task automatic check_last_word(logic [2:0] bits, string what);
    if (last_charge_word_seen[2:0] !== bits)
      fail($sformatf("%s: charge word %06h, expected eligibility %03b", what, last_charge_word_seen, bits));
  endtask

  task automatic check_value(int table_id, int row, logic [63:0] expected, string what);
    logic [63:0] value;
    config_read(table_id, row, value);
    if (value !== expected)
      fail($sformatf("%s: table %0d row %0d holds %016h, expected %016h", what, table_id, row, value, expected));
  endtask

  task automatic reserve_queues(int first, int count);
    for (int q = first; q < first + count; q++)
      reserved_queue[q] = 1'b1;
  endtask

  // The same row in a built bank, so that a check of real credit holds at
  // every size
  function automatic int present_queue(int q);
    return 256 * ((q >> 8) % NUM_BANKS) + (q & 8'hFF);
  endfunction

  // Sweep words never report a missing bank eligible
  task automatic check_missing_banks();
    for (int b = NUM_BANKS; b < QUEUE_BANKS; b++)
      if (seen_sweep_ones[6 + b] != 0 || seen_sweep_zeros[6 + b] == 0)
        fail($sformatf("sweep word bit %0d of missing bank %0d seen high %0d times, low %0d times", 6 + b, b, seen_sweep_ones[6 + b], seen_sweep_zeros[6 + b]));
  endtask

  task automatic check_first_charge();
    if (first_accept != init_edge + 1)
      fail($sformatf("first charge after the core reset accepted at edge %0d, chg_ready rose at %0d", first_accept, init_edge));
  endtask

  // ==========================================================================
  // Workload
  // ==========================================================================

  task automatic test_workload();
    longint slot_edge;
    build_pools(40, 24);
    len_mode    = LEN_FRAMES;
    gen_mode    = GEN_POOL;
    gen_density = 100;
    gen_enable  = 1'b1;
    configure_pools(1'b0);
    ahb_drain();
    wait_clk(16);

    // Measurement window without configuration traffic
    slot_edge = cycle + 4;
    if ((slot_edge - init_edge) % 2 == 0)
      slot_edge++;
    window_start = slot_edge;
    window_end   = slot_edge + 16384;
    while (cycle < window_end + 8)
      @(posedge clk);

    for (int p = 0; p < NUM_PORTS; p++)
      config_check(TABLE_PCREDIT, p);
    for (int i = 0; i < 8; i++) begin
      config_check(TABLE_QCOMMIT, queue_pool[i * 12]);
      config_check(TABLE_QPEAK, queue_pool[i * 12]);
      config_check(TABLE_ECREDIT, evc_pool[i * 6]);
    end
    check_coverage("charge word", seen_charge_ones, seen_charge_zeros, 0, 2);
    check_coverage("sweep word", seen_sweep_ones, seen_sweep_zeros, 0, 0);
    check_coverage("sweep word", seen_sweep_ones, seen_sweep_zeros, 5, 5 + NUM_BANKS);
    check_missing_banks();
  endtask

  // ==========================================================================
  // Configuration under traffic
  // ==========================================================================

  task automatic test_config();
    build_pools(8, 8);
    gen_mode    = GEN_POOL;
    gen_density = 100;
    gen_enable  = 1'b1;
    configure_pools(1'b1);
    repeat (260)
      random_access(1'b1);
    for (int i = 0; i < 8; i++) begin
      config_check(TABLE_QCOMMIT, queue_pool[i * 4 + i % 4]);
      config_check(TABLE_QPEAK, queue_pool[i * 4 + i % 4]);
      config_check(TABLE_QPARAM, queue_pool[i * 4 + i % 4]);
      config_check(TABLE_ECREDIT, evc_pool[i]);
      config_check(TABLE_EPARAM, evc_pool[i]);
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      config_check(TABLE_PCREDIT, p);
      config_check(TABLE_PPARAM, p);
      config_check(TABLE_OVERHEAD, p);
    end
  endtask

  // ==========================================================================
  // Bucket arithmetic, ordering and status words
  // ==========================================================================

  task automatic test_buckets();
    int          queue;
    int          evc;
    int          port;
    int          lengths [3];
    logic [63:0] open_params;
    hts_access   access;
    longint      slot;
    int          missing [$];

    gen_mode    = GEN_DIRECTED;
    gen_enable  = 1'b1;
    gen_density = 100;
    open_params = queue_params(0, 16'hFFFF, 0, 16'hFFFF);

    // Eligibility needs both queue credits above zero
    queue = present_queue(12'h210);
    set_queue(queue, -500, 2000, open_params);
    set_evc(8'h10, 2000, evc_params(0, 24'hFFFFFF));
    set_port(5, 1, port_params(0, 16'hFFFF), 0);
    directed_charge(queue, 8'h10, 5, 0);
    wait_directed();
    check_last_word(3'b011, "committed -500, peak 2000");
    config_write(TABLE_QCOMMIT, queue, credit(2000));
    config_write(TABLE_QPEAK, queue, credit(-500));
    directed_charge(queue, 8'h10, 5, 0);
    wait_directed();
    check_last_word(3'b011, "committed 2000, peak -500");
    config_write(TABLE_QPEAK, queue, credit(2000));
    directed_charge(queue, 8'h10, 5, 0);
    wait_directed();
    check_last_word(3'b111, "committed and peak 2000");

    // Zero credit is not eligible
    config_write(TABLE_QCOMMIT, queue, credit(1600));
    config_write(TABLE_QPEAK, queue, credit(1601));
    config_write(TABLE_ECREDIT, 8'h10, credit(1600));
    config_write(TABLE_PCREDIT, 5, credit(1600));
    directed_charge(queue, 8'h10, 5, 100);
    wait_directed();
    check_last_word(3'b000, "credits charged to zero");
    config_write(TABLE_QCOMMIT, queue, credit(1601));
    config_write(TABLE_QPEAK, queue, credit(1601));
    config_write(TABLE_ECREDIT, 8'h10, credit(1601));
    config_write(TABLE_PCREDIT, 5, credit(1601));
    directed_charge(queue, 8'h10, 5, 100);
    wait_directed();
    check_last_word(3'b111, "credits charged to one");

    // Refill limited by the burst
    queue = present_queue(12'h311);
    set_queue(queue, 2000, 100, queue_params(1000, 10, 16'hFFFF, 1));
    set_evc(8'h11, 1590, evc_params(50, 100));
    set_port(6, 765, port_params(7, 3), 0);
    wait_clk(540);
    check_value(TABLE_QCOMMIT, queue, credit(2560), "committed burst");
    check_value(TABLE_QPEAK, queue, credit(256), "peak burst");
    check_value(TABLE_ECREDIT, 8'h11, credit(1600), "EVC burst");
    check_value(TABLE_PCREDIT, 6, credit(768), "port burst");
    config_write(TABLE_QCOMMIT, queue, credit(100000));
    config_write(TABLE_PCREDIT, 6, credit(100000));
    wait_clk(540);
    check_value(TABLE_QCOMMIT, queue, credit(2560), "credit above the burst");
    check_value(TABLE_PCREDIT, 6, credit(768), "port credit above the burst");

    // Refill of a full credit does not wrap
    set_queue(12'h112, 32'h7FFF_FFFF, 32'h7FFF_FFF0, queue_params(16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF));
    set_evc(8'h12, 32'h7FFF_FFFF, evc_params(24'hFFFFFF, 24'hFFFFFF));
    set_port(7, 32'h7FFF_FFFF, port_params(16'hFFFF, 16'hFFFF), 0);
    wait_clk(540);
    check_value(TABLE_QCOMMIT, 12'h112, credit(32'h00FF_FF00), "committed refill overflow");
    check_value(TABLE_QPEAK, 12'h112, credit(32'h00FF_FF00), "peak refill overflow");
    check_value(TABLE_ECREDIT, 8'h12, credit(32'h0FFF_FFF0), "EVC refill overflow");
    check_value(TABLE_PCREDIT, 7, credit(32'h00FF_FF00), "port refill overflow");

    // Charges saturate at -2^31, also in consecutive charge slots
    set_queue(12'h013, 32'h8000_0064, 32'h8000_0005, queue_params(0, 0, 0, 0));
    set_evc(8'h13, 32'h8000_0010, evc_params(0, 0));
    set_port(8, 32'h8000_0001, port_params(0, 0), 255);
    directed_charge(12'h013, 8'h13, 8, 16383);
    directed_charge(12'h013, 8'h13, 8, 16383);
    directed_charge(12'h013, 8'h13, 8, 0);
    wait_directed();
    check_value(TABLE_QCOMMIT, 12'h013, credit(32'h8000_0000), "committed saturation");
    check_value(TABLE_QPEAK, 12'h013, credit(32'h8000_0000), "peak saturation");
    check_value(TABLE_ECREDIT, 8'h13, credit(32'h8000_0000), "EVC saturation");
    check_value(TABLE_PCREDIT, 8, credit(32'h8000_0000), "port saturation");

    // Charges of one queue in consecutive charge slots
    for (int group = 0; group < 6; group++) begin
      queue = 256 * (group % NUM_BANKS) + 8'h60 + group;
      evc   = 8'h60 + group;
      port  = 11;
      foreach (lengths[i])
        lengths[i] = $urandom_range(1500, 64);
      set_queue(queue, 16 * (lengths[0] + lengths[1]) - 1, 16 * (lengths[0] + lengths[1]) + 1, open_params);
      set_evc(evc, 16 * (lengths[0] + lengths[1] + lengths[2]), evc_params(0, 24'hFFFFFF));
      if (group == 0)
        set_port(port, 16 * (lengths[0] + lengths[1]), port_params(0, 16'hFFFF), 0);
      else
        config_write(TABLE_PCREDIT, port, credit(16 * (lengths[0] + lengths[1])));
      foreach (lengths[i])
        directed_charge(queue, evc, port, lengths[i]);
      wait_directed();
      check_last_word(3'b000, "three charges in consecutive slots");
      config_check(TABLE_QCOMMIT, queue);
      config_check(TABLE_ECREDIT, evc);
    end

    // Every sweep bit eligible at one row
    for (int b = 0; b < NUM_BANKS; b++)
      set_queue(256 * b + 8'h55, 1000, 1000, queue_params(100, 100, 100, 100));
    set_evc(8'h55, 1000, evc_params(100, 100));
    set_port(5, 1000, port_params(100, 100), 0);
    for (int i = 5; i <= 5 + NUM_BANKS; i++)
      watches.push_back('{bit_index: i, row: 8'h55, deadline: cycle + 540});
    watches.push_back('{bit_index: 0, row: 5, deadline: cycle + 60});

    // A bucket charged below zero is reported eligible again within a sweep
    queue = present_queue(12'h340);
    set_queue(queue, 1000, 1000, queue_params(30000, 100, 30000, 100));
    set_evc(8'h41, 1000, evc_params(30000, 1000));
    set_port(9, 1000, port_params(30000, 100), 0);
    directed_charge(queue, 8'h41, 9, 1700);
    wait_directed();
    check_last_word(3'b000, "buckets charged below zero");
    watches.push_back('{bit_index: 6 + queue / 256, row: 8'h40, deadline: last_accept_edge + 7 + 512 + 2});
    watches.push_back('{bit_index: 5, row: 8'h41, deadline: last_accept_edge + 7 + 512 + 2});
    watches.push_back('{bit_index: 0, row: 9, deadline: last_accept_edge + 7 + 32 + 2});
    wait_clk(560);
    if (watches.size() != 0)
      fail("eligibility not reported again by the sweep");

    // Missing banks: a charge in each position of three consecutive charge
    // slots, beside charges of a built bank's queue with the same EVC and port
    if (NUM_BANKS < 4) begin
      set_queue(8'h70, 40000, 40000, open_params);
      set_evc(8'h70, 60000, evc_params(300, 24'hFFFFFF));
      set_port(12, 60000, port_params(300, 16'hFFFF), 0);
      for (int pattern = 0; pattern < 8; pattern++) begin
        for (int position = 0; position < 3; position++) begin
          queue = pattern[position] ? 256 * (QUEUE_BANKS - 1 - (pattern + position) % (QUEUE_BANKS - NUM_BANKS)) + 8'h70 : 8'h70;
          if (pattern[position] && !contains(missing, queue))
            missing.push_back(queue);
          directed_charge(queue, 8'h70, 12, $urandom_range(1500, 64));
        end
        wait_directed();
        if (pattern[2] && last_charge_word_seen[2] !== 1'b0)
          fail($sformatf("charge to a missing bank reported QELIG high: %06h", last_charge_word_seen));
        config_check(TABLE_QCOMMIT, 8'h70);
        config_check(TABLE_ECREDIT, 8'h70);
        config_check(TABLE_PCREDIT, 12);
      end
      foreach (missing[i]) begin
        check_value(TABLE_QCOMMIT, missing[i], 64'd0, "committed credit of a missing bank");
        check_value(TABLE_QPEAK, missing[i], 64'd0, "peak credit of a missing bank");
      end
      config_check(TABLE_QPEAK, 8'h70);
    end

    // Random charges give every queue and EVC bit both values
    for (int i = 0; i < 64; i++)
      directed_charge($urandom_range(1023, 0), $urandom_range(255, 0), $urandom_range(15, 0), $urandom_range(16383, 0));
    wait_directed();

    // A new overhead applies from the next accepted charge
    set_port(10, 2000000, port_params(0, 16'hFFFF), 0);
    gen_target.queue = 12'h3C0;
    gen_target.evc   = 8'hC0;
    gen_target.port  = 10;
    gen_share        = 100;
    gen_mode         = GEN_TARGET;
    config_write(TABLE_OVERHEAD, 10, 64'd200);
    access = last_access;
    gen_mode = GEN_DIRECTED;
    wait_clk(20);
    slot = access.slot;
    if (slot < 0 || edge_log[(slot + 2) & 63] != slot + 2 || port_log[(slot + 2) & 63] != 10)
      fail($sformatf("no charge to port 10 in the charge slot after the overhead write at edge %0d", slot));
    check_value(TABLE_OVERHEAD, 10, 64'd200, "overhead");
    config_check(TABLE_PCREDIT, 10);

    // Charge and refill of one row on consecutive edges
    for (int p = 0; p < NUM_PORTS; p++)
      set_port(p, 0, port_params(2000, 16), 0);
    for (int row = 8'h20; row < 8'h40; row++) begin
      config_write(TABLE_QPARAM, 256 * (row % QUEUE_BANKS) + row, queue_params(2000, 16, 3000, 24));
      config_write(TABLE_EPARAM, row, evc_params(2000, 256));
    end
    len_mode = LEN_SHORT;
    gen_mode = GEN_SWEEP_ROW;
    wait_clk(3 * 512);
    gen_mode = GEN_DIRECTED;
    len_mode = LEN_MIXED;
    wait_clk(16);
    for (int row = 8'h20; row < 8'h40; row += 3) begin
      config_check(TABLE_QCOMMIT, 256 * (row % QUEUE_BANKS) + row);
      config_check(TABLE_QPEAK, 256 * (row % QUEUE_BANKS) + row);
      config_check(TABLE_ECREDIT, row);
    end
    for (int p = 0; p < NUM_PORTS; p++)
      config_check(TABLE_PCREDIT, p);

    check_coverage("charge word", seen_charge_ones, seen_charge_zeros, 0, 20);
    check_coverage("sweep word", seen_sweep_ones, seen_sweep_zeros, 0, 5 + NUM_BANKS);
    check_coverage("sweep word", seen_sweep_ones, seen_sweep_zeros, 10, 17);
    check_missing_banks();
  endtask

  // ==========================================================================
  // Tables, registers and error responses
  // ==========================================================================

  task automatic walking_rows(int size, ref int rows [$]);
    int mask;
    mask = size - 1;
    rows.delete();
    rows.push_back(0);
    rows.push_back(mask);
    for (int i = 0; (1 << i) < size; i++) begin
      rows.push_back(1 << i);
      rows.push_back(mask ^ (1 << i));
    end
  endtask

  task automatic error_transfer(bit write, logic [7:0] addr, logic [2:0] size);
    hts_ahb_req r;
    r       = make_req(write, addr, $urandom);
    r.size  = size;
    ahb_queue.push_back(r);
    ahb_wait(r);
    if (!r.error)
      fail($sformatf("%s of %02h size %0d answered OKAY", write ? "write" : "read", addr, size));
  endtask

  task automatic check_registers();
    logic [31:0] value;
    ahb_read(REG_ID, value);
    ahb_read(REG_STATUS, value);
    ahb_read(REG_CMD, value);
    ahb_read(REG_WDATA_LO, value);
    ahb_read(REG_WDATA_HI, value);
    ahb_read(REG_RDATA_LO, value);
    ahb_read(REG_RDATA_HI, value);
  endtask

  task automatic test_tables();
    int          rows [$];
    logic [63:0] data;
    logic [31:0] value;
    hts_ahb_req  r;
    int          polls;
    logic [7:0]  bad_addresses [$];

    gen_mode    = GEN_RANDOM;
    gen_density = 60;
    gen_enable  = 1'b1;
    reserve_queues(RESERVED_QUEUE, 16);

    // Register file
    check_registers();
    for (int i = 0; i < 32; i++) begin
      ahb_write(REG_WDATA_LO, 32'h1 << i);
      ahb_write(REG_WDATA_HI, ~(32'h1 << i));
      ahb_read(REG_WDATA_LO, value);
      ahb_read(REG_WDATA_HI, value);
    end
    ahb_write(REG_CMD, 32'hFFFF_FFFE);
    wait_not_busy(polls);
    ahb_read(REG_CMD, value);
    read_rdata(TABLE_OVERHEAD, 15, data);

    // Every table with walking row bits
    for (int table_id = 0; table_id < 8; table_id++) begin
      walking_rows(table_rows(table_id), rows);
      foreach (rows[i])
        config_write(table_id, rows[i], random_table_data(table_id));
      foreach (rows[i])
        config_check(table_id, rows[i]);
    end
    for (int row = 0; row < NUM_PORTS; row++) begin
      config_write(TABLE_PCREDIT, row, random_table_data(TABLE_PCREDIT));
      config_write(TABLE_PPARAM, row, random_table_data(TABLE_PPARAM));
      config_write(TABLE_OVERHEAD, row, random_table_data(TABLE_OVERHEAD));
    end
    for (int row = 0; row < NUM_PORTS; row++) begin
      config_check(TABLE_PCREDIT, row);
      config_check(TABLE_PPARAM, row);
      config_check(TABLE_OVERHEAD, row);
    end

    // Missing banks: their queue rows read zero, and a write there leaves
    // the rows of built banks with the same low bits as they were
    if (NUM_BANKS < 4) begin
      rows = '{512, 600, 767, 768, 1023, 256 * NUM_BANKS + $urandom_range(255, 0)};
      rows = rows.find(row) with (!queue_present(row));
      for (int table_id = TABLE_QCOMMIT; table_id <= TABLE_QPARAM; table_id++) begin
        foreach (rows[i])
          for (int bank = 0; bank < NUM_BANKS; bank++)
            config_write(table_id, 256 * bank + rows[i] % 256, random_table_data(table_id));
        foreach (rows[i])
          config_write(table_id, rows[i], random_table_data(table_id));
        foreach (rows[i]) begin
          check_value(table_id, rows[i], 64'd0, "row of a missing bank");
          for (int bank = 0; bank < NUM_BANKS; bank++)
            config_check(table_id, 256 * bank + rows[i] % 256);
        end
      end
    end

    // Row bits above the table's size
    config_write(TABLE_ECREDIT, 10'h3AB, credit(-12345));
    config_check(TABLE_ECREDIT, 8'hAB);
    config_write(TABLE_PCREDIT, 10'h3F5, credit(-54321));
    config_check(TABLE_PCREDIT, 5);
    config_write(TABLE_OVERHEAD, 10'h2F3, 64'hFFFF_FFFF_FFFF_FF3C);
    config_check(TABLE_OVERHEAD, 3);

    // Sizes other than a word
    ahb_write(REG_WDATA_LO, 32'h1357_9BDF);
    ahb_write(REG_WDATA_HI, 32'h2468_ACE0);
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      error_transfer(1'b1, REG_WDATA_LO, 3'(size));
      error_transfer(1'b0, REG_WDATA_HI, 3'(size));
      error_transfer(1'b1, REG_CMD, 3'(size));
    end
    check_registers();

    // Addresses that are not aligned or not mapped
    bad_addresses = '{8'h01, 8'h02, 8'h03, 8'h0D, 8'h0E, 8'h0F, 8'h11, 8'h0A, 8'h16, 8'h19,
                      8'h1C, 8'h20, 8'h24, 8'h40, 8'h7C, 8'h80, 8'hC0, 8'hFC};
    foreach (bad_addresses[i]) begin
      error_transfer(1'b1, bad_addresses[i], 3'd2);
      error_transfer(1'b0, bad_addresses[i], 3'd2);
    end
    check_registers();

    // Read-only registers
    error_transfer(1'b1, REG_ID, 3'd2);
    error_transfer(1'b1, REG_STATUS, 3'd2);
    error_transfer(1'b1, REG_RDATA_LO, 3'd2);
    error_transfer(1'b1, REG_RDATA_HI, 3'd2);
    check_registers();

    // CMD while BUSY
    cmd_post(1'b0, TABLE_QCOMMIT, RESERVED_QUEUE + 1, '0);
    r = make_req(1'b1, REG_CMD, command(1'b1, TABLE_QCOMMIT, RESERVED_QUEUE + 2));
    ahb_queue.push_back(r);
    ahb_wait(r);
    if (!r.error)
      fail("CMD written while STATUS.BUSY was high answered OKAY");
    wait_not_busy(polls);
    ahb_read(REG_CMD, value);
    read_rdata(TABLE_QCOMMIT, RESERVED_QUEUE + 1, data);
    config_check(TABLE_QCOMMIT, RESERVED_QUEUE + 2);

    core_reset(40);
    cmd_post(1'b0, TABLE_QCOMMIT, RESERVED_QUEUE + 3, '0);
    ahb_drain();
    error_transfer(1'b1, REG_CMD, 3'd2);
    ahb_read(REG_STATUS, value);
    wait_not_busy(polls);
    read_rdata(TABLE_QCOMMIT, RESERVED_QUEUE + 3, data);
    wait_core_ready();
    check_first_charge();

    // Transfers that are not for this slave
    ahb_write(REG_WDATA_LO, 32'hCAFE_0001);
    for (int waits = 0; waits < 4; waits++) begin
      r = make_req(1'b1, REG_WDATA_LO, 32'hDEAD_0000 + waits);
      r.sel         = 1'b0;
      r.other_waits = waits;
      ahb_queue.push_back(r);
      ahb_post(1'b0, REG_WDATA_LO);
      r = make_req(1'b1, REG_WDATA_LO, 32'hBEEF_0000 + waits);
      r.trans = 2'b01;
      ahb_queue.push_back(r);
      r = make_req(1'b1, REG_WDATA_HI, 32'hBEEF_1000 + waits);
      r.trans = 2'b00;
      ahb_queue.push_back(r);
      ahb_post(1'b0, REG_WDATA_LO);
      ahb_post(1'b0, REG_WDATA_HI);
    end
    ahb_drain();

    // Transfers held behind another slave's wait states, which must not start early
    for (int waits = 1; waits < 4; waits++) begin
      r = make_req(1'b1, REG_WDATA_LO, 32'hDEAD_1000 + waits);
      r.sel         = 1'b0;
      r.other_waits = waits;
      ahb_queue.push_back(r);
      ahb_post(1'b1, REG_ID, 32'h0);
      r = make_req(1'b0, REG_WDATA_LO);
      r.sel         = 1'b0;
      r.other_waits = waits;
      ahb_queue.push_back(r);
      cmd_post(1'b0, TABLE_QCOMMIT, RESERVED_QUEUE + 5, '0);
      wait_not_busy(polls);
      read_rdata(TABLE_QCOMMIT, RESERVED_QUEUE + 5, data);
    end

    // Burst of reads, and an error followed at once by another transfer
    r = make_req(1'b0, REG_WDATA_LO);
    r.burst = 3'b001;
    ahb_queue.push_back(r);
    for (int i = 1; i < 4; i++) begin
      r = make_req(1'b0, REG_WDATA_LO + 8'(4 * i));
      r.trans = 2'b11;
      r.burst = 3'b001;
      ahb_queue.push_back(r);
    end
    ahb_post(1'b1, 8'h40, 32'h0);
    ahb_post(1'b0, REG_ID);
    ahb_post(1'b0, 8'h1C);
    ahb_post(1'b1, REG_WDATA_HI, 32'h7777_8888);
    ahb_drain();
    check_registers();
  endtask

  // ==========================================================================
  // Core reset
  // ==========================================================================

  task automatic test_core_reset();
    logic [31:0] value;
    logic [63:0] data;
    int          polls;
    int          row;
    int          table_id;
    int          delays [$];

    reserve_queues(RESERVED_QUEUE, 16);
    build_pools(8, 8);
    gen_mode    = GEN_POOL;
    gen_density = 100;
    gen_enable  = 1'b1;
    configure_pools(1'b1);
    wait_clk(100);

    // Reset alone in mid-traffic, slave kept working
    for (int i = 0; i < 4; i++) begin
      wait_clk($urandom_range(40, 0));
      @(negedge hclk);
      core_reset(4);
      if (i == 0) begin
        gen_mode      = GEN_ROWS;
        gen_row_next  = 0;
        gen_row_count = NUM_QUEUES;
      end
      ahb_read(REG_ID, value);
      ahb_write(REG_WDATA_LO, $urandom);
      ahb_read(REG_WDATA_LO, value);
      ahb_read(REG_STATUS, value);
      wait_hclk(60);
      ahb_read(REG_STATUS, value);
      wait_core_ready();
      check_first_charge();
      ahb_read(REG_STATUS, value);
      if (i == 0) begin
        while (gen_row_count > 0)
          @(posedge clk);
        gen_mode = GEN_POOL;
        for (int j = 0; j < 8; j++) begin
          config_check(TABLE_QCOMMIT, 128 * j + $urandom_range(127, 0));
          config_check(TABLE_QPEAK, 128 * j + $urandom_range(127, 0));
          config_check(TABLE_QPARAM, 128 * j + $urandom_range(127, 0));
          config_check(TABLE_ECREDIT, 32 * j + $urandom_range(31, 0));
          config_check(TABLE_EPARAM, 32 * j + $urandom_range(31, 0));
          config_check(TABLE_PCREDIT, 2 * j);
          config_check(TABLE_PPARAM, 2 * j + 1);
          config_check(TABLE_OVERHEAD, 2 * j);
        end
        configure_pools(1'b1);
      end
      wait_clk(200);
    end

    // Reset during an indirect access, writes of neutral values
    delays = '{0, 1, 2, 3, 4, 5, 6, 8, 10, 14, 20};
    foreach (delays[i]) begin
      row      = RESERVED_QUEUE + i;
      table_id = i % 2 ? TABLE_QCOMMIT : TABLE_QPARAM;
      config_write(table_id, row, table_id == TABLE_QCOMMIT ? credit(-7 - i) : queue_params(0, 10 + i, 0, 20 + i));
      cmd_post(1'b1, table_id, row, table_id == TABLE_QCOMMIT ? credit(-1000 - i) : queue_params(0, 300 + i, 0, 400 + i));
      ahb_drain();
      wait_clk(delays[i]);
      core_reset(4);
      wait_not_busy(polls);
      wait_core_ready();
      settle_accesses();
      resolve_rows();
      config_check(table_id, row);
      config_check(table_id, row ^ 1);
    end

    // Reset during an indirect read
    foreach (delays[i]) begin
      if (i % 3 != 0)
        continue;
      row = RESERVED_QUEUE + 8 + i / 3;
      config_write(TABLE_QCOMMIT, row, credit(-55 - i));
      cmd_post(1'b0, TABLE_QCOMMIT, row, '0);
      ahb_drain();
      wait_clk(delays[i]);
      core_reset(4);
      wait_not_busy(polls);
      read_rdata(TABLE_QCOMMIT, row, data);
      wait_core_ready();
      settle_accesses();
    end

    // CMD written during the reset waits for the initialization pass
    core_reset(30);
    cmd_post(1'b1, TABLE_QCOMMIT, RESERVED_QUEUE + 10, credit(-4242));
    ahb_drain();
    error_transfer(1'b1, REG_CMD, 3'd2);
    wait_not_busy(polls);
    wait_core_ready();
    check_value(TABLE_QCOMMIT, RESERVED_QUEUE + 10, credit(-4242), "access written during the core reset");
    ahb_read(REG_CMD, value);
  endtask

  // ==========================================================================
  // Fabric reset
  // ==========================================================================

  task automatic first_cycle_check(hts_ahb_req r, string what);
    if (r.accept_hcycle != last_release_hcycle + 1)
      fail($sformatf("%s: first transfer after hresetn taken at hclk edge %0d, release before edge %0d", what, r.accept_hcycle, last_release_hcycle + 1));
  endtask

  task automatic test_fabric_reset();
    logic [31:0] value;
    logic [63:0] data;
    hts_ahb_req  r;
    int          polls;
    int          busy_cycles;
    longint      start;
    int          table_id;
    int          row;
    int          tables [3];
    int          k;

    build_pools(8, 8);
    gen_mode    = GEN_POOL;
    gen_density = 100;
    gen_enable  = 1'b1;
    configure_pools(1'b1);
    wait_clk(50);

    // Alone in mid-traffic, write and read in the first cycle after it
    fabric_reset(4);
    r = make_req(1'b1, REG_WDATA_LO, 32'h600D_F00D);
    ahb_queue.push_back(r);
    ahb_post(1'b0, REG_WDATA_LO);
    ahb_wait(r);
    first_cycle_check(r, "write");
    ahb_drain();
    check_registers();
    wait_clk($urandom_range(100, 10));

    fabric_reset(4);
    r = make_req(1'b0, REG_WDATA_LO);
    ahb_queue.push_back(r);
    ahb_wait(r);
    first_cycle_check(r, "read");
    check_registers();
    wait_clk($urandom_range(100, 10));

    fabric_reset(4);
    r = make_req(1'b1, REG_WDATA_LO, 32'hFFFF_0000);
    ahb_queue.push_back(r);
    ahb_post(1'b1, REG_CMD, command(1'b1, TABLE_ECREDIT, evc_pool[0]));
    ahb_wait(r);
    first_cycle_check(r, "indirect write");
    wait_not_busy(polls);
    fabric_reset(4);
    r = make_req(1'b1, REG_CMD, command(1'b0, TABLE_ECREDIT, evc_pool[0]));
    ahb_queue.push_back(r);
    ahb_wait(r);
    first_cycle_check(r, "indirect read");
    wait_not_busy(polls);
    read_rdata(TABLE_ECREDIT, evc_pool[0], data);

    // Length of an indirect access in hclk cycles
    cmd_post(1'b1, TABLE_QCOMMIT, queue_pool[0], credit(123));
    ahb_drain();
    start = hcycle;
    wait_not_busy(polls);
    busy_cycles = int'(hcycle - start);
    $display("indirect access busy for %0d hclk cycles", busy_cycles);

    // Reset in each cycle of an indirect write
    tables = '{TABLE_QPARAM, TABLE_QCOMMIT, TABLE_EPARAM};
    for (int n = 0; n < 3 * (busy_cycles + 5); n++) begin
      k        = n % (busy_cycles + 5);
      table_id = tables[n % 3];
      wait_hclk($urandom_range(7, 0));
      row      = table_id == TABLE_EPARAM ? $urandom_range(255, 1) : $urandom_range(1023, 1);
      config_write(table_id, row, random_table_data(table_id));
      wait_fabric_ready();
      ahb_post(1'b1, REG_WDATA_LO, $urandom);
      ahb_post(1'b1, REG_WDATA_HI, $urandom);
      r = make_req(1'b1, REG_CMD, command(1'b1, table_id, row));
      r.reset_delay = k;
      $display("hresetn in cycle %0d of an indirect write to table %0d row %0d, cycle %0d", k, table_id, row, cycle);
      ahb_queue.push_back(r);
      ahb_wait(r);
      wait_hclk(k + 2);
      wait_fabric_ready();
      check_registers();
      settle_accesses();
      config_check(table_id, row);
      config_check(table_id, row ^ 1);
      config_check(table_id, (row + 2) % table_rows(table_id));
    end
  endtask

  // ==========================================================================
  // Indirect accesses back to back
  // ==========================================================================

  typedef struct {
    bit          write;
    int          table_id;
    int          row;
    logic [63:0] data;
  } command_t;

  function automatic command_t random_command();
    command_t c;
    c.write    = $urandom_range(1, 0);
    c.table_id = $urandom_range(7, 0);
    c.row      = pool_row(c.table_id);
    c.data     = random_table_data(c.table_id);
    return c;
  endfunction

  // The second CMD goes out after the given idle cycles once BUSY reads low,
  // while the acknowledge of the first may still be crossing back.
  task automatic command_pair(command_t first, command_t second, int gap, int reset_cycle);
    hts_ahb_req r;
    wait_fabric_ready();
    cmd_post(first.write, first.table_id, first.row, first.data);
    if (second.write) begin
      ahb_post(1'b1, REG_WDATA_LO, second.data[31:0]);
      ahb_post(1'b1, REG_WDATA_HI, second.data[63:32]);
    end
    ahb_poll();
    repeat (gap)
      ahb_idle();
    r = make_req(1'b1, REG_CMD, command(second.write, second.table_id, second.row));
    r.reset_delay = reset_cycle;
    ahb_queue.push_back(r);
    ahb_poll();
    repeat (4)
      ahb_post(1'b0, REG_STATUS);
    ahb_post(1'b0, REG_RDATA_LO);
    ahb_post(1'b0, REG_RDATA_HI);
    ahb_drain();
  endtask

  task automatic test_handshake();
    command_t first;
    command_t second;

    reserve_queues(RESERVED_QUEUE, 16);
    build_pools(8, 8);
    gen_mode    = GEN_POOL;
    gen_density = 100;
    gen_enable  = 1'b1;
    configure_pools(1'b1);

    // BUSY read in every cycle, the next CMD at once or after idle cycles
    for (int n = 0; n < 48; n++) begin
      first  = random_command();
      second = random_command();
      if (n % 4 == 3)
        second.row = first.row;
      command_pair(first, second, n % 3 == 2 ? $urandom_range(4, 1) : 0, -1);
      if (n % 6 == 5) begin
        config_check(first.table_id, first.row);
        config_check(second.table_id, second.row);
      end
    end

    // hresetn in each cycle after the second CMD
    for (int k = 0; k < 36; k++) begin
      first  = random_command();
      second = random_command();
      second.write = 1'b1;
      command_pair(first, second, 0, k % 12);
      wait_fabric_ready();
      check_registers();
      settle_accesses();
      resolve_rows();
      config_check(first.table_id, first.row);
      config_check(second.table_id, second.row);
      config_check(second.table_id, second.row ^ 1);
    end
  endtask

  // ==========================================================================
  // Both resets
  // ==========================================================================

  task automatic test_both_reset();
    logic [31:0] value;
    int          polls;

    reserve_queues(0, 16);
    reserve_queues(RESERVED_QUEUE, 16);
    build_pools(8, 8);
    gen_mode    = GEN_POOL;
    gen_density = 100;
    gen_enable  = 1'b1;
    configure_pools(1'b1);
    wait_clk(50);

    // Together, and overlapping either way round
    for (int i = 0; i < 3; i++) begin
      wait_clk($urandom_range(30, 0));
      if (i == 0)
        both_resets();
      else if (i == 1) begin
        core_reset(4);
        wait_hclk(1);
        fabric_reset(4);
      end else begin
        fabric_reset(4);
        wait_clk(2);
        core_reset(4);
      end
      ahb_post(1'b0, REG_ID);
      ahb_post(1'b0, REG_STATUS);
      wait_core_ready();
      wait_fabric_ready();
      check_first_charge();
      check_registers();
      config_write(TABLE_QPARAM, queue_pool[0], queue_params(5000, 100, 5000, 100));
      wait_clk(100);
    end

    // Together during an indirect write
    cmd_post(1'b1, TABLE_QCOMMIT, RESERVED_QUEUE + 4, credit(-99));
    ahb_drain();
    wait_clk(2);
    both_resets();
    wait_core_ready();
    wait_fabric_ready();
    check_registers();
    settle_accesses();
    resolve_rows();
    config_check(TABLE_QCOMMIT, RESERVED_QUEUE + 4);

    // Fabric reset between two writes that wait for the initialization pass
    core_reset(4);
    wait_clk(20);
    cmd_post(1'b1, TABLE_QPARAM, 5, queue_params(0, 16'h55, 0, 16'h66));
    ahb_drain();
    fabric_reset(4);
    wait_fabric_ready();
    cmd_post(1'b1, TABLE_QCOMMIT, 9, credit(-909));
    ahb_drain();
    if (core_state == CORE_RUN)
      fail("testbench timing: the initialization pass ended before the second write");
    wait_not_busy(polls);
    wait_core_ready();
    settle_accesses();
    resolve_rows();
    check_value(TABLE_QCOMMIT, 9, credit(-909), "write after the fabric reset");
    config_check(TABLE_QPARAM, 5);
    for (int row = 4; row <= 10; row++) begin
      config_check(TABLE_QPARAM, row);
      config_check(TABLE_QCOMMIT, row);
    end
  endtask

  // ==========================================================================
  // Resets at their minimum length from the start state
  // ==========================================================================

  hts_ahb_req first_request;

  // Queued while hresetn is low, so that the first of them is taken in the
  // first hclk cycle after the release. Writes go to reserved rows, because
  // the model applies a write that waited for the pass only when BUSY falls,
  // and no charge may reach its row before then.
  task automatic first_transfers();
    command_t c;
    c = random_command();
    if (c.write) begin
      c.table_id = $urandom_range(TABLE_QPEAK, TABLE_QCOMMIT);
      c.row      = 12'h0F0 + $urandom_range(15, 0);
    end
    case ($urandom_range(3, 0))
      0: begin
        first_request = make_req(1'b0, REG_STATUS);
        ahb_queue.push_back(first_request);
        ahb_post(1'b0, REG_ID);
        ahb_post(1'b1, REG_WDATA_LO, $urandom);
        ahb_post(1'b0, REG_WDATA_LO);
      end
      1: begin
        first_request = make_req(1'b1, REG_WDATA_LO, c.data[31:0]);
        ahb_queue.push_back(first_request);
        ahb_post(1'b1, REG_WDATA_HI, c.data[63:32]);
        ahb_post(1'b1, REG_CMD, command(c.write, c.table_id, c.row));
        ahb_poll();
      end
      2: begin
        first_request = make_req(1'b1, REG_CMD, command(c.write, c.table_id, c.row));
        ahb_queue.push_back(first_request);
        ahb_poll();
        ahb_post(1'b0, REG_RDATA_LO);
        ahb_post(1'b0, REG_RDATA_HI);
      end
      default: begin
        first_request = make_req(1'b0, REG_RDATA_LO);
        ahb_queue.push_back(first_request);
        ahb_post(1'b0, REG_RDATA_HI);
        ahb_post(1'b0, REG_CMD);
        ahb_post(1'b1, REG_CMD, command(1'b0, c.table_id, c.row));
      end
    endcase
  endtask

  // Charges from the first cycle, and transfers from the first hclk cycle
  task automatic power_up_traffic();
    reserve_queues(12'h0F0, 16);
    build_pools(8, 8);
    gen_mode    = GEN_RANDOM;
    gen_density = 100;
    gen_enable  = 1'b1;
    first_transfers();
  endtask

  task automatic test_start();
    int polls;
    int choice;

    // Both resets from the power-up state
    ahb_drain();
    first_cycle_check(first_request, "power-up");
    check_first_charge();
    wait_not_busy(polls);
    check_registers();
    for (int table_id = 0; table_id < 8; table_id++)
      for (int i = 0; i < 3; i++)
        config_check(table_id, $urandom_range(table_rows(table_id) - 1, 0));

    // Each reset alone and both together, from traffic and table writes
    gen_mode = GEN_POOL;
    for (int i = 0; i < 18; i++) begin
      repeat ($urandom_range(3, 1))
        random_access(1'b1);
      if ($urandom_range(1, 0)) begin
        wait_fabric_ready();
        cmd_post(1'b1, TABLE_QCOMMIT, 12'h0F0 + i % 16, credit($urandom));
        ahb_drain();
        wait_clk($urandom_range(12, 0));
      end
      choice = i % 3;
      case (choice)
        0: core_reset(4);
        1: begin
          fabric_reset(4);
          first_transfers();
        end
        default: begin
          both_resets();
          first_transfers();
        end
      endcase
      wait_core_ready();
      wait_fabric_ready();
      ahb_drain();
      if (choice != 1)
        check_first_charge();
      if (choice != 0)
        first_cycle_check(first_request, choice == 1 ? "hresetn" : "both resets");
      wait_not_busy(polls);
      settle_accesses();
      resolve_rows();
      check_registers();
      config_check(TABLE_QCOMMIT, 12'h0F0 + i % 16);
      config_check(TABLE_PCREDIT, $urandom_range(15, 0));
      config_check(TABLE_QPARAM, queue_pool[$urandom_range(queue_pool.size() - 1, 0)]);
    end
  endtask

  // ==========================================================================
  // Port overheads at the clamp and at the top of the length range
  // ==========================================================================

  function automatic void overhead_lengths(logic [7:0] overhead, ref int lengths [$]);
    case (overhead)
      8'h80:   lengths = '{0, 1, 127, 128, 129, 16383};
      8'hFF:   lengths = '{0, 1, 2, 16383};
      8'h00:   lengths = '{0, 16383};
      8'h01:   lengths = '{0, 16256, 16257, 16383};
      default: lengths = '{0, 16256, 16257, 16300, 16383};
    endcase
  endfunction

  task automatic test_signed();
    logic [7:0] overheads [5];
    logic [7:0] rewrites [5];
    int         lengths [$];
    int         queues [$];
    int         evcs [$];
    int         queue;
    int         evc;
    hts_access  access;
    longint     slot;

    overheads   = '{8'h80, 8'hFF, 8'h00, 8'h01, 8'h7F};
    gen_mode    = GEN_DIRECTED;
    gen_enable  = 1'b1;
    gen_density = 100;

    // One port for each overhead, read back as the raw byte
    foreach (overheads[p]) begin
      config_write(TABLE_OVERHEAD, p, {32'($urandom), 24'($urandom), overheads[p]});
      config_check(TABLE_OVERHEAD, p);
    end

    // Each length on a queue and an EVC of its own, in consecutive charge slots
    foreach (overheads[p]) begin
      overhead_lengths(overheads[p], lengths);
      foreach (lengths[i]) begin
        queue = 256 * (queues.size() % NUM_BANKS) + 8'h80 + queues.size();
        evc   = 8'h80 + evcs.size();
        queues.push_back(queue);
        evcs.push_back(evc);
        directed_charge(queue, evc, p, lengths[i]);
      end
    end
    wait_directed();
    foreach (queues[i]) begin
      config_check(TABLE_QCOMMIT, queues[i]);
      config_check(TABLE_QPEAK, queues[i]);
      config_check(TABLE_ECREDIT, evcs[i]);
    end
    foreach (overheads[p])
      config_check(TABLE_PCREDIT, p);

    // Two costs worked by hand: 16,300 + 127 needs a 15-bit sum, and
    // 127 - 128 is held at zero
    check_value(TABLE_QCOMMIT, queues[19], credit(-16 * 16427), "length 16,300 with overhead +127");
    check_value(TABLE_QPEAK, queues[2], credit(SIGNED_OVERHEAD ? 0 : -16 * 255), "length 127 with overhead 0x80");

    // Overhead rewritten while its port takes every charge slot
    rewrites = '{8'h7F, 8'h80, 8'hFF, 8'h01, 8'h80};
    config_write(TABLE_PCREDIT, 5, credit(0));
    gen_target.queue = 12'h2A0;
    gen_target.evc   = 8'hA0;
    gen_target.port  = 5;
    gen_share        = 100;
    len_mode         = LEN_SHORT;
    foreach (rewrites[i]) begin
      gen_mode = GEN_TARGET;
      config_write(TABLE_OVERHEAD, 5, 64'(rewrites[i]));
      access = last_access;
      wait_clk(4);
      gen_mode = GEN_DIRECTED;
      slot = access.slot;
      if (slot < 0 || edge_log[(slot + 2) & 63] != slot + 2 || port_log[(slot + 2) & 63] != 5)
        fail($sformatf("no charge to port 5 in the charge slot after the overhead write at edge %0d", slot));
      wait_clk(20);
      config_check(TABLE_PCREDIT, 5);
    end
    config_check(TABLE_QCOMMIT, 12'h2A0);
    config_check(TABLE_ECREDIT, 8'hA0);
    len_mode = LEN_MIXED;
  endtask

  // ==========================================================================
  // Random mix
  // ==========================================================================

  task automatic test_random();
    logic [31:0] value;
    longint      budget;
    int          pick;
    int          queue;

    reserve_queues(RESERVED_QUEUE, 16);
    build_pools(8, 8);
    gen_mode    = GEN_POOL;
    gen_density = 100;
    gen_enable  = 1'b1;
    configure_pools(1'b1);
    budget = cycle + 24000;
    while (cycle < budget) begin
      pick = $urandom_range(99, 0);
      if (pick < 45) begin
        wait_core_ready();
        random_access(1'b1);
      end else if (pick < 55) begin
        case ($urandom_range(4, 0))
          0:       gen_mode = GEN_POOL;
          1:       gen_mode = GEN_RANDOM;
          2:       gen_mode = GEN_SWEEP_ROW;
          3:       gen_mode = GEN_DIRECTED;
          default: gen_mode = GEN_POOL;
        endcase
        gen_density = $urandom_range(3, 0) == 0 ? $urandom_range(100, 10) : 100;
        len_mode    = $urandom_range(1, 0) ? LEN_MIXED : LEN_SHORT;
      end else if (pick < 59) begin
        gen_mode    = GEN_POOL;
        gen_density = 100;
        core_reset($urandom_range(3, 0) == 0 ? $urandom_range(20, 4) : 4);
        wait_core_ready();
        check_first_charge();
      end else if (pick < 63) begin
        fabric_reset($urandom_range(3, 0) == 0 ? $urandom_range(12, 4) : 4);
        ahb_post(1'b0, REG_STATUS);
        wait_fabric_ready();
        check_registers();
      end else if (pick < 65) begin
        both_resets();
        wait_core_ready();
        wait_fabric_ready();
      end else if (pick < 70) begin
        error_transfer($urandom_range(1, 0), 8'(4 * $urandom_range(63, 7)), 3'd2);
        error_transfer(1'b0, REG_WDATA_LO, 3'($urandom_range(1, 0)));
      end else if (pick < 75) begin
        check_registers();
      end else if (pick < 88) begin
        queue = queue_pool[$urandom_range(queue_pool.size() - 1, 0)];
        repeat ($urandom_range(4, 2))
          directed_charge(queue, evc_pool[0], $urandom_range(15, 0), $urandom_range(3000, 0));
        if (gen_mode == GEN_DIRECTED)
          wait_directed();
        else
          directed.delete();
      end else
        wait_clk($urandom_range(200, 10));
    end
    gen_mode = GEN_POOL;
    wait_core_ready();
    for (int i = 0; i < 6; i++) begin
      config_check(TABLE_QCOMMIT, queue_pool[i]);
      config_check(TABLE_ECREDIT, evc_pool[i]);
      config_check(TABLE_PCREDIT, i);
    end
  endtask
