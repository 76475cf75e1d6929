.. ============================================================================
.. interface.rst  HTS shaper ports, registers and behaviour
.. ============================================================================

=========================================
HTS Shaper Interface Specification
=========================================

The ``hts`` block is the hierarchical token-bucket shaper of the traffic
manager. The scheduler charges each dequeued frame to its queue, its EVC and
its egress port, and the block answers with the eligibility of all three. A
refill sweep adds credit to every bucket at a fixed rate. Every table is
reached from an AHB-Lite slave through indirect access. This document gives
what is seen at the ports and registers, fully enough to verify the block.

1 Ports
=======

1.1 Port list
-------------

The block has the ports below. Directions are seen from the block. Every
output is driven by a register.

=================  =====  ======  ==========================================
Port               Dir    Width   Function
=================  =====  ======  ==========================================
``clk``            in     1       core clock, 156.25 or 175 MHz
``rst_n``          in     1       core reset, active low
``chg_valid``      in     1       charge offered
``chg_queue``      in     10      queue number (bank in bits 9:8, row in 7:0)
``chg_evc``        in     8       EVC number
``chg_port``       in     4       egress port number
``chg_len``        in     14      frame length in bytes
``chg_ready``      out    1       charge accepted at this edge if offered
``sts_valid``      out    1       status word present
``sts_word``       out    24      status word (section 3)
``hclk``           in     1       fabric clock, 100 MHz, asynchronous to clk
``hresetn``        in     1       fabric reset, active low
``hsel``           in     1       AHB-Lite slave select
``haddr``          in     8       byte address
``htrans``         in     2       transfer type
``hwrite``         in     1       write transfer
``hsize``          in     3       transfer size
``hburst``         in     3       burst type, not used by a register slave
``hprot``          in     4       protection, not used by a register slave
``hwdata``         in     32      write data
``hready``         in     1       previous transfer finished
``hreadyout``      out    1       this slave's transfer finished
``hresp``          out    1       error response
``hrdata``         out    32      read data
``test_mode``      in     1       test mode, bypasses the core reset synchronizer
``scan_en``        in     1       scan shift enable
``scan_in``        in     8       scan chain inputs
``scan_out``       out    8       scan chain outputs
=================  =====  ======  ==========================================

``hburst`` and ``hprot`` are read by no logic, because every register
answers the same way to every burst type and protection level.

1.2 Operating modes
-------------------

The block has two modes.

=========  ===========  ===========  =======================================
Mode       test_mode    scan_en      Clocks
=========  ===========  ===========  =======================================
func       0            0            clk 6.4 or 5.714 ns, hclk 10 ns
shift      1            1            clk and hclk 40 ns
=========  ===========  ===========  =======================================

In ``shift`` the eight scan chains shift by one bit at every rising edge of
their clock. Chains 0 to 6 hold the ``clk`` registers and chain 7 holds the
``hclk`` registers. Every clock gate is open and every SRAM is disabled while
``scan_en`` is high. After scan, both resets must be applied before
functional use.

2 Charges and buckets
=====================

2.1 Buckets
-----------

The block holds 1,024 queues in four banks, 256 EVCs and 16 ports. Each queue
has a committed and a peak bucket, and each EVC and port has one bucket. A
bucket holds a credit, a 32-bit two's complement number in credit units of
1/16 byte, and has a rate and a burst limit.

A charge of ``L`` bytes to port ``p`` costs ``A = 16 * (L + OVERHEAD[p])``
credit units, where ``OVERHEAD[p]`` is the port's 8-bit framing overhead in
bytes (0 to 255). From revision 0x03 the overhead is a two's complement
number (-128 to +127), so that a port can take off bytes that the length
counts but the line does not carry, such as an internal header or a stripped
tag. The charge then costs ``A = 16 * max(L + OVERHEAD[p], 0)``, with the sum
formed without overflow (-128 to 16,510 bytes). The charge subtracts ``A`` from the queue's committed and peak credit,
from the EVC's credit and from the port's credit. A result below -2^31 is held
at -2^31.

A refill adds the bucket's rate to its credit and limits the sum to the
burst limit. The sum is formed without overflow, so

    ``credit = min(credit + rate, burst_limit)``

for every bucket, also where a configuration write left the credit above the
burst limit. The burst limit in credit units is ``256 * burst`` for queues
and ports and ``16 * burst`` for EVCs (section 4.3).

