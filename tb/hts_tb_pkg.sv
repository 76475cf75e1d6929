// ============================================================================
// hts_tb_pkg.sv  HTS testbench bucket and register model
// ============================================================================

`timescale 1ns/1ps

// The stepping under test, from the same define as the design's default
`ifndef HTS_REVISION
`define HTS_REVISION 1
`endif

// Queue banks built, from the same define as the design's default
`ifndef HTS_NUM_BANKS
`define HTS_NUM_BANKS 4
`endif

package hts_tb_pkg;

  // --------------------------------------------------------------------------
  // Stepping
  // --------------------------------------------------------------------------

  localparam int REVISION = `HTS_REVISION;

  // Port overheads are two's complement from revision 3 on
  localparam bit SIGNED_OVERHEAD = REVISION >= 3;

  // --------------------------------------------------------------------------
  // Sizes and register map
  // --------------------------------------------------------------------------

  // The queue field names four banks whatever the number built, so queue
  // numbers run over all four and the rows of missing banks stay zero.
  localparam int NUM_BANKS   = `HTS_NUM_BANKS;
  localparam int QUEUE_BANKS = 4;
  localparam int NUM_QUEUES  = 256 * QUEUE_BANKS;

  // Queue rows that the reset and access tests keep out of traffic, at the
  // top of the last built bank (0x3F0 with four banks)
  localparam int RESERVED_QUEUE = 256 * NUM_BANKS - 16;
  localparam int NUM_EVCS   = 256;
  localparam int NUM_PORTS  = 16;

  localparam logic [7:0] REG_ID       = 8'h00;
  localparam logic [7:0] REG_STATUS   = 8'h04;
  localparam logic [7:0] REG_CMD      = 8'h08;
  localparam logic [7:0] REG_WDATA_LO = 8'h0C;
  localparam logic [7:0] REG_WDATA_HI = 8'h10;
  localparam logic [7:0] REG_RDATA_LO = 8'h14;
  localparam logic [7:0] REG_RDATA_HI = 8'h18;

  localparam logic [31:0] ID_VALUE = {16'h4854, 8'(REVISION), 8'(NUM_BANKS)};
  localparam logic [31:0] CMD_MASK = 32'h03FF_0071;

  localparam int TABLE_QCOMMIT  = 0;
  localparam int TABLE_QPEAK    = 1;
  localparam int TABLE_QPARAM   = 2;
  localparam int TABLE_ECREDIT  = 3;
  localparam int TABLE_EPARAM   = 4;
  localparam int TABLE_PCREDIT  = 5;
  localparam int TABLE_PPARAM   = 6;
  localparam int TABLE_OVERHEAD = 7;

  localparam int CREDIT_MIN = -2147483648;

  // --------------------------------------------------------------------------
  // Bucket state
  // --------------------------------------------------------------------------

  int          queue_commit [NUM_QUEUES];
  int          queue_peak   [NUM_QUEUES];
  logic [15:0] commit_rate  [NUM_QUEUES];
  logic [15:0] commit_burst [NUM_QUEUES];
  logic [15:0] peak_rate    [NUM_QUEUES];
  logic [15:0] peak_burst   [NUM_QUEUES];

  int          evc_credit [NUM_EVCS];
  logic [23:0] evc_rate   [NUM_EVCS];
  logic [23:0] evc_burst  [NUM_EVCS];

  int          port_credit   [NUM_PORTS];
  logic [15:0] port_rate     [NUM_PORTS];
  logic [15:0] port_burst    [NUM_PORTS];
  logic [7:0]  port_overhead [NUM_PORTS];

  function automatic void clear_all();
    for (int q = 0; q < NUM_QUEUES; q++) begin
      queue_commit[q] = 0;
      queue_peak[q]   = 0;
      commit_rate[q]  = '0;
      commit_burst[q] = '0;
      peak_rate[q]    = '0;
      peak_burst[q]   = '0;
    end
    for (int e = 0; e < NUM_EVCS; e++) begin
      evc_credit[e] = 0;
      evc_rate[e]   = '0;
      evc_burst[e]  = '0;
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      port_credit[p]   = 0;
      port_rate[p]     = '0;
      port_burst[p]    = '0;
      port_overhead[p] = '0;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Bucket arithmetic
  // --------------------------------------------------------------------------

  function automatic int debit(int credit, longint amount);
    longint result;
    result = longint'(credit) - amount;
    if (result < longint'(CREDIT_MIN))
      result = longint'(CREDIT_MIN);
    return int'(result);
  endfunction

  function automatic int refill(int credit, longint rate, longint limit);
    longint result;
    result = longint'(credit) + rate;
    if (result > limit)
      result = limit;
    return int'(result);
  endfunction

  function automatic bit queue_present(int q);
    return (q >> 8) < NUM_BANKS;
  endfunction

  function automatic bit queue_eligible(int q);
    return queue_present(q) && queue_commit[q] > 0 && queue_peak[q] > 0;
  endfunction

  function automatic bit evc_eligible(int e);
    return evc_credit[e] > 0;
  endfunction

  function automatic bit port_eligible(int p);
    return port_credit[p] > 0;
  endfunction

  function automatic longint overhead_bytes(logic [7:0] overhead);
    if (SIGNED_OVERHEAD)
      return longint'($signed(overhead));
    return longint'(overhead);
  endfunction

  // A frame shorter than a negative overhead costs nothing
  function automatic longint charge_amount(int len, logic [7:0] overhead);
    longint bytes;
    bytes = longint'(len) + overhead_bytes(overhead);
    if (bytes < 0)
      bytes = 0;
    return 16 * bytes;
  endfunction

  // --------------------------------------------------------------------------
  // Operations, each returning its status word
  // --------------------------------------------------------------------------

  function automatic logic [23:0] charge(int q, int e, int p, int len);
    longint amount;
    amount          = charge_amount(len, port_overhead[p]);
    if (queue_present(q)) begin
      queue_commit[q] = debit(queue_commit[q], amount);
      queue_peak[q]   = debit(queue_peak[q], amount);
    end
    evc_credit[e]   = debit(evc_credit[e], amount);
    port_credit[p]  = debit(port_credit[p], amount);
    return {1'b0, 2'b00, 10'(q), 8'(e), queue_eligible(q), evc_eligible(e), port_eligible(p)};
  endfunction

  function automatic logic [23:0] sweep(int row);
    logic [3:0] queue_bits;
    int         q;
    int         p;
    queue_bits = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      q               = 256 * b + row;
      queue_commit[q] = refill(queue_commit[q], commit_rate[q], 256 * longint'(commit_burst[q]));
      queue_peak[q]   = refill(queue_peak[q], peak_rate[q], 256 * longint'(peak_burst[q]));
      queue_bits[b]   = queue_eligible(q);
    end
    evc_credit[row] = refill(evc_credit[row], evc_rate[row], 16 * longint'(evc_burst[row]));
    p               = row % NUM_PORTS;
    port_credit[p]  = refill(port_credit[p], port_rate[p], 256 * longint'(port_burst[p]));
    return {1'b1, 5'b00000, 8'(row), queue_bits, evc_eligible(row), 4'(p), port_eligible(p)};
  endfunction

  // --------------------------------------------------------------------------
  // Table access
  // --------------------------------------------------------------------------

  function automatic int table_row(int table_id, int row);
    case (table_id)
      TABLE_QCOMMIT, TABLE_QPEAK, TABLE_QPARAM: return row & 10'h3FF;
      TABLE_ECREDIT, TABLE_EPARAM:              return row & 8'hFF;
      default:                                  return row & 4'hF;
    endcase
  endfunction

  function automatic logic [63:0] table_read(int table_id, int row);
    int r;
    r = table_row(table_id, row);
    case (table_id)
      TABLE_QCOMMIT:  return {32'h0, queue_commit[r]};
      TABLE_QPEAK:    return {32'h0, queue_peak[r]};
      TABLE_QPARAM:   return {peak_burst[r], peak_rate[r], commit_burst[r], commit_rate[r]};
      TABLE_ECREDIT:  return {32'h0, evc_credit[r]};
      TABLE_EPARAM:   return {8'h0, evc_burst[r], 8'h0, evc_rate[r]};
      TABLE_PCREDIT:  return {32'h0, port_credit[r]};
      TABLE_PPARAM:   return {32'h0, port_burst[r], port_rate[r]};
      default:        return {56'h0, port_overhead[r]};
    endcase
  endfunction

  function automatic void table_write(int table_id, int row, logic [63:0] data);
    int r;
    r = table_row(table_id, row);
    if (table_id <= TABLE_QPARAM && !queue_present(r))
      return;
    case (table_id)
      TABLE_QCOMMIT:  queue_commit[r] = data[31:0];
      TABLE_QPEAK:    queue_peak[r] = data[31:0];
      TABLE_QPARAM: begin
        commit_rate[r]  = data[15:0];
        commit_burst[r] = data[31:16];
        peak_rate[r]    = data[47:32];
        peak_burst[r]   = data[63:48];
      end
      TABLE_ECREDIT:  evc_credit[r] = data[31:0];
      TABLE_EPARAM: begin
        evc_rate[r]  = data[23:0];
        evc_burst[r] = data[55:32];
      end
      TABLE_PCREDIT:  port_credit[r] = data[31:0];
      TABLE_PPARAM: begin
        port_rate[r]  = data[15:0];
        port_burst[r] = data[31:16];
      end
      default:        port_overhead[r] = data[7:0];
    endcase
  endfunction

  function automatic logic [63:0] table_format(int table_id, logic [63:0] data);
    case (table_id)
      TABLE_QPARAM:   return data;
      TABLE_EPARAM:   return {8'h0, data[55:32], 8'h0, data[23:0]};
      TABLE_OVERHEAD: return {56'h0, data[7:0]};
      default:        return {32'h0, data[31:0]};
    endcase
  endfunction

  // A refill leaves every bucket as it is while no rate is set and no credit is above its limit
  function automatic bit refill_is_identity();
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (commit_rate[q] != 0 || peak_rate[q] != 0)
        return 0;
      if (longint'(queue_commit[q]) > 256 * longint'(commit_burst[q]))
        return 0;
      if (longint'(queue_peak[q]) > 256 * longint'(peak_burst[q]))
        return 0;
    end
    for (int e = 0; e < NUM_EVCS; e++)
      if (evc_rate[e] != 0 || longint'(evc_credit[e]) > 16 * longint'(evc_burst[e]))
        return 0;
    for (int p = 0; p < NUM_PORTS; p++)
      if (port_rate[p] != 0 || longint'(port_credit[p]) > 256 * longint'(port_burst[p]))
        return 0;
    return 1;
  endfunction

  // --------------------------------------------------------------------------
  // Indirect access and AHB transfer records
  // --------------------------------------------------------------------------

  typedef enum int {ACCESS_NORMAL, ACCESS_WAITING, ACCESS_LOOSE, ACCESS_MAYBE} access_kind_t;

  class hts_access;
    int           id;
    bit           write;
    int           table_id;
    int           row;
    logic [63:0]  data;
    access_kind_t kind;
    longint       slot = -1;
    bit           slot_optional;
    logic [63:0]  result;
    logic [63:0]  options[$];
    realtime      certain_until;
    longint       slot_by = -1;
  endclass

  typedef enum int {CHECK_NONE, CHECK_EXACT, CHECK_STATUS, CHECK_RDATA_LO, CHECK_RDATA_HI} check_kind_t;

  class hts_ahb_req;
    bit          sel = 1'b1;
    logic [1:0]  trans = 2'b10;
    bit          write;
    logic [7:0]  addr;
    logic [2:0]  size = 3'd2;
    logic [2:0]  burst;
    logic [3:0]  prot;
    logic [31:0] wdata;
    int          other_waits;
    int          reset_delay = -1;
    int          polls_left;
    longint      accept_hcycle = -1;
    bit          done;
    bit          aborted;
    bit          error;
    logic [31:0] rdata;
    bit          expect_error;
    check_kind_t check;
    logic [31:0] expect_data;
    int          expect_busy;
    int          expect_ready;
  endclass

endpackage