A bucket is eligible when its credit is above zero. A credit of zero is not
eligible. A queue is eligible when both its committed and its peak credit are
above zero, so the peak bucket limits the short-term rate and the committed
bucket the long-term rate.

The block ``hts`` is built with four queue banks, and the derivative
``hts_b2`` with two (512 queues, banks 0 and 1). A build with fewer banks
keeps the 10-bit queue number. A charge to a queue
whose bank field is ``NUM_BANKS`` or more then charges its EVC and port as
usual and reports the queue ineligible, the sweep word reports the missing
banks ineligible, and a table access to such a queue reads zero and ignores
its write data.

2.2 Refill sweep
----------------

The sweep refills row ``r`` of every queue bank and EVC ``r`` in one sweep
slot, and ``r`` steps by one, modulo 256, in every sweep slot. Every queue and
EVC is therefore refilled once per 512 cycles. The same slot refills port
``r mod 16``, so every port is refilled once per 32 cycles.

A rate is given in credit units per refill interval (section 4.3), and the
intervals are counted in cycles of ``clk``. The block is specified at
156.25 MHz and at 175 MHz. The table below gives each interval with its time
at both clocks, and the bandwidth of one rate unit (1/16 byte per interval)
in charged bytes, which include the port overhead.

===============  ==========  ==========  ==========  ==============  ==============
Buckets          Interval    Time at     Time at     Rate unit at    Rate unit at
                 (cycles)    156.25 MHz  175 MHz     156.25 MHz      175 MHz
===============  ==========  ==========  ==========  ==============  ==============
queues, EVCs     512         3.277 us    2.926 us    152.6 kbit/s    170.9 kbit/s
ports            32          204.8 ns    182.9 ns    2.441 Mbit/s    2.734 Mbit/s
===============  ==========  ==========  ==========  ==============  ==============

The same rate value therefore gives 12% more bandwidth at 175 MHz. A queue
rate of 6,554, for example, allows 1.000 Gbit/s at 156.25 MHz and
1.120 Gbit/s at 175 MHz. The largest queue rate, 65,535, allows
10.0 Gbit/s at 156.25 MHz and 11.2 Gbit/s at 175 MHz. Software must scale
the rates to the clock that the chip supplies, because the block does not
report its clock (section 4.2).

2.3 Charge link
---------------

A charge is accepted at a rising edge of ``clk`` at which ``chg_valid`` and
``chg_ready`` are both high. That edge is the acceptance edge. The scheduler
keeps the charge fields stable while ``chg_valid`` is high and ``chg_ready``
is low. ``chg_valid`` may fall before the charge is accepted, which withdraws
it.

Every rising edge after the initialization pass is either a charge edge or a
sweep edge, and the two alternate. ``chg_ready`` is high only in cycles that
end in a charge edge. It is low

- while ``rst_n`` is low and during the initialization pass,
- in every cycle that ends in a sweep edge,
- in a cycle that ends in a charge edge that a configuration access has taken.

Without configuration traffic the link therefore accepts one charge every two
cycles, 78.125 M charges per second at 156.25 MHz and 87.5 M at 175 MHz.

2.4 Order of operations
-----------------------

Each operation has a slot edge: a charge its acceptance edge, a refill its
sweep edge, and a configuration access the charge edge that it took. Every
operation acts on its buckets after all operations with an earlier slot edge,
whatever rows they touch. This holds for a charge and a refill of one row on
consecutive edges, for two charges of one queue in consecutive charge slots,
and for a configuration access against charges and refills of the same row.

3 Status
========

3.1 Status timing
-----------------

Each charge and each refill produces one status word. It is registered at the
sixth rising edge after its slot edge, so ``sts_valid`` is high in the cycle
after that edge and the scheduler samples the word at the seventh edge after
acceptance. Charge words follow charge edges and sweep words follow sweep
edges, so the two never compete for the output. A configuration access
produces no status word, and ``sts_valid`` is low in its cycle.

The status latency is 7 cycles, from the acceptance edge to the edge at which
the word is first sampled, against the scheduler's window of 8 cycles.

3.2 Charge word
---------------

A charge word (``sts_word[23]`` low) carries the eligibility of the charged
buckets after the charge. The scheduler takes the port from its own record of
the charge, because words return in order at a fixed latency.

=========  =====  ==========================================================
Bits       Name   Value
=========  =====  ==========================================================
23         TYPE   0
22:21      --     reserved, 0
20:11      QUEUE  charged queue, as in ``chg_queue``
10:3       EVC    charged EVC, as in ``chg_evc``
2          QELIG  queue eligible (committed and peak credit above zero)
1          EELIG  EVC eligible
0          PELIG  port eligible
=========  =====  ==========================================================

3.3 Sweep word
--------------

A sweep word (``sts_word[23]`` high) carries the eligibility of every bucket
that its slot refilled, after the refill. Without it a queue that went
ineligible would never be reported eligible again, because the scheduler
stops charging an ineligible queue.

=========  =====  ==========================================================
Bits       Name   Value
=========  =====  ==========================================================
23         TYPE   1
22:18      --     reserved, 0
17:10      ROW    refilled row ``r``
9:6        QELIG  queue ``256 * b + r`` eligible, in bit ``6 + b`` for bank b
5          EELIG  EVC ``r`` eligible
4:1        PORT   refilled port, ``r mod 16``
0          PELIG  that port eligible
=========  =====  ==========================================================

4 Configuration
===============

4.1 AHB-Lite slave
------------------

The slave answers word transfers (``hsize`` = 2) at word-aligned addresses
with zero wait states and an OKAY response. A transfer starts when ``hsel``,
``htrans[1]`` and ``hready`` are high at a rising edge of ``hclk``, and its
write data is taken at the next edge. Read data is driven in the data phase.
The slave gives the two-cycle ERROR response, and changes no register, for

- a transfer of another size, or to an address that is not word-aligned,
- an address that is not in the register map,
- a write to a read-only register,
- a write to ``CMD`` while ``STATUS.BUSY`` is high, as BUSY reads in the
  address phase of that write.

``hreadyout`` is high and ``hresp`` low at all other times, also during
``hresetn``.

4.2 Registers
-------------

The registers are listed below. Bits that a register does not name read as
zero and are ignored on writes. Every register is zero after ``hresetn``,
except ``ID``.

========  ========  ====  =================================================
Offset    Name      Type  Fields
========  ========  ====  =================================================
0x00      ID        RO    31:16 0x4854, 15:8 revision (section 4.5), 7:0
                          number of queue banks (4, or 2 in ``hts_b2``)
0x04      STATUS    RO    0 BUSY, an indirect access is in progress; 1 READY,
                          the core is out of reset and initialized
0x08      CMD       RW    0 WRITE (1 write, 0 read), 6:4 TABLE, 25:16 ROW;
                          a write starts an indirect access
0x0C      WDATA_LO  RW    write data, bits 31:0 of the table row
0x10      WDATA_HI  RW    write data, upper field (table 2 and 4)
0x14      RDATA_LO  RO    read data of the last indirect read, bits 31:0
0x18      RDATA_HI  RO    read data of the last indirect read, upper field
========  ========  ====  =================================================

``ID`` reads the same at both clocks of ``clk``, so it does not give the
speed grade.

``STATUS.READY`` rises up to three ``hclk`` cycles after the last edge of the
initialization pass, one ``clk`` cycle before ``chg_ready`` is first high,
and falls up to three ``hclk`` cycles after ``rst_n`` asserts. After
``hresetn`` ends it reads zero in the first two ``hclk`` cycles, whatever the
core's state, because the readiness crosses into ``hclk`` through two stages
that ``hresetn`` clears.

4.3 Tables
----------

An indirect access names a table and a row. Row bits above the table's size
are ignored. The tables are listed below. Credits are two's complement in
credit units of 1/16 byte.

=====  ======================  =====  ======================================
TABLE  Contents                Rows   Data
=====  ======================  =====  ======================================
0      queue committed credit  1,024  LO 31:0 credit
1      queue peak credit       1,024  LO 31:0 credit
2      queue parameters        1,024  LO 15:0 committed rate, LO 31:16
                                      committed burst; HI 15:0 peak rate,
                                      HI 31:16 peak burst
3      EVC credit              256    LO 31:0 credit
4      EVC parameters          256    LO 23:0 rate; HI 23:0 burst
5      port credit             16     LO 31:0 credit
6      port parameters         16     LO 15:0 rate, LO 31:16 burst
7      port overhead           16     LO 7:0 overhead in bytes, unsigned
                                      (two's complement from revision 0x03)
=====  ======================  =====  ======================================

Rates are unsigned, in credit units per refill. Queue and port bursts are
unsigned in units of 16 bytes, and EVC bursts in bytes. A read returns the
row with unused bits zero.

4.4 Indirect access
-------------------

Software writes ``WDATA_LO`` and ``WDATA_HI`` for a write, then ``CMD``, and
polls ``STATUS.BUSY`` until it is low. BUSY then stays low until the next
write to ``CMD``. ``RDATA_LO`` and ``RDATA_HI`` keep the previous read's row
until the ``hclk`` edge at which BUSY falls, and after a read they hold its
row from that edge. The access fields are copied when the access starts,
so the write data registers may be rewritten while BUSY is high without
effect on the access in progress.

An access to tables 0 to 6 takes one charge slot of the core and acts at that
slot edge, in the order of section 2.4. A charge slot with ``chg_ready`` low
after the initialization pass always carries an access, also one whose
fabric side a fabric reset has since cleared. A read returns the row after all
operations with an earlier slot edge. A write to table 7 takes a charge slot
too, and the new overhead applies from the next accepted charge. The
handshake between the clocks spaces accesses so that at most one charge slot
in eight is taken, which leaves at least 68 M charges per second for the
link at 156.25 MHz and 76 M at 175 MHz. A fabric reset can bring two
accesses closer, because an access that it cuts may still be performed and
the first access written after the reset can follow it by 10 cycles.

4.5 Revisions
-------------

The block is built in three steppings, which differ in the ID register's
revision field and in the port overhead alone. Each later stepping is a
change of the one before it: the production stepping adds hold and
transition repair to the layout of the samples, and the third changes only
metal on the production layout. The steppings are listed below.

==========  ========  ===================================================
Stepping    Revision  Port overhead
==========  ========  ===================================================
Samples     0x01      unsigned, 0 to 255 bytes
Production  0x02      unsigned, 0 to 255 bytes
Metal ECO   0x03      two's complement, -128 to +127 bytes, charge
                      ``16 * max(L + OVERHEAD[p], 0)``
==========  ========  ===================================================

A ``TABLE`` 7 read returns the byte as written in every stepping.

The two-bank derivative ``hts_b2`` is a block of its own, built at the
function of the latest stepping. Software tells the blocks apart by
``ID`` bits 7:0 and the stepping by bits 15:8, as listed below.

==========  ==========  ========  ========================  ==========
Block       Stepping    Revision  Port overhead             ``ID``
==========  ==========  ========  ========================  ==========
``hts``     samples     0x01      unsigned                  0x48540104
``hts``     production  0x02      unsigned                  0x48540204
``hts``     metal ECO   0x03      two's complement          0x48540304
``hts_b2``  first       0x03      two's complement          0x48540302
==========  ==========  ========  ========================  ==========

5 Resets
========

5.1 Core reset
--------------

``rst_n`` asserts asynchronously and is released inside the block through a
two-stage synchronizer in ``clk``, which ``test_mode`` bypasses. It must stay
low for at least 4 ``clk`` cycles, with ``clk`` running.

While the core is in reset, ``chg_ready`` and ``sts_valid`` are low. After
the release, the initialization pass writes zero to every credit and
parameter row in 256 cycles, and ``chg_ready`` is first high exactly 258
cycles after the first ``clk`` edge at which ``rst_n`` is high (256 with
``test_mode`` high, which bypasses the synchronizer). The writes still in
the pipeline are forwarded to every later operation. Port credits, port parameters and overheads are zero too.
The first sweep word then reports row 0, and the sweep continues from there.
Every bucket is ineligible until it is configured.

A core reset alone leaves the AHB-Lite slave working. A ``CMD`` written while
the core is in reset or initializing is accepted and waits with BUSY high
until the pass ends, and is then performed. It takes the second charge slot
after the pass at the earliest, so ``chg_ready`` still first rises as given
above. An access that is in progress when ``rst_n`` asserts is either
completed before the reset, so the pass clears its row, or repeated after
the pass. Either way BUSY falls, and a read
returns either the row from before the reset or zero.

5.2 Fabric reset
----------------

``hresetn`` asserts asynchronously and is deasserted synchronously to
``hclk``, as AHB-Lite requires. It resets the registers of the slave
directly, so a transfer in the first cycle after its release is answered
normally. It must stay low for at least 4 ``hclk`` cycles.

A fabric reset alone leaves the core running and charges flowing. An
indirect access in progress when ``hresetn`` asserts is either performed
whole, with the row and data that it started with, or not at all, and in
either case before any access written after the reset. No other row
changes, and BUSY is low after the reset. ``RDATA_LO`` and ``RDATA_HI`` stay
zero until a read written after the reset completes.

5.3 Both resets
---------------

With both resets asserted together, at their minimum lengths or longer, the
block starts as from power-up, whatever state it held.
