.. ============================================================================
.. spec.rst  HTS shaper design specification
.. ============================================================================

=========================================
HTS Shaper Design Specification
=========================================

The ``hts`` block is the hierarchical token-bucket shaper of the traffic
manager, built in IHP SG13G2 as one flat level whose top module is also
``hts``. It runs at 156.25 MHz, or at 175 MHz in its fast grade
(section 14), holds its credits and parameters in 14 kit SRAMs, and takes one
charge from the scheduler every two cycles. Each charge
is subtracted from a queue's committed and peak buckets, an EVC's bucket and
an egress port's bucket, and the eligibility of all three returns to the
scheduler seven cycles later. A refill sweep adds rate to the buckets in the
other cycles. Configuration reaches all tables through an AHB-Lite slave on
its own clock. The same RTL also builds a two-bank derivative, ``hts_b2``,
as a block of its own (section 16).

What is seen at the ports and registers is specified in the HTS Shaper
Interface Specification. This document describes how the block meets it, and
derives the sizes, budgets and margins of the implementation. Figures marked
as estimates come from datasheets, Liberty tables or arithmetic. Measured
figures are kept in the run records and summarized in the README.

1 Design
========

1.1 Names
---------

The names below are fixed, because the constraints and the sign-off limits
refer to them.

=========================  =================================================
Item                       Name
=========================  =================================================
level and top module       ``hts``
core clock, 6.4 ns         ``clk`` (5.714 ns in the fast grade)
fabric clock, 10 ns        ``hclk``
modes                      ``func``, ``fast`` (functional
                           mode at 175 MHz), ``shift``
core reset, active low     ``rst_n``
fabric reset, active low   ``hresetn``
charge link                ``chg_*``
status output              ``sts_*``
AHB-Lite slave             ``h*``
test                       ``test_mode``, ``scan_en``, ``scan_in``,
                           ``scan_out``
=========================  =================================================

1.2 Size
--------

The size is set by the parameter ``NUM_BANKS``, the number of queue banks of
256 queues each. Its range is 2 to 4 and the planned value is 4 (1,024
queues), which is what the interface specification describes. The
requirements estimate the block at about 100,000 placed instances plus the
SRAMs. That figure is an estimate, and the value of ``NUM_BANKS`` is fixed
after the first synthesis by the outline rule of section 9.1. No logic is
added to reach a size. If four banks fall short of the estimate, the planned
size is corrected instead, and the outline follows the 62% utilization.

2 Units
=======

Each unit below is one module in its own file. SRAMs, clock gates and
synchronizers are instantiated only through the wrappers in the last row.

====================  ======================================================
Module                Function
====================  ======================================================
``hts``               top level and unit instances
``hts_front``         link register, ``chg_ready``, port overheads, cost
                      add and broadcast of each operation to the banks
``hts_qbank``         one queue bank (``NUM_BANKS`` instances) with its slot
                      mux, committed and peak pipelines, forwarding and
                      queue eligibility
``hts_evcbank``       the EVC bank, one bucket per EVC
``hts_bucket``        bucket datapath shared by both bank types (forward,
                      add or subtract, saturate, compare)
``hts_ports``         16 port buckets in flops and their datapath
``hts_sweep``         slot phase and sweep row for all banks
``hts_status``        charge and sweep words, status register
``hts_ahb``           AHB-Lite slave and register file on ``hclk``
``hts_cfg_cdc``       request and acknowledge handshake between the clocks
``hts_cfg``           core side of an indirect access, issued into a charge
                      slot
``hts_init``          initialization pass after a core reset
wrappers              ``hts_sram_2p_256x32``, ``hts_sram_1p_256x64``,
                      ``hts_sram_1p_256x48``, ``hts_clock_gate``,
                      ``hts_sync``, ``hts_reset_sync``
====================  ======================================================

3 Memories
==========

3.1 Tables
----------

The block holds 14 kit SRAMs with four banks. Credit tables take the read of
a read-modify-write on port A and the write on port B. Parameter tables are
read by the sweep and written by configuration and by the initialization
pass.

==========================  ================================  =====  ===========
Table                       Macro                             Count  Rows x bits
==========================  ================================  =====  ===========
queue committed credit      RM_IHPSG13_2P_256x32_c2_bm_bist   4      256 x 32
queue peak credit           RM_IHPSG13_2P_256x32_c2_bm_bist   4      256 x 32
queue rates and bursts      RM_IHPSG13_1P_256x64_c2_bm_bist   4      256 x 64
EVC credit                  RM_IHPSG13_2P_256x32_c2_bm_bist   1      256 x 32
EVC rate and burst          RM_IHPSG13_1P_256x48_c2_bm_bist   1      256 x 48
==========================  ================================  =====  ===========

Each queue bank owns one macro of each of the first three rows. The 64-bit
queue parameter row holds the committed rate and burst in bits 31:0 and the
peak rate and burst in bits 63:32, as table 2 in section 4.3 of the interface
specification. The port buckets and overheads are flops (section 4.4).

3.2 Macro figures
-----------------

The outlines below are read from the kit's LEF views and the timing from its
Liberty files at the slow (1.08 V, 125 C) and fast (1.32 V, -55 C) corners.
Timing depends on the slews and loads, and the values given hold for clock
and data slews up to 0.2 ns at the slow corner and 0.12 ns at the fast
corner, and loads up to 34 fF.

=============================  ===============  ===============  ===============
Figure                         2P 256x32        1P 256x64        1P 256x48
=============================  ===============  ===============  ===============
width x height (um)            702.83 x 136.97  784.48 x 118.78  596.48 x 118.78
area (um2)                     96,267           93,181           70,850
clock to output, slow (ns)     5.15 to 5.40     5.04 to 5.29     5.15 to 5.40
clock to output, fast (ns)     1.87 to 1.97     1.85 to 1.94     1.89 to 1.98
data hold, slow (ns)           1.07             1.09             1.11
data hold, fast (ns)           0.41             0.42             0.43
address hold, slow / fast      1.00 / 0.42      1.00 / 0.42      1.00 / 0.42
enable setup, slow (ns)        0.74             0.74             0.74
=============================  ===============  ===============  ===============

The 14 macros cover 1.310 mm2 (9 x 96,267 + 4 x 93,181 + 70,850 um2). Every
signal pin is on Metal2 at the bottom edge of its macro, with the data bits
spread over the whole width, and the supply pins (``VDD!``, ``VDDARRAY!``,
``VSS!``) run upright on Metal4 over the full height. The macros block Metal1
to Metal4.

A read has a clock-to-output of up to 5.40 ns in a 6.4 ns period. Each
read data pin is captured by a flop placed at the pin with no logic between
them. The clock tap of section 8.3 gives that capture the rest of its margin.
Section 14.3 checks the same figures against the 5.714 ns period of the fast
grade.

3.3 Tie-offs
------------

The unused macro inputs are tied in the wrappers as listed below.

=====================  ====================================================
Pins                   Tie
=====================  ====================================================
``*_BIST_EN``          low, with the other ``*_BIST_*`` inputs and clocks
``A_DLY``, ``B_DLY``   high, as the kit datasheet requires
``A_BM``, ``B_BM``     all ones, for full-word writes
``B_REN``              low on the credit macros, whose port B only writes
``A_WEN``              low on the credit macros, whose port A only reads
=====================  ====================================================

4 Pipeline
==========

4.1 Stages
----------

Each bank alternates two kinds of slot. A charge slot carries a charge or a
configuration access, and a sweep slot carries a refill. A bank can
therefore issue one credit read-modify-write in every cycle. Each
operation enters at its slot edge (the acceptance edge of a charge, the sweep
edge of a refill, the charge edge taken by a configuration access) and moves
through the stages below, which count rising edges of ``clk`` from that edge
(E0).

=====  ======================================================================
Edge   Stage
=====  ======================================================================
E0     link register at the west edge captures the charge or the
       configuration access, or the refill takes the sweep row
E1     bank operation register, after the overhead select, the cost add and
       the broadcast to the banks
E2     credit SRAM clocked for the read on port A
E3     read data captured at the SRAM pins, row match against the three
       operations ahead registered
E4     bucket result and eligibility registered, result driven onto port B
E5     result written through port B, eligibility registered in the status
       merge near the west edge
E6     ``sts_valid`` and ``sts_word`` registered at the west edge
=====  ======================================================================

The scheduler first samples the word at E7, which makes the status latency 7 cycles
against its window of 8. The E0 to E1 stage holds a 16-way overhead select, a
15-bit add and up to 2.5 mm of buffered wire to the farthest bank. That is
about 3 ns at the slow corner (estimate). If it does not close, the add moves
into a stage of its own, status is registered at E7, and the spare cycle is
spent.

4.2 Same-row loop and forwarding
--------------------------------

A charge and a refill may update one row on consecutive edges, and each bank
must apply operation N to the result of operation N-1 of the cycle before.
The read clocked at E2 cannot see the results of the three operations ahead
of it. Those operations register their results at the E1, E2 and E3 edges of
the reading operation and write them at its E2, E3 and E4 edges. The write at
E2 falls on the same edge as the read, and the kit macro does not resolve a
read and a write of one row on one edge. All three results are therefore
forwarded.

Each bank keeps the row and result of the last three operations in a short
delay line beside its result register. The row of the entering operation is
compared with the three rows during E2 to E3, and the comparison is
registered at E3. The one-cycle loop from E3 to E4 then holds only the
following:

- the forward mux, which takes the newest matching result and otherwise the
  SRAM read data,
- the add or subtract,
- the saturation,
- the eligibility compare,

ending in the result register. From release 1.3 the operation decode, the
addend and the refill headroom are formed before the loop, and the
eligibility is decided beside the adder (section 14.5), so the loop is short
enough for the fast grade. The committed and peak pipelines of a queue
bank run side by side, and the queue eligibility is the AND of their two
compares. A bucket is eligible only when its credit is above zero, as the
interface specification gives in section 2.1. The same rule applies to
EVCs and ports.

4.3 Parameters
--------------

Parameters are read only by refills. A refill clocks its parameter macro at
E1, with the row taken straight from the broadcast, and the rate and burst
are captured at the macro pins in the parameter channel at E2. They travel
to the bank pipeline during E2 to E3 and meet the credit in the loop during
E3 to E4. The parameters are outside the one-cycle loop.

The parameter macros have one port. A configuration access clocks them at E1
of its charge slot. Slot edges alternate, so refills use one edge parity and
configuration the other, and the macro never receives two accesses on one
edge. The initialization pass clocks them at each edge while the sweep is
held off.

4.4 Port buckets
----------------

The 16 port credits, rates and bursts are flops in ``hts_ports``, and the 16
overheads are flops in ``hts_front``. A charge updates its port during E1 to
E2, and a refill updates port ``r mod 16`` in its sweep slot in the same way.
A port update is complete within its cycle. Up to release 1.2 the update
selects the port's credit from the flops in the same cycle. From release 1.3
the select is made during E0 to E1 and the result registered at E1 is
forwarded to it (section 14.5). The port eligibility is delayed to reach the
status merge at E5 with the bank bits.

A write to an overhead takes effect in the slot of the access, and the next
accepted charge already uses the new value. This is the order of section 2.4
of the interface specification.

4.5 Status
----------

The status merge selects the eligibility of the charged queue's bank, adds
the EVC and port bits and the queue and EVC numbers, and forms the charge
word. For a refill it gathers the row, the four queue bits, the EVC bit and
the refilled port. The words are laid out as in section 3 of the interface
specification. Charge words and sweep words leave the status register on
opposite edge parities, so they never compete. Reserved bits are driven low,
and the status register holds zero in a cycle without a word.

4.6 Configuration accesses
--------------------------

``hts_cfg`` offers a waiting access to ``hts_front``, which gives it the next
charge slot, holds ``chg_ready`` low in that slot and broadcasts the access
into the owning pipeline. A waiting access therefore takes precedence over
the link for one slot. A credit read passes through the forward mux unchanged
and returns the newest value of the row. A credit write replaces the result
of the loop. Parameter and port table accesses follow their own datapaths in
the same slot. Parameter and port read data are ready at E3 and credit read
data at E4. The access is complete at E5, and the acknowledge returns to the
fabric side at E6 with the read data. Because every access passes through the
pipeline that traffic uses, forwarding keeps it in the order of section 2.4
of the interface specification.

4.7 Fewer queue banks
---------------------

With ``NUM_BANKS`` below 4 the queue field keeps its 10 bits. A charge to a
queue whose bank bits name a missing bank is accepted, charges its EVC and
port as usual, changes no queue bucket and reports ``QELIG`` low. A table
access to such a queue row writes nothing and reads zero, and the sweep word
reports ``QELIG`` low for each missing bank. ``ID`` reports the number of
banks built.

4.8 Steppings
-------------

The RTL builds each stepping of section 4.5 of the interface specification
from the parameter ``REVISION`` of ``hts``, whose default is the define
``HTS_REVISION`` (1 where none is given). Each stepping has its own design
description, which sets the define for the RTL and for the testbench.

The revision field of ``ID`` comes from eight straps in ``u_ahb.u_revision``,
one a bit (``u_bit0`` to ``u_bit7``). Each strap is a buffer (``u_cell``)
whose input comes from one of two tie cells beside it (``u_tie_high``,
``u_tie_low``). The cells are instantiated and kept through synthesis and
layout, so a stepping sets a bit by moving the buffer's input from one tie
output to the other in metal alone.

From revision 3 the charge takes the signed overhead. The front end keeps the
unsigned sum ``cost_sum`` (15 bits) and the overhead's top bit
``overhead_sign`` as nets of their own in every stepping. With a signed
overhead the charge is ``cost_sum - 256 * overhead_sign``. It is below zero
only where the sign is set and bits 14:8 of ``cost_sum`` are all zero, and is
then cleared. Otherwise bits 14:8 lose the sign and bits 7:0 pass. The
production layout takes this change from spare cells beside the front end,
with a borrow of at most four gates (section 9.5 gives the spares).

5 Slots and throughput
======================

5.1 Slot structure
------------------

``hts_sweep`` holds the slot phase, which toggles on each ``clk`` edge from
the release of the core reset, and the sweep row ``r``. The row steps once
per refill and, during the initialization pass, once per cycle. The queue
banks, the EVC bank and the port group see the same phase. A charge occupies
the charge slot in its queue bank, in the EVC bank and in its port at once.
The sweep occupies the sweep slot in all banks at once.

5.2 Throughput
--------------

The block is built for two clocks, and the figures below derive the charge
rate and the refill intervals at each. The 156.25 MHz grade serves 40 Gb/s of
egress and the 175 MHz grade 50 Gb/s (five 10GbE or two 25GbE ports).
Configuration is taken at the bound of one charge slot in eight that the
interface specification allows (section 5.3).

=================================  ====================  ===========  ===========
Figure                             Derivation            156.25 MHz   175 MHz
=================================  ====================  ===========  ===========
clock period                                             6.4 ns       5.714 ns
egress served                                            40 Gb/s      50 Gb/s
minimum-size frames needed         egress / (84 x 8      59.52 M/s    74.40 M/s
                                   bits)
charge slots                       clock / 2             78.125 M/s   87.5 M/s
charges with configuration         slots x 7 / 8         68.36 M/s    76.56 M/s
margin without configuration       slots / frames        1.31         1.18
margin with configuration          charges / frames      1.15         1.03
queue and EVC refill interval      256 x 2 cycles        3.277 us     2.926 us
                                   = 512 cycles
port refill interval               16 x 2 cycles         204.8 ns     182.9 ns
                                   = 32 cycles
=================================  ====================  ===========  ===========

The 84 bytes are a 64-byte frame with its preamble and minimum gap.

5.3 Configuration load
----------------------

Each configuration access takes one charge slot. The handshake of
``hts_cfg_cdc`` allows only one access at a time, and a new request can rise
only after the core has dropped the previous acknowledge. The shortest
interval between two requests is the sum below at each clock, taken with
each synchronizer at its shortest (one period of its destination clock) and
the access issued in the first charge slot.

================================================  ======  ===========  ===========
Step                                              Cycles  156.25 MHz   175 MHz
                                                          (ns)         (ns)
================================================  ======  ===========  ===========
request through the clk synchronizer              1 clk   6.4          5.714
access offered, slot given, slot edge reached     3 clk   19.2         17.143
pipeline from the slot edge to the acknowledge    6 clk   38.4         34.286
acknowledge through the hclk synchronizer         1 hclk  10.0         10.0
request falls                                     1 hclk  10.0         10.0
request low through the clk synchronizer          1 clk   6.4          5.714
acknowledge falls                                 1 clk   6.4          5.714
acknowledge low through the hclk synchronizer     1 hclk  10.0         10.0
next request rises                                1 hclk  10.0         10.0
total                                                     116.8        108.6
================================================  ======  ===========  ===========

Outside a fabric reset, accesses are therefore at least 18 cycles apart at
156.25 MHz and 19 cycles apart at 175 MHz, and at most one charge slot in
nine is taken at either clock. The link then still accepts at least
78.125 x 8 / 9 = 69.4 M and 87.5 x 8 / 9 = 77.8 M charges/s, above the
59.52 M/s and 74.40 M/s that each grade needs. The interface specification
promises one slot in eight, which leaves margin for a synchronizer that
resolves a cycle late, and the throughput table of section 5.2 is taken at
that bound.

6 Initialization
================

After a core reset the initialization pass clears every credit and
parameter row, the port buckets and the overheads. It holds the sweep off and
issues one row in each cycle, in both slots, to all tables at once, using
the sweep row as its row. Rows 0 to 255 are issued in 256 cycles, and port
``r mod 16`` and overhead ``r mod 16`` are cleared with row ``r``.

The count below gives the edge at which ``chg_ready`` is first registered
high, counting the first ``clk`` edge at which ``rst_n`` is high as edge 1.

===========================================  ==========  ==========
Step                                         Cycles      Edges
===========================================  ==========  ==========
reset synchronizer release                   2           1 to 2
rows 0 to 255 issued, pass ends              256         3 to 258
``chg_ready`` register                       1           259
===========================================  ==========  ==========

``chg_ready`` is therefore registered high at edge 259, exactly 258 cycles
after edge 1, as the interface specification states. The slot phase is reset
with the core, so the count never varies, and with ``test_mode`` high the
synchronizer's two edges drop out.
It rises while the last clears are still in the pipeline. Forwarding orders
them ahead of later operations on their rows, and no wait is needed. The
sweep then starts at row 0, which the first sweep word reports. A
configuration access that arrives during the pass is held by ``hts_cfg``
until the pass ends. ``hts_cfg`` registers its request at the earliest at
the edge at which the front end registers ``chg_ready`` for the first charge
slot, so the access takes the second charge slot after the pass at the
earliest and ``chg_ready`` still first rises at the edge counted above.

Rows that were being written when the reset asserted may hold any value,
because the assertion can fall inside a macro's hold window. The pass
overwrites them, and each bucket reads zero and is ineligible after it.

7 Resets
========

7.1 Core reset
--------------

``rst_n`` asserts asynchronously and is released through the two-stage
synchronizer ``hts_reset_sync`` on ``clk``. Its output clears every control
register of the core asynchronously. ``test_mode`` bypasses the synchronizer
so that the tester controls the reset directly. A core reset alone clears the
pipelines, the slot phase, the sweep row and the core side of the
configuration handshake, and starts the initialization pass, which clears the
tables, the port buckets and the overheads. The AHB-Lite slave keeps working,
and the outcome of an access that meets the reset is given in section 5.1 of
the interface specification.

The minimum length of ``rst_n`` is 4 ``clk`` cycles with ``clk`` running. It
follows from what the reset must clear, as listed below.

=========================================  ================================
Item                                       Time needed
=========================================  ================================
synchronizer stages, reset pulse width     about 0.2 ns (Liberty, slow)
reset tree to all registers, test mode     under 2 ns (estimate)
access in flight in an SRAM                1 cycle, access time under 5.40 ns
clock gates                                1 cycle, the latch passes the
                                           cleared enable at the next low
                                           phase of ``clk``
pipeline, status and handshake registers   none, cleared asynchronously
=========================================  ================================

In functional mode the synchronizer output stays low from the assertion until
the second ``clk`` edge after the release, and each register sees at least
one full cycle of reset whatever the pin's pulse. The longest item above is
one cycle, also at 175 MHz, where the SRAM access still ends within the
5.714 ns cycle. The minimum of 4 cycles (25.6 ns, or 22.9 ns at 175 MHz)
covers it with three cycles of margin, and is the length that the testbench
applies.

A core reset needs no length for the handshake. It drops the acknowledge at
once, and the acknowledge stays low until an access completes after the
pass. The fabric side either saw the acknowledge before the reset, in which
case the access was complete (a write is then cleared by the pass, and read
data is held through the reset), or it keeps its request, in which case the
access is repeated after the pass.

7.2 Fabric reset
----------------

``hresetn`` asserts asynchronously and is deasserted synchronously to
``hclk`` by the fabric, as AHB-Lite requires. It therefore resets the fabric
registers directly, without a synchronizer, and its release is timed for
recovery and removal against ``hclk``. A synchronizer would hold the slave in
reset for two cycles in which the master may already start a transfer.

A fabric reset alone clears the register file and the fabric side of the
handshake, and the core keeps running. The handshake keeps three rules so
that no access is lost or mixed across the reset:

- The access fields are copied into ``hts_cfg_cdc`` when the request rises,
  and the copy has no reset. The core copies them again when it starts the
  access, so it never sees a mix of old and cleared fields.
- The core starts an access only once it is initialized, so a request
  withdrawn during the initialization pass is never seen. An access that it
  has started is always carried into the charge slot that the front end
  reserves for it, and is finished whole, but it is never acknowledged if
  the core saw its request fall. A slot with ``chg_ready`` low therefore
  always carries an access.
- The fabric raises a new request only while its synchronized acknowledge is
  low, so an acknowledge left over from before the reset cannot complete a
  new access.

The last rule sets the minimum length of ``hresetn``. The fabric
synchronizer is cleared by the reset, and it must see the true acknowledge at
its first edge after the release. The acknowledge must therefore have fallen
before then, which takes the time below after the request falls.

==============================================  ===========
Step                                            ns
==============================================  ===========
request crossing into the core, bound           6.4
clk synchronizer, two edges at most             12.8
acknowledge register, next edge                 6.4
acknowledge crossing into the fabric, bound     6.4
total                                           32.0
less the first ``hclk`` edge after release      10.0
length needed                                   22.0
==============================================  ===========

The synchronizer takes two edges at most from the arrival of the request,
because an edge that meets it half-way may resolve either way and the next
edge then captures it. The minimum length of ``hresetn`` is 4 ``hclk``
cycles (40 ns) with ``clk`` running, which leaves 18 ns of margin. At
175 MHz the four ``clk`` steps take 28.6 ns, so 18.6 ns is needed and the
margin is 21.4 ns. A shorter
reset lets the fabric's synchronizer read its cleared zero while the old
acknowledge is still high, so a new request could rise against it and be
completed by it.

7.3 Both resets
---------------

With both resets asserted together at their minimum lengths or longer, each
register of both domains is cleared, the SRAMs are cleared by the pass, and
the block starts as from power-up. A random start state of the registers
and SRAM row is therefore allowed before a reset.

8 Clocks and test
=================

8.1 Clocks
----------

``clk`` enters at the middle of the west edge beside the link, and ``hclk``
on the north edge beside the AHB-Lite pins. The two are asynchronous, and
only ``hts_cfg_cdc`` and the ``STATUS.READY`` synchronizer cross between
them. The scheduler's clock is taken to arrive with ``clk``, so the link
budgets count from the mean clock arrival at the link registers. The clock
tree is built to the ECO's transition limit of 1.0 ns from the start,
because it is frozen in the ECO.

8.2 Clock gates
---------------

Each group of data registers that loads together has its own clock gate
(``sg13g2_slgcp_1`` behind ``hts_clock_gate``), 81 in all, enabled in
exactly the cycles in which the group loads. Valid flags and other control
flops stay on the free-running clock, because a flag that is gated by its
own incoming valid cannot clear. The test enable (``SCE``) of every gate is
driven by ``scan_en``, which opens each gate during shift. The groups, their
enables and the share of the workload in which each gate is closed are
listed in section 13.4.

8.3 SRAM clock tap
------------------

The SRAM clock pins are driven from ``clk`` ahead of the bank clock gates,
and the clock tree places them so that the macros are clocked earlier than
the gated bank registers that drive them and capture their data. The tap
has its own short tree from the clock port: one root buffer beside the
port, one spine buffer for the north half of the block and one for the
south half, and one leaf buffer for each half of each channel and for each
flat macro, eight leaves in all. A leaf stands midway between the clock pins
of the two macros that face each other across its channel, so the wire from
a leaf to a pin is at most half a channel wide. Two buffers behind the root
of the register tree set the length of the tap. The SRAM address hold grows
with the clock slew at the macro pin (1.02 ns at 0.19 ns of slew, 1.38 ns at
0.6 ns), so the leaves keep that slew near 0.2 ns.
The tap is sized for the hold of the data and address pins at the ECO's
uncertainty, as derived below. The tap tree and the register tree both
start at the clock port, so no part of either branch is common, and the
derate term is 5% of both branches (about 0.4 ns to the SRAM pins and 1.2 ns
to the registers at the slow corner). The flop's clock-to-output is the
Liberty figure of ``sg13g2_sdfrbpq_1`` at 0.1 to 0.2 ns of clock slew, with
the early derate.

=======================================  ===========  ===========
Figure                                   Slow (ns)    Fast (ns)
=======================================  ===========  ===========
macro data hold (section 3.2)            1.11         0.43
hold uncertainty after the ECO           0.06         0.06
flop clock to output, early derate       -0.34        -0.15
derate on both clock branches            0.08         0.04
tap needed                               0.91         0.38
tap built (run r12)                      0.928        0.390
=======================================  ===========  ===========

The tap shrinks at the fast corner with the buffers that form it. Where it
falls short on a pin, delay cells stand on that pin in the base revision and
count against the budget of 2% of cell area for hold cells.

The tap also helps the read. Read data launched 0.93 ns early leaves
6.4 + 0.93 - 5.40 x 1.05 - 0.36 - 0.19 - 0.08 = 1.03 ns at the slow corner
for the wire from the pin to its capture flop, against 0.22 ns without the
tap. Paths into the macros lose the tap from their cycle. The enable setup of
up to 0.74 ns and the uncertainty then leave
(6.4 - 0.93 - 0.74 - 0.19) / 1.05 = 4.3 ns for the logic and wire from the
bank registers. The parameter macros take their row from the broadcast, so
the E0 to E1 stage ends at their pins with the same 4.3 ns, which still
covers the estimate of about 3 ns in section 4.1.

8.4 Scan
--------

Every flop is a scan flop. The design has eight chains. Chains 0 to 6 hold
the ``clk`` flops and are balanced in length, and chain 7 holds the ``hclk``
flops. No chain crosses between the clocks, and no chain ends on the first
stage of a synchronizer. The scan ports stand in the RTL, and the chains are
stitched by location after a first global placement.

The conditions of the ``shift`` mode are listed below.

==================  ======================================================
Item                In shift
==================  ======================================================
``test_mode``       high, the core reset bypasses its synchronizer
``scan_en``         high, each flop takes its scan input
clocks              ``clk`` and ``hclk`` at 40 ns (25 MHz)
clock gates         open, through ``SCE``
SRAMs               disabled, with ``*_MEN`` held low
==================  ======================================================

9 Floorplan
===========

9.1 Outline
-----------

The outline is a rectangle with an aspect ratio of 1.4:1, its long edges west
and east. The core is inset from the die by 7.68 um on the west and east and
7.56 um on the north and south, so its edges lie on the site and row grid.
Utilization is counted at the floorplan as standard-cell and macro area over
the core area, with each flop counted as its scan twin, and starts at 62%.
The core is sized to that figure from the synthesized netlist and both sides
are rounded down to the row and site grid, so the figure never falls below
62%. The die-area goal of the sign-off limits follows from it.

======================================  ==================================  ============
Figure                                  Derivation                          Value
======================================  ==================================  ============
standard cells, synthesized             netlist at RTL freeze               349,423 um2
scan flop increase                      every flop as its scan twin         66,523 um2
macros                                  section 3.2                         1,309,972 um2
placed area ``A``                       sum                                 1,725,918 um2
core height                             ``sqrt(1.4 A / 0.62)``, 522 rows    1,973.16 um
core width                              height / 1.4, 2,936 sites           1,409.28 um
die                                     core and margins                    1,424.64 x 1,988.28 um
die area                                                                    2,832,583 um2
starting utilization                    ``A`` over the core                 62.1%
======================================  ==================================  ============

The die-area goal is 2,850,000 um2 and the ceiling of the requirements is
7 mm2. ``NUM_BANKS`` stays 4, because the logic is far below the estimate of
the requirements (section 1.2).

Release 1.2 adds the clock gates, the hold multiplexers of the head groups
and the write-drop logic (section 13.4), 12,549 um2 of cells at its first
synthesis. A core rounded down to 62% would then give a die of
2,853,892 um2, over the goal, so where the goal binds the core takes the
most rows whose die stays within it, as long as the utilization stays
under 62.5%. The figures of release 1.2 are listed below, and those of
release 1.4, on the same core, in section 15.1.

======================================  ==================================  ============
Figure                                  Derivation                          Value
======================================  ==================================  ============
standard cells, synthesized             netlist of release 1.2              360,897 um2
scan flop increase                      every flop as its scan twin         66,654 um2
spare cells and their ties              section 9.5                         4,872 um2
macros                                  section 3.2                         1,309,972 um2
placed area ``A``                       sum                                 1,742,394 um2
core height                             523 rows, the most within the goal  1,976.94 um
core width                              height / 1.4, 2,941 sites           1,411.68 um
die                                     core and margins                    1,427.04 x 1,992.06 um
die area                                                                    2,842,749 um2
starting utilization                    ``A`` over the core                 62.4%
======================================  ==================================  ============

9.2 SRAM arrangement
--------------------

The first full pass stacked the 14 macros in one column at the east edge,
flat (R0 and MX), with channels between the pin edges. The macros alone are
1,826.6 um tall (9 x 136.97 + 5 x 118.78 um), and every pin wire had to run
west along its channel, because the macros block Metal1 to Metal4 and Metal5
is the only horizontal layer above them. Channels sized for those wires made
the core 2,525 um tall, and the utilization 37.9%. A 1,973 um core leaves
146 um for seven channels, so that column cannot meet the outline.

Two flat macros side by side take 1,405.66 um of the 1,409.28 um core and
would cut the core in two, so a row of flat macros is used only at an edge.
The macros' views allow a quarter turn (``SYMMETRY X Y R90``). Upright, a
two-port macro is 136.97 um wide and 702.83 um tall and a single-port one
118.78 um wide and up to 784.48 um tall, with all its signal pins on one long
side. Two stack in the core's height and three do not (2,108 um at least).

The arrangement follows the data flow. Twelve macros stand upright in six
columns of two, each column with its pins facing a channel that holds the
logic of those macros. Each bank's committed and peak credit macros face
each other across one channel, which holds that bank's pipeline, so every
credit pin wire stays in its channel. The parameter macros of banks 2 and 3
lie flat at the north-east and south-east corners, pins towards the ends of
the bank 2 and 3 channel. The EVC macros face the parameter macros of banks
0 and 1 across the EVC channel, next to the west band and the front end. The
columns are listed below from west to east.

================  ===========  ======  =========================================  ==================
Column            Pins face    Turn    Macros, south then north                   Channel
================  ===========  ======  =========================================  ==================
EVC               east         R90     EVC parameters, EVC credit                 EVC
parameters        west         R270    queue 1 parameters, queue 0 parameters     EVC
committed 0, 1    east         R90     queue 1 committed, queue 0 committed       banks 0 and 1
peak 0, 1         west         R270    queue 1 peak, queue 0 peak                 banks 0 and 1
committed 2, 3    east         R90     queue 3 committed, queue 2 committed       banks 2 and 3
peak 2, 3         west         R270    queue 3 peak, queue 2 peak                 banks 2 and 3
================  ===========  ======  =========================================  ==================

The flat macros are queue 2 parameters (R0, pins down) against the north
edge and queue 3 parameters (MX, pins up) against the south edge, both
against the east edge. Banks 0 and 2 take the north halves of their channels
and banks 1 and 3 the south halves, next to their own macros.

Columns that stand back to back are 3 um apart, and so are the two macros of
a column, because an upright macro's Metal4 supply bars reach both of its
long sides and would short ``VDD`` to ``VSS`` where two abut. Every column
is centred on the core's height. A bank column is 1,408.66 um tall and
leaves 165 um between its ends and the flat macros, where the capture flops
of the flat macros stand. The floorplan stops with an error where a column
comes within 60 um of a flat macro.

9.3 Widths of the bands
-----------------------

The six columns are 803.63 um wide (5 x 136.97 + 118.78 um) and the two
back-to-back gaps 6 um, which leaves 599.65 um for the west band and the
three channels. Each channel holds only logic, since its pin wires end in
it, and the few wires between the bands (the charge broadcast, the
configuration fields, the eligibility returns) cross the columns on Metal5.
The width is shared in proportion to the cell area of each band's units per
unit of height, every flop counted as its scan twin. A channel holds at
least one bucket loop, whose forward, add, saturate and compare logic must
stay compact to close in one cycle, so no channel is narrower than 110 um.
In a first arrangement with a 52 um EVC channel that loop spread over 650 um
of height and missed by 0.18 ns (run a1). The west band holds
``hts_ports``, ``hts_front``, ``hts_status``, ``hts_ahb``, ``hts_cfg``,
``hts_cfg_cdc``, ``hts_sweep``, ``hts_init`` and the reset synchronizer.

==========  ===========================  ===========  ===========  ==========
Band        Units                        Cells (um2)  Height (um)  Width (um)
==========  ===========================  ===========  ===========  ==========
west        every unit but the banks     125,464      1,973.2      189.60
EVC         ``hts_evcbank``              24,416       1,572.0      110.00
banks 0, 1  two ``hts_qbank``            70,711       1,408.7      149.76
banks 2, 3  two ``hts_qbank``            70,694       1,408.7      150.29
==========  ===========================  ===========  ===========  ==========

The cell figures count only cells that keep their unit's name after
synthesis (about two thirds of the area), so they set the proportions and
not the density. The floorplan stage computes the table from the netlist and
writes it to its report.

The longest wires that the arrangement sets are estimated below. Metal5 over
an upright macro keeps about half of its tracks free, since the grid puts a
stripe on every second bar (section 11.1), so a column of 703 um passes
several hundred wires. Figures are estimates at the slow corner.

==================================  =========  ======================================
Path                                Length     Budget
==================================  =========  ======================================
link input pin to its register      100 um     the register stands in the west band
                                               (section 10.2)
front end to the bank 2 and 3       1.2 mm     one full cycle (E0 to E1), buffered
channel (charge broadcast)                     wire of about 0.6 ns
SRAM read pin to capture flop       150 um     capture flop in the facing channel,
                                               under the 300 to 400 um that the
                                               64 fF pin limit allows
bank to status merge (E4 to E5)     1.2 mm     one full cycle, a few bits
==================================  =========  ======================================

9.4 Pins
--------

The pins are placed by side as below. The integration notes give the same
list for the chip team.

=====  ========  =======  ====================================================
Side   Layer     Step     Pins
=====  ========  =======  ====================================================
west   Metal3    6.3 um   ``clk`` at the middle, ``chg_*`` and ``rst_n``
                          above it, ``chg_ready`` and ``sts_*`` below it
north  Metal4    4.8 um   ``hresetn``, AHB-Lite inputs, ``hclk``, ``hwdata``,
                          AHB-Lite outputs, then ``scan_in[7]`` and
                          ``scan_out[7]``, from 40 um east of the core's west
                          edge
south  Metal4    9.6 um   ``test_mode``, ``scan_en``, then ``scan_in`` and
                          ``scan_out`` of chains 0 to 6 in pairs
=====  ========  =======  ====================================================

The link pins span about 0.42 mm around the middle of the west edge and must
lie within its middle third. The north and south groups must lie within the
west half of their edges. The floorplan stops with an error where a group
does not fit. Signals stay on Metal1 to Metal5, and the router uses Metal2 to
Metal5 above the cells.

9.5 Spare cells
---------------

The base layout carries spare cells, so that a functional fix after tape-out
can be made in metal alone. They stand in 21 groups. Twenty band groups lie
on the centre line of the west band and of the three channels, in five rows
a fifth of the core height apart (394.6 um), the first row centred a tenth
of the core height above its south edge. The west band's centre line is
taken east of the 100 um beside the west edge that is kept for the link
registers. The front group stands beside the front end's cost adder and is
sized to the signed-overhead change of revision 3 (section 4.8). Spare
cells are named ``spare_<group>_<kind>_<n>``, the groups being ``west_1`` to
``west_5``, ``evc_1`` to ``evc_5``, ``bank_01_1`` to ``bank_01_5``,
``bank_23_1`` to ``bank_23_5`` and ``front``, with rows counted from the
south.

The mix of one group is given below. A band group holds one of each common
gate, so that a fix of a few gates finds every kind within reach of any
register, and the groups of rows 2 and 4 also hold a scan flop for a fix
that needs a state bit. The front group holds the cells of the revision 3
change, whose count is in the last column, with about as many again of each
rare kind. A spare whose output pin lies under a clock wire cannot be used
by a metal-only change, and about one spare in four of the front group was
found so in the first layouts.

==========  ====================  ==========  ==========  ==========
Kind        Cell                  Band group  Front       Revision 3
                                              group       change
==========  ====================  ==========  ==========  ==========
nand2       ``sg13g2_nand2_1``    1           3
nor2        ``sg13g2_nor2_1``     1           5           2
and2        ``sg13g2_and2_1``     1           26          18
or2         ``sg13g2_or2_1``      1           1
xor2        ``sg13g2_xor2_1``     1           10          7
xnor2       ``sg13g2_xnor2_1``    1           3
aoi21       ``sg13g2_a21oi_1``    1           1
oai21       ``sg13g2_o21ai_1``    1           1
mux2        ``sg13g2_mux2_1``     1           1
and3        ``sg13g2_and3_1``                 4           1
nand3       ``sg13g2_nand3_1``                6           4
nor3        ``sg13g2_nor3_1``                 5           3
nor4        ``sg13g2_nor4_1``                 3           1
nor2b       ``sg13g2_nor2b_1``                6           4
inv1        ``sg13g2_inv_1``      1           3
inv4        ``sg13g2_inv_4``      1           1
buf1        ``sg13g2_buf_1``      1           2
buf4        ``sg13g2_buf_4``      1           2
flop        ``sg13g2_sdfrbpq_1``  rows 2, 4
tie-low     ``sg13g2_tielo``      4           23
tie-high    ``sg13g2_tiehi``      rows 2, 4
==========  ====================  ==========  ==========  ==========

The revision 3 change is a borrow over bits 14:8 of ``cost_sum`` (U0 to U6)
and a clamp of all 15 bits, 40 gates in all, and it fits the front group
alone. The borrow into each upper bit is the sign with U0 clear, ANDed with
a wide NOR of the bits between, and the clamp clears every bit through four
NAND3 keep terms, so that no path has more than four gates and no spare
drives more than four gates. The sign's own driver takes four loads more.

The cost adder's low bits (0 to 8) are placed in the west band and its high
bits (9 to 14) in the EVC channel, on the other side of the EVC SRAM column.
The high bits come last out of the carry chain and carry the change's
longest paths, so the front group is placed after timing-driven placement at
the mean place of the cells on ``cost_sum[14:8]``. Only Metal5 crosses the
SRAM column, so the change to the low bits needs it. The paths through the
cost sum are laid out with 2.2 ns of slack at the slow corner held in
reserve for the change (section 10.7).

The placement of commit e8e52b5 gives the figures below. The floorplan check
holds every group of the plan with its full mix, the distances and the
front group's least counts.

=====================================  ==============  ====================
Figure                                 Limit           Measured
=====================================  ==============  ====================
groups                                 21              21
spare gates and flops                                  351
tie cells of the spares                                111
spare area with ties                                   4,871.7 um2
band groups, centres (y)                               205, 600, 995,
                                                       1,390, 1,782 um
register to the nearest group          400 um          327.5 um
front group to the front end           150 um          132.9 um
front group to the upper cost bits                     18.9 um
front group, XOR2 and XNOR2            at least 8      13
front group, AND2 and NOR2             at least 16     31
front group, buffer strengths          2               2
strap tie to its buffer                10 um           1.92 um
=====================================  ==============  ====================

Distances are Manhattan, between cell centres, and a group stands at the
mean place of its cells. The farthest register is ``u_ports.params[11][28]``,
from the group of row 2 in the west band. The register limit of 400 um is
the wire that an x1 spare can drive within the 1.0 ns transition limit of
the ECO revision (about 77 fF, estimated at the slow corner). The front end
is taken as the mean place of the 33 cells that drive or read
``u_front.cost_sum`` and ``u_front.overhead_sign``, the nets that the change
cuts. The 351 spares are 1.3% of the 26,101 placed standard cells.

Every input of a spare gate is tied low, eight pins to a tie-low cell
because the kit limits fanout to 8, and every output is open. The gates and
their tie cells are marked dont_touch and are placed as a block per group
after global placement, each tie ahead of the cells that it feeds, and
fixed there. The band groups are placed after the first global placement and
the front group after the timing-driven one.

The spare flops are created before the clock tree and the scan stitching,
and they are not marked dont_touch. Each takes ``clk`` and ``scan_en``, so
the clock tree takes it as a sink and the stitching puts it on one of the
core chains. Its D input is on a tie-low cell and ``RESET_B`` on a tie-high
cell. A fix that uses one rewires only D and Q, and the clock tree and the
chains stay as they are.

Every spare and tie cell is counted in the utilization of section 9.1. The
floorplan adds their 4,871.7 um2 to the placed area before it sizes the
core, so they take about 0.18% of the core area. The starting utilization
with them is 62.2%, and the die area stays under its goal.

The revision straps of section 4.8 are placed as one block of 24 cells
beside the AHB read logic that takes their values. Each strap's buffer
stands between its own tie-high and tie-low cell, so that moving the input
from one tie to the other is a short change in metal.

9.6 Area by unit and kind
-------------------------

The standard-cell area of the synthesized netlists of releases 1.2 to 1.4
is split below by cell kind (``make area-table``). A cell named within a unit
belongs to it, and an unnamed cell of logic belongs to the units of the
named cells that its outputs reach first, or to ``shared`` where those are
several. Adders are the XOR and XNOR cells and the carry cells that feed
them, multiplexers the mux cells and the a22oi and a221oi cells. Areas are
the Liberty's, so the totals are about 140 um2 under the floorplan's LEF
figures. Scan twins are each flop's twin less the flop, as the floorplan
counts them, and are not part of the total.

==============  ==========  ==========  ==========
Kind            1.2 (um2)   1.3 (um2)   1.4 (um2)
==============  ==========  ==========  ==========
flops           225,011     243,191     224,360
clock gates     2,498       2,529       2,529
adders          14,533      17,235      17,863
multiplexers    42,350      45,439      43,802
buffers         22,355      24,249      23,848
other logic     54,017      51,589      47,868
total           360,764     384,233     360,270
flops (count)   4,592       4,963       4,579
scan twins      66,654      72,039      66,465
==============  ==========  ==========  ==========

By unit the same netlists split as below. The figures of the four queue
banks are their sum.

====================  ==========  ==========  ==========  ================================
Unit                  1.2 (um2)   1.3 (um2)   1.4 (um2)   Source of the 1.4 change
====================  ==========  ==========  ==========  ================================
queue banks (4)       168,559     183,586     164,457     operand E1 and E2 and 8 headroom
                                                          bits of each bucket out, 80 flops
                                                          a bank
EVC bank              28,246      30,082      26,342      operand E1 and E2 out, 64 flops
ports                 94,709      100,062     100,498     unchanged RTL, resynthesized
front end             16,439      16,431      15,349      write data copy out, operand E1
                                                          and E2 in, 64 flops each
status merge          17,509      17,901      17,755
AHB-Lite slave        14,586      14,635      14,744
core-side access      10,039      10,065      10,028
crossing              5,708       5,738       5,672
other and shared      4,968       5,733       5,426
total                 360,764     384,233     360,270
====================  ==========  ==========  ==========  ================================

Release 1.3 added 371 flops against release 1.2: the 306 E3 flags and
headroom bits of the nine buckets and the ports' 65 E1 registers, 18.2k um2
with 5.4k um2 of twins, while the adders, selects and buffers grew 7.7k um2
and other logic fell 2.4k um2. Release 1.4 takes 384 flops out, 18.8k um2
with 5.6k um2 of twins, and 5.1k um2 of the banks' and the front end's
selects, buffers and logic.

10 Timing budgets
=================

10.1 Clock constraints
----------------------

The constraints used for the budgets are listed below for the base and the
production ECO at each clock. The metal ECO takes the production ECO's
constraints at 156.25 MHz. Setup is checked at the slow corner, hold at the
slow and fast corners, with extracted parasitics and a 5% derate, early and
late.

======================  ==========  ==========  ==========  ==========
Item                    Base,       ECO,        Base,       ECO,
                        156.25 MHz  156.25 MHz  175 MHz     175 MHz
======================  ==========  ==========  ==========  ==========
functional mode         ``func``    ``func``    ``fast``    ``fast``
``clk`` period          6.4 ns      6.4 ns      5.714 ns    5.714 ns
``hclk`` period         10.0 ns     10.0 ns     10.0 ns     10.0 ns
setup uncertainty       0.19 ns     0.19 ns     0.19 ns     0.19 ns
hold uncertainty        0.04 ns     0.06 ns     0.04 ns     0.06 ns
core-net transition     1.5 ns      1.0 ns      1.5 ns      1.0 ns
clock-net transition    1.0 ns      1.0 ns      1.0 ns      1.0 ns
                        (built)     (frozen)    (built)     (frozen)
derate                  5%          5%          5%          5%
shift mode clocks       40 ns       40 ns       40 ns       40 ns
crossings, functional   6.4 ns      6.4 ns      5.714 ns    5.714 ns
crossings, shift        5.714 ns    5.714 ns    5.714 ns    5.714 ns
======================  ==========  ==========  ==========  ==========

10.2 Scheduler link
-------------------

The scheduler takes 65% of the period at each end, because its arbitration
fills its cycle. That is 4.16 ns at 156.25 MHz and 3.714 ns at 175 MHz, and
leaves 6.4 - 4.16 = 2.24 ns or 5.714 - 3.714 = 2.0 ns inside the block at
each end, counted from the mean clock arrival at the link registers. The
budget for the logic and wire inside is derived below at both clocks. The
port-register skew is the 2% of the period within which the link registers
must lie around that mean, so it also shrinks with the period.

==========================================  ======  ======  ======  ======
Item (ns)                                   156.25 MHz      175 MHz
------------------------------------------  --------------  --------------
\                                           Input   Output  Input   Output
==========================================  ======  ======  ======  ======
period                                      6.40    6.40    5.714   5.714
outside delay                               -4.16   -4.16   -3.714  -3.714
setup uncertainty                           -0.19   -0.19   -0.19   -0.19
scan-flop setup (``sg13g2_sdfrbpq_1``)      -0.32           -0.32
port-register skew, 2% of the period        -0.13   -0.13   -0.11   -0.11
clock branch derate, 5% of 1.2 ns           -0.06   -0.06   -0.06   -0.06
remaining                                   1.54    1.86    1.32    1.64
divided by the 1.05 late derate             1.47    1.77    1.25    1.56
flop clock to output                                -0.45           -0.45
left for wire and buffers                   1.47    1.32    1.25    1.11
==========================================  ======  ======  ======  ======

That leaves room for one port buffer and the wire to a flop at the pin, not
for logic. Each link input therefore goes straight to a flop in the west
band, and each link output comes straight from one. The SRAM strips block
Metal1 to Metal4, and none lies between these pins and the front end. The
port budgets count from the mean clock arrival at the link registers, but
that arrival itself carries the derate of the register tree's branch, which
holds the SRAM tap, so 5% of its insertion delay is taken off at each end.

10.3 Minimum delay on the inputs
--------------------------------

The link inputs have a minimum input delay of 0.15 ns, and the AHB-Lite
inputs 0 ns. A capture register may lie 2% of its period after the mean
arrival. The minimum delay needed inside is then as below, in ns. The
AHB-Lite figures are the same at both clocks of ``clk``.

=============================  ================  ================  ================
Figure                         Link, 156.25 MHz  Link, 175 MHz     AHB, base / ECO
                               base / ECO        base / ECO
=============================  ================  ================  ================
hold uncertainty               0.04 / 0.06       0.04 / 0.06       0.04 / 0.06
late capture register          0.13              0.11              0.20
flop hold (Liberty, fast)      0.00              0.00              0.00
minimum outside delay          -0.15             -0.15             0.00
needed, over the 0.95 derate   0.02 / 0.04       0.00 / 0.03       0.25 / 0.27
=============================  ================  ================  ================

The input buffer of each link pin covers the link. The AHB-Lite inputs need
a real delay of about 0.27 ns, from the decode logic or from delay cells. The
ECO's hold fixes land on these same paths, so the placement keeps room for
them. On the link inputs they must also leave the 1.25 ns of section 10.2
that the fast grade allows for wire and buffers. The placement keeps the
room by padding: each register that a link input reaches through buffers
and up to four gates, or an AHB-Lite input through buffers and at most one
gate, keeps 9 free sites on each side, room for one
``sg13g2_dlygate4sd3_1``.

10.4 AHB-Lite
-------------

The AHB-Lite inputs and outputs have 4.5 ns outside, which leaves 5.5 ns
inside at 10 ns. After the uncertainty, the scan-flop setup and 2% skew,
4.79 ns remain, or 4.56 ns after the derate. The address decode, the read mux
and the write-data bypass into ``hrdata`` fit in that, and the slave can
register its outputs and answer with zero wait states. ``hclk`` is the same
in both grades, so this budget does not change at 175 MHz.

10.5 SRAM paths
---------------

The read path from a macro to its capture flop and the paths from the bank
registers into the macros are given with the clock tap in section 8.3, and
at 175 MHz in section 14.4.
Address and data hold into the macros is met by the tap and, at the fast
corner, by delay cells where the tap falls short.

10.6 Crossings
--------------

Each path between ``clk`` and ``hclk`` and the path from ``rst_n`` to its
synchronizer is bounded to one ``clk`` period without clock latency, and has
no hold check. The bound is 6.4 ns in the functional mode at 156.25 MHz and
5.714 ns at 175 MHz. The sign-off limit on the longest bound holds in every
mode of a configuration, and the shift constraints serve both grades, so the
crossings in scan shift are bounded by 5.714 ns in every configuration.

A synchronized bit needs only the bound. A held field (the access fields
into ``clk``, the read data into ``hclk``) is launched no later than its
control bit and read at least two edges of the destination clock after that
bit's first synchronizer stage has captured it. The fields therefore have at
least 12.8 ns into ``clk`` at 156.25 MHz (11.4 ns at 175 MHz) and 20 ns into
``hclk``. The bound leaves the difference as margin for the insertion delays
that it leaves out.

10.7 Reserve for the revision 3 change
--------------------------------------

The metal change of revision 3 (section 4.8) puts four spare gates and the
wires to the front group between ``cost_sum`` and the operand multiplexer,
in the E0 to E1 stage. At the slow corner it adds about 1.9 ns to the paths
through the sum, with the wire across the EVC SRAM column. The base layout
therefore constrains every path through ``u_front.cost_sum`` and
``u_front.overhead_sign`` to 4.2 ns, 2.2 ns short of the period, during
placement, the clock tree and global routing. Sign-off times the base with
the plain period. The layout reserve is not part of the block's constraints
that integration receives.

The change clears every cost bit while bits 14:8 of the sum are zero, so
each of bits 7:0 then leaves as late as the top of the sum, about 1.2 ns
after bit 0 at the slow corner. The paths through bits 7:0 are therefore
held to 3.0 ns. The E1 operand registers of the front end, which serve
every bank from release 1.4 (section 15.2), and of the ports load at every
edge, without a gate or hold multiplexer in the stage, and take their clock
two ``sg13g2_buf_4`` after their leaf of the tree. The ports' E2
eligibility flag takes the same later clock, because its one-cycle update
starts at E1 registers behind their gate.

The base layout keeps the same reserve in the fast grade, where it binds
before the period (section 14.4). The change itself does not fit the
5.714 ns cycle, so revision 3 is signed off at 156.25 MHz only.

11 Power grid and IR drop
=========================

11.1 Grid
---------

The block has one supply, ``VDD`` and ``VSS``, which also feeds the macros'
``VDD!`` and ``VDDARRAY!``. The grid uses the layers below, and keeps
TopMetal2 free for the chip.

===========  ==========  ===========================================  ==========
Layer        Direction   Use                                          Stripes
===========  ==========  ===========================================  ==========
Metal1       horizontal  standard-cell rails                          0.44 um
Metal5       horizontal  over each flat SRAM, crossing the macros'    2.0 um,
                         Metal4 supply pins                           11.34 um
Metal5       horizontal  on each array supply bar of an upright       bar width,
                         SRAM, joined to it along its length          bar pitch
TopMetal1    vertical    full height of the core, joined to the       3.2 um,
                         rails by via stacks, to the Metal5 stripes   60.48 um
                         and to every supply bar of an upright SRAM
                         that it crosses
===========  ==========  ===========================================  ==========

The stripe figures are the width and the pitch of one ``VDD`` and ``VSS``
pair. Upright, a macro's Metal4 bars run east to west, parallel to Metal5, so
a crossing Metal5 stripe cannot pick them up. Every bar instead takes a via
stack up to each TopMetal1 stripe of its net that crosses it, two or more per
bar. A ``VDD`` bar of the two arrays is split into a ``VDD`` part at the pin
side (47 um of the two-port macro, 39 um of the single-port ones) and a
``VDDARRAY`` part, and a TopMetal1 stripe at a 60.48 um pitch need not cross
the first, so the array bars also get a Metal5 stripe of their own width
(4.42 um at 17.68 um for the two-port macro, 2.81 um at 11.24 um for the
single-port ones) that joins both parts. The bar pitch breaks in the
macro's middle, where 16 narrower bars of irregular order stand, and the
second array is not a whole number of pitches from the first (23.808 pitches
for the two-port macro). Each array therefore gets a stripe set of its own,
with its own offset and number of stripes (16, 32 and 24 pairs for the
two-port, 256x64 and 256x48 macros), and the middle bars get no Metal5
stripe, only the TopMetal1 stacks. Each array stands at the same distance
from its end of the macro, so the same offsets serve R90 and R270. Between the
stripes about half of the Metal5 tracks over an upright macro stay free. The block's supply pins are its TopMetal1 stripes, each a pin over its
full length, so that the chip's TopMetal2 straps can drop onto them anywhere.

11.2 IR budget
--------------

The static drop is limited to 2.5% of the supply on each rail, 30 mV at the
typical 1.2 V. In the chip the drop of its own grid down to these pins adds
to the block's, so the limit is shared: the block takes 0.5% (6 mV) from its
TopMetal1 pins to the cell rails and the macro pins, and leaves 2.0% to the
chip. The estimate below shows where the block's share goes.

=============================================  ================  ==========
Item                                           Basis             Estimate
=============================================  ================  ==========
SRAM power, typical                            datasheet power   0.10 W
                                               per access
logic power, typical, at most                  100,000           0.10 W
                                               instances
supply current                                 0.2 W / 1.2 V     0.17 A
via stack and rail drop in the logic band      LEF resistances   under 1 mV
Metal5 and via drop at the macros              LEF resistances   about 1 mV
=============================================  ================  ==========

The SRAM figure counts a read and a write of each credit macro in every
refill, a quarter of the charges in each queue bank, all charges in the EVC
bank, and one parameter read per refill. The block's own drop is therefore a
small part of its share. Fed only at the ends of the stripes, the TopMetal1
stripes of a 3.1 mm core would add about 12 mV, which is why the pins run
along the full stripes. The measured drop comes from the sign-off record,
with the workload's activity.

12 ECO revision
===============

12.1 Changes and freeze
-----------------------

The production stepping raises the hold uncertainty to 60 ps and lowers the
core-net transition limit to 1.0 ns. The RTL does not change. The ECO is a
script on the routed base database, which ``make`` rebuilds from the frozen
base RTL and scripts. The rules of the ECO are listed below.

===================================  =====================================
Rule                                 Value
===================================  =====================================
hold uncertainty                     0.06 ns
core-net transition                  1.0 ns
changes allowed                      added buffers, resized and moved cells
instances touched                    at most 3% of the base instances
frozen                               clock tree, SRAM placement, pins, grid
setup                                no negative slack at 156.25 MHz and
                                     at 175 MHz (section 14.1)
equivalence                          proven against the base netlist
sign-off                             own configuration, same limits, a
                                     frozen table and its own targets
===================================  =====================================

The budget of 3% is counted from the instances of the routed base database.
At the estimate of 100,000 instances it would be 3,000. Samples ship on the
base revision, and both revisions are handed off.

12.2 ECO forecast
-----------------

The base revision is closed to its own limits, but its sign-off record must
also give the ECO forecast below, taken at the slow and the fast corner.

============================================  ============================
Count                                         Meaning
============================================  ============================
nets above 1.0 ns transition                  each needs a buffer or a
                                              resize in the ECO
hold endpoints with less than 20 ps of slack  each fails at 60 ps and
                                              needs a delay cell
forecast                                      sum of the two, as a share
                                              of the base instances
============================================  ============================

The base flow chooses its slew and hold margins so that the forecast stays
under 1.5% of instances, half of the ECO's budget. The clock tree is already
built to 1.0 ns, and no clock net can appear in the first count. The
forecast and the counts that the ECO then needed stand in the run records of
both revisions.

13 Power
========

13.1 Workload power of release 1.1
----------------------------------

The workload power is taken from the bench's sustained workload run on the
routed base netlist at 156.25 MHz, with extracted parasitics, at the typical
corner. For release 1.1 (run r21) it is the figure of the sign-off power
check, 134.9 mW. The split by cell kind is sign-off's own, and the split by unit
adds up the instance table of the same run (``scripts/power_split.py``).

===============  =======  =====  ==============================================
Kind             mW       Share  Note
===============  =======  =====  ==============================================
SRAMs (14)       76.9     57%    6.1 per queue credit macro, 9.4 for the EVC
                                 credit, 4.0 per queue parameter macro, 3.0
                                 for the EVC parameters
flops (4,591)    38.0     28%    about 28 mW of it on the clock pins, paid in
                                 every cycle whether the flop loads or not
clock network    10.8     8%     tree buffers and six gates, open in every
                                 cycle of the workload
other logic      9.3      7%
===============  =======  =====  ==============================================

The units take the power below in that run.

=====================  =========  ========  ========  =======
Unit                   Total mW   SRAM mW   Flops mW  Flops
=====================  =========  ========  ========  =======
each queue bank        21.4-21.6  16.1      5.3-5.5   556
EVC bank               16.3       12.4      3.8       384
port buckets           7.0                  7.0       1,105
status merge           1.9                  1.9       200
front end              1.7                  1.7       246
core-side access       0.9                  0.9       146
AHB-Lite slave         0.7                  0.7       180
crossing               0.3                  0.3       86
clock tree             10.8
logic outside units    9.3
=====================  =========  ========  ========  =======

13.2 SRAM access energy
-----------------------

An SRAM's energy follows its accesses. The kit's typical Liberty gives the
energies below for each clock edge of a port, by the state of its memory
enable (MEN) and its read and write enables (REN, WEN).

=====================  =======  =======  ======================  =============
Macro                  Read pJ  Write    MEN low, REN or WEN     All enables
                                pJ       high, pJ                low, pJ
=====================  =======  =======  ======================  =============
two-port 256x32        26.0     33.4     0.30 (REN), 0.50 (WEN)  0
single-port 256x64     49.6     63.4     0.31 to 1.94            0
single-port 256x48     37.8     48.4     0.31 to 1.54            0
=====================  =======  =======  ======================  =============

The slot structure fixes the access rates. The sweep refills one row of
every table in every other cycle, 78.125 M refills per second, and each
refill reads the row's parameters and credits and writes its credits. The
workload charges in every charge slot, 78.125 M charges per second, each of
which reads and writes one row of the EVC credit macro and of the two credit
macros of one queue bank. The estimate below follows.

=========================  ===========================  ================  =========
Macro                      Accesses per second          Estimate          Run r21
=========================  ===========================  ================  =========
queue credit (8)           97.7 M reads and writes      5.8 mW each       6.1 mW
EVC credit                 156.3 M reads and writes     9.3 mW            9.4 mW
queue parameters (4)       78.1 M reads                 3.9 mW each       4.0 mW
EVC parameters             78.1 M reads                 3.0 mW            3.0 mW
=========================  ===========================  ================  =========

The sweep's credit writes alone take about 23.5 mW (9 x 78.1 M/s x
33.4 pJ). The workload configures 40 of the 1,024 queues and 24 of the 256
EVCs, and every other row keeps a zero rate, so its refill writes back the
value that it read.

13.3 Power recovery
-------------------

Release 1.2 recovers power by the changes below. The estimates were made
before the changes, from the figures above.

=============================================  ==============  =============================
Change                                         Estimate        Depends on
=============================================  ==============  =============================
refill writes that change nothing, dropped     about 22 mW     96% of queue rows and 91% of
                                                               EVC rows at a zero rate
clock gates per port                           about 6.6 mW    one port charged or refilled
                                                               at a time
clock gates per bank stage                     about 5.2 mW    stages idle in 37.5% of cycles
configuration and AHB-side registers           under 3 mW      write strobes
SRAM enables held low when idle                about 1 mW      idle cycles
clock subtrees under closed gates              measured        gate placement
=============================================  ==============  =============================

A refill's credit write is dropped when its result equals the credit that it
started from. The bucket's saturation logic shows this without a look at the
SRAM's read data: either the rate is zero and the credit stays at or below
the burst, or the credit already equals the burst. The flag is registered
with the result and clears the write enable at E4. Initialization,
configuration and charge writes are always made, and the result is still
forwarded to the next operations on the row, so the same-row loop sees the
same values. Because the SRAM models hold unknown data before the
initialization pass, a decision taken by comparing the result with the read
data would leave those rows unknown in simulation.

13.4 Clock gating
-----------------

Each group of data registers that loads together is clocked through its own
gate, whose enable is exactly the condition under which the group loads.
The groups take one of two forms. A copy group loads the same operation's
previous-stage registers, or an SRAM's read-data pins, and is enabled by
the registered valid of the operation entering its stage, so while its gate
is closed its source has not changed since the last copy. A head group
loads from a source that can change while it does not load (the shared
operation bus, the configuration fields, write data) and holds an explicit
load condition in front of each register, the same condition that enables
its gate. Valid flags, the forward selects, the dropped-write flags and the
other control flops stay on the free-running clock, and so do the E1
and E2 operand registers of the front end, the ports' E1 operand register,
the link register (section 10.7), and from release 1.3 the E3 operation
flags of each bucket (section 14.5). The refill headroom loaded at every
edge in release 1.3 and is under the E3 gate from release 1.4
(section 15.3).

The groups are listed below, with the six stages of each of the four queue
banks. Flops count the registers of one gate. The closed share is the part
of the workload's cycles in which the gate is closed, from the activity of
the power check on the layout of the release run (r25, at 156.25 MHz).

=========================  =========================  ===============================  =====  ======  ======
Unit                       Group (gate)               Enable                           Gates  Flops   Closed
=========================  =========================  ===============================  =====  ======  ======
queue bank                 E1 (``u_clock_gate_e1``)   operation for the bank at E0     1      13      37%
queue bank                 E2 (``u_clock_gate_e2``)   ``valid_e1``                     1      77      37%
queue bank                 E3 (``u_clock_gate_e3``)   ``valid_e2``                     1      221     37%
queue bank                 E4 (``u_clock_gate_e4``)   ``valid_e3``                     1      76      37%
queue bank                 E5 (``u_clock_gate_e5``)   ``valid_e4``                     1      72      37%
queue bank                 E6 (``u_clock_gate_e6``)   ``valid_e5``                     1      64      37%
EVC bank                   E1 to E6                   as a queue bank                  6      12-155  1%
ports                      credit, per port           ``valid_e1`` and the port's      16     32      94%
                                                      number at E1
ports                      rate and burst, per port   parameter write or               16     32      99.9%
                                                      initialization of the port
ports                      E1 operation and credit    ``in_valid``                     1      44      1%
ports                      E1 rate and burst          refill or parameter read at E0   1      32      50.5%
ports                      read-back                  table read at E1                 1      32      99.9%
front end                  access fields              configuration take               1      14      98.9%
front end                  overheads                  overhead write or                1      128     99.0%
                                                      initialization pass
status merge               E1 to E5 words             charge or refill at E0, then     5      19      2%
                                                      ``valid_e1`` to ``valid_e4``
status merge               status word                ``valid_e5`` or ``sts_valid``    1      24      1%
status merge               read data                  table read or read valid         1      64      98.8%
core-side access           access fields              access start                     1      78      98.9%
core-side access           read data                  access end of a read             1      64      99.9%
crossing (``hclk``)        access copy                command start                    1      78      98.9%
AHB-Lite (``hclk``)        ``CMD``                    write of ``CMD``                 1      14      98.9%
AHB-Lite (``hclk``)        ``WDATA`` low, high        write of the register            2      32      99.1%
AHB-Lite (``hclk``)        ``RDATA``                  end of a read command            1      64      99.9%
AHB-Lite (``hclk``)        ``hrdata``                 read transfer accepted           1      32      89.8%
=========================  =========================  ===============================  =====  ======  ======

The 82 gates clock 4,284 of the 4,579 registers, and 56.4% of their
register cycles are closed in the workload. The queue banks' stages load in
62.5% of cycles, a refill in every other cycle and a charge in one charge
slot of four, while the EVC bank and the status merge take every operation.

Each gate stands at the median of the registers that it clocks, so its
subtree starts among them, and the tree is built through the gates with the
slew limit of section 8.1. A gate's enable must be set up to the gate's own
clock, which arrives ahead of its registers' by the subtree's delay, so
every enable comes from registers and a few gates. ``make gate-enables``
checks the setup of every enable at the slow corner and its hold at the
fast corner with the production ECO's 60 ps of uncertainty. In shift,
``scan_en`` opens every gate.

Every gate is proved not to change the design's function. For each group,
a formal proof on the ungated model (every register clocked freely) shows
that in every cycle in which the gate is closed the group's next state
equals its present state, through reset, the initialization pass,
configuration accesses and forwarding (``make proofs``). A copy group has
no reset of its data, so its property holds from its first load after each
reset, and a second property shows that its stage is never used before
that load. A dropped write has a proof of its own: a valid E4 operation
leaves its row unwritten only if it is a refill and the row already holds
its result. Each proof fails on a wrong enable or a lost write
(``make test-proofs``).

13.5 Results
------------

The release 1.2 base (run r22) takes the workload power below, against
release 1.1 (run r21), split by kind. The release 1.2 SRAM figure counts
every read and write from the enables' own duties [1]. The workload power of
release 1.2 is therefore about 94.3 mW, 30% below the 134.9 mW of release 1.1
and within the target of 121.4 mW.

=================  ==========  ==========  ===========================================
Kind               r21 (mW)    r22 (mW)    Source of the change
=================  ==========  ==========  ===========================================
SRAMs (14)         76.9        55.6 [1]    refill writes dropped, enables held low
flops              38.0        21.2        clock pins behind closed gates
clock network      10.8        9.0         81 gates and their subtrees
other logic        9.3         8.5
total              134.9       94.3 [1]
=================  ==========  ==========  ===========================================

[1] The sign-off power check gives 31.2 mW for the SRAMs and 69.9 mW in
all, which is its own figure for run r22. It takes the duties of each SRAM's
enable pins as independent. The read and write enables now follow the
memory enable, so it counts a read in about half the cycles that have one.
From the enables' own duties the SRAM clock energy is 54.3 mW against the
check's 29.9 mW (``scripts/sram_power.py`` on the activity of run r22), and
the 24.4 mW between them is added to the check's SRAM figure and total.
Release 1.1 held the read enable high, so its figure is the check's own and
needs no such correction.

By unit the power is split as below. The release 1.2 SRAM figures carry the
same correction, 5.4 mW for each queue bank and 2.8 mW for the EVC bank.

=====================  =========  =========  ==========  ==========
Unit                   r21 total  r22 total  r22 SRAMs   r22 flops
=====================  =========  =========  ==========  ==========
each queue bank        21.4-21.6  14.9-15.1  11.3        3.5-3.7
EVC bank               16.3       14.3       10.4        3.8
port buckets           7.0        1.0                    0.9
status merge           1.9        1.5                    1.5
front end              1.7        0.4                    0.4
core-side access       0.9        0.04                   0.04
AHB-Lite slave         0.7        0.07                   0.06
crossing               0.3        0.05                   0.05
clock tree             10.8       7.8
logic outside units    9.3        9.2
=====================  =========  =========  ==========  ==========

The SRAMs fell by 21.3 mW, close to the estimate of section 13.3 for the
dropped writes and the idle enables together (about 23 mW).
The gates took 16.8 mW from the flops, more than the 14 mW estimated,
because the configuration and AHB-side registers and the ports are closed
in 94 to 99.9% of cycles. The clock network lost less than its gates'
share, as each gate's subtree adds buffers (949 tree buffers against 750 in
release 1.1). The queue bank stages are closed in 37% of cycles, the EVC
bank and the status merge in 1 to 2%.

13.6 Power at 175 MHz
---------------------

The fast grade runs the same workload at 87.5 M charges/s, so every access
and every clock-pin toggle comes 12% more often, and the power rises with
them by about 12%. That power is reported with the results of the fast
configurations and has no target. The limit of 121.4 mW applies at
156.25 MHz.

The release 1.3 layout gives the workload powers below at the typical
corner (runs r24 and v3). The check's own figures take the SRAM enables'
duties as independent (section 13.5), so the figures that stand add the
access power that this leaves out (``make sram-power``).

================================  ===========  ==========
Figure                            156.25 MHz   175 MHz
================================  ===========  ==========
power check's own figure          75.6 mW      85.2 mW
SRAM access left out by it        24.4 mW      27.3 mW
workload power that stands        100.0 mW     112.5 mW
================================  ===========  ==========

The base draws 5.7 mW more than in release 1.2 by the check's figure.
Split by unit and kind (section 15.4), the 306 E3 flops of the nine buckets
and their clock subtrees cause about half of it (2.9 mW), the ports' E1
registers and their logic 1.25 mW, and the shared tree and logic 0.76 mW.

14 Speed grades
===============

The block is signed off at two clocks on one base layout. The 156.25 MHz
grade serves 40 Gb/s of egress, and the 175 MHz grade (5.714 ns) serves
devices with 50 Gb/s (five 10GbE or two 25GbE ports). The function and the
cycle behaviour at every port are the same in both grades: the slots, the
status latency of 7 cycles, the initialization pass, and every register and
table. The locked testbench runs unchanged at both periods. It fixes the
status latency at 7 cycles, so no stage can be added to a path that misses
the faster clock, and such a path is shortened within its cycle instead
(section 14.5).

Rates are defined per refill interval in cycles (section 2.2 of the interface
specification), so a rate value gives 12% more bandwidth at 175 MHz than at
156.25 MHz. ``ID`` reads the same in both grades and does not give the
grade, so software scales the rates to the clock that the chip supplies.

14.1 Configurations
-------------------

Both grades ship on the samples and on the production stepping, so the base
and the production ECO are each signed off at both clocks. The
configurations are listed below. The fast ones time the functional mode
``fast`` and the shared ``shift`` mode with the constraints of section 10.1.

================  ===============  ========  ==========  ===========  ==========
Configuration     Layout           Revision  Clock       Hold         Core-net
                                                         uncertainty  transition
================  ===============  ========  ==========  ===========  ==========
``hts``           base             0x01      156.25 MHz  40 ps        1.5 ns
``hts_fast``      base             0x01      175 MHz     40 ps        1.5 ns
``hts_eco``       production ECO   0x02      156.25 MHz  60 ps        1.0 ns
``hts_eco_fast``  production ECO   0x02      175 MHz     60 ps        1.0 ns
``hts_meco``      metal ECO        0x03      156.25 MHz  60 ps        1.0 ns
================  ===============  ========  ==========  ===========  ==========

The fast configurations require at least 87.5 M charges/s and a status
latency of at most 8 cycles from the testbench's workload run at 5.714 ns.

Revision 3 is signed off at 156.25 MHz only. Its signed overhead adds about
1.9 ns to the E0 to E1 paths through the cost sum (section 10.7). In run r22
those paths keep 1.872 ns of slack at 6.4 ns, which leaves about 1.19 ns at
5.714 ns, less than the change adds.

14.2 Charge rate
----------------

The grade is chosen from the charge rate that it leaves with configuration
traffic at its bound of one charge slot in eight, from the figures of
section 5.2. Five 10GbE or two 25GbE ports need 74.40 M minimum-size frames
per second. At 156.25 MHz the link takes 78.1 M charges/s without
configuration traffic, but only 68.4 M/s with it, so that clock does not
cover 50 Gb/s. At 175 MHz it takes 87.5 M/s, and 76.6 M/s with
configuration, 3% above the need.

14.3 SRAM access
----------------

The grade is bounded from above by the SRAMs. The kit's datasheet of each
macro states a one-cycle data access, and its Liberty views give a minimum
clock pulse width of 0.4 ns but no minimum period. The clock-to-output of
section 3.2 is repeated below from the kit's slow Liberty views (1.08 V,
125 C) at clock slews up to 0.2 ns and loads up to 34 fF, with the 5% late
derate.

=====================  ===============  ===============  =====================
Macro                  Clock to output  With 5% derate   Left in 5.714 ns
                       (ns)             (ns)             (ns)
=====================  ===============  ===============  =====================
two-port 256x32        5.400            5.670            0.044
single-port 256x64     5.295            5.560            0.154
single-port 256x48     5.403            5.673            0.041
=====================  ===============  ===============  =====================

The derated access stays inside a 5.714 ns cycle, so the macros keep the
one-cycle access that the kit documents. The longest, 5.67 ns, allows at
most 176 MHz. A shorter period would clock a macro again before its own
access has ended, which no view of the kit characterizes. Timing alone would
not catch this, because a longer SRAM clock tap would let the capture path
pass. The grade is therefore 175 MHz and no faster.

14.4 Budgets at 5.714 ns
------------------------

The budget of each path class at the slow corner is compared below with its
budget at 6.4 ns. The figures at 6.4 ns are those of sections 8.3 and 10 and
of run r22. The figures at 5.714 ns for the loops come from the release 1.2
layout timed on its sign-off extraction with the 175 MHz constraints.

=============================  ==================  ====================  ======================
Path                           At 6.4 ns           At 5.714 ns           Design
=============================  ==================  ====================  ======================
SRAM read, E2 to E3            1.03 ns for the     0.34 ns for the       capture flops at the
                               wire                wire                  pins, tap as built
paths into the macros          4.3 ns for logic    3.67 ns for logic     as built
                               and wire            and wire
same-row loop, E3 to E4        met                 -0.442 ns as laid     shortened within its
                                                   out in release 1.2    cycle (section 14.5)
ports' update, E1 to E2        met                 -0.370 ns as laid     shortened within its
                                                   out in release 1.2    cycle, with a forward
E0 to E1 through the cost sum  held to 4.2 ns      held to 4.2 ns        reserve binds before
                                                                         the period
link, input and output         1.47 / 1.32 ns      1.25 / 1.11 ns        registers at the pins,
                                                                         no logic
clock gate enables             +1.552 ns           about +0.87 ns        as built
crossings                      6.4 ns bound        5.714 ns bound in     section 10.6
                                                   every mode
=============================  ==================  ====================  ======================

The tap of section 8.3 launches the read data 0.93 ns early. The derated
access, the capture flop's setup, the setup uncertainty and the derate on
both clock branches then leave

    5.714 + 0.93 - 5.67 - 0.36 - 0.19 - 0.08 = 0.34 ns

for the wire from the pin to its capture flop, against 1.03 ns at 6.4 ns.
The capture flops stand at the pins (section 3.2), so only a short wire
takes this budget. Paths into the macros lose the tap from their cycle, and
with the enable setup of 0.74 ns and the uncertainty they leave

    (5.714 - 0.93 - 0.74 - 0.19) / 1.05 = 3.67 ns

for the logic and wire from the bank registers, against 4.3 ns. The same
budget ends the E0 to E1 stage at the parameter macros' row pins, and still
covers the estimate of about 3 ns of section 4.1.

The paths through the cost sum are laid out to 4.2 ns, and those through
its bits 7:0 to 3.0 ns, for the revision 3 change (section 10.7). These
limits lie below the 5.714 ns cycle less its setup and uncertainty, so the
reserve binds before the period and the base keeps it in both grades. The
link keeps 1.25 ns at its inputs and 1.11 ns at its outputs for wire and
buffers (section 10.2), which the link and status registers at their pins
meet. The link data registers load the pins at every edge, the status
registers drive the pins directly, and the one gate on the link's way in
is the acceptance AND of ``chg_valid`` with ``chg_ready``. The clock gate enables had 1.552 ns of slack
in run r22 and keep about 0.87 ns at the shorter period.

The release 1.2 layout at 5.714 ns misses setup at 688 endpoints, with a
total negative slack of -113.9 ns. The worst paths are listed below.

=============================================  ==========  ================================
Path                                           Slack       Loop
=============================================  ==========  ================================
``peak_op_e3`` to ``u_peak.eligible``          -0.442 ns   queue bank, peak bucket
``u_ports.port_e1`` to ``credit_value``        -0.370 ns   ports' update, 478 endpoints
``u_evcbank.valid_e3`` to ``u_bucket.result``  -0.349 ns   EVC bank
=============================================  ==========  ================================

Every path with less than 0.69 ns of slack at 6.4 ns fails in the same way,
so the base layout is closed against the 175 MHz constraints, which are the
tighter ones for every setup check, and signed off under both. Its figures
at each clock are kept in the run records.

14.5 Datapath changes
---------------------

The bucket datapath of the queue banks and the EVC bank is split so that
less of it stays in the same-row loop. During E2 to E3 the operation is
decoded into four flags (charge, refill, set and clear, all low without a
valid operation), and the refill headroom (burst limit less rate, in 33
bits) is formed from the parameters read at E2. Both are registered at E3,
beside the row match, the flags on the free-running clock and the headroom
under the E3 gate from release 1.4 (section 15.3). The loop from E3 to E4
then holds the forward mux, one add and the saturation select. A charge
adds the inverted amount with a carry in, so the addend is a single AND-OR
of registers beside the forward mux. The charge floor is decided from the
base and the amount, the refill saturation from the base and the
registered headroom, and the eligibility from the two operands of the add
(the sum is zero exactly when bit 0 of the operands' XOR is 0 and each
higher bit of it equals the OR of the bit below), all beside the adder
instead of after it. The loop is still one cycle, as section 4.2 requires,
and its result, write, eligibility and dropped-write flag are those of
release 1.2 for every operation and operand.

The ports' update is shortened in the same way. During E0 to E1 the
addressed port's credit is selected from the 16 flops into ``credit_e1``,
under the E1 gate, and its rate and burst into ``params_e1``, under a gate
of its own that opens for refills and parameter reads. The operation is
decoded into flags at the same edge. The update from E1 to E2 then holds
only the add, the saturation and the compare. A charge to port ``p`` and
the refill of port ``p`` fall on consecutive cycles once every 32 cycles,
so the selection can miss the update of the operation one cycle ahead. When
the operation in E1 updates the port that E0 selects, its result (or its
parameter write, zero on the initialization clear) is taken into the E1
registers in place of the stored value. A two-cycle port update is not
open to the design for the same reason.

Both changes keep the stage edges of section 4.1 and the status latency.
The split bucket datapath is proved equal to the release 1.2 update
function, the ports' module is proved equal to the release 1.2 module, and
the locked testbench passes at both periods.

14.6 Hold
---------

The hold checks compare edges that the period does not move, so the hold
budgets of sections 8.3 and 10.3 hold at both clocks. The fast
configurations check hold at the slow and fast corners with the uncertainty
of their 156.25 MHz counterparts, 40 ps on the base and 60 ps on the
production ECO. The SRAM clock tap is sized for 60 ps (section 8.3) and is
kept. The link registers' skew limit of 2% shrinks to 0.11 ns, which lowers
the minimum delay that the link inputs need (section 10.3).

14.7 Results
------------

The release run of release 1.3 signed off every configuration. Its
figures are listed below, from the sign-off runs r24 (``hts``), v3
(``hts_fast``), e11 (``hts_eco``), v4 (``hts_eco_fast``) and m8
(``hts_meco``), and from the project's own checks in the same run.

===================================  ==========  ================  ===========  ================  ============
Figure                               ``hts``     ``hts_fast``      ``hts_eco``  ``hts_eco_fast``  ``hts_meco``
===================================  ==========  ================  ===========  ================  ============
clock                                156.25 MHz  175 MHz           156.25 MHz   175 MHz           156.25 MHz
charge rate of the workload          78.1 M/s    87.5 M/s          78.1 M/s     87.5 M/s          78.1 M/s
setup slack, every mode and corner   +0.592 ns   +0.275 ns         +0.591 ns    +0.274 ns         +0.183 ns
hold slack, every mode and corner    +0.019 ns   +0.019 ns         +0.021 ns    +0.021 ns         +0.020 ns
clock gate enables, setup            +1.738 ns   +1.052 ns         +1.738 ns    +1.052 ns         +1.738 ns
clock gate enables, hold at 60 ps    +0.318 ns   +0.318 ns         +0.318 ns    +0.318 ns         +0.318 ns
SRAM input hold at 60 ps             +0.084 ns   +0.084 ns         +0.084 ns    +0.084 ns         +0.084 ns
workload power, check's figure       75.6 mW     85.2 mW           75.6 mW      85.2 mW           75.6 mW
===================================  ==========  ================  ===========  ================  ============

The base's setup slack at 175 MHz is 0.317 ns less than at 156.25 MHz,
where 0.686 ns would follow from the period alone, because the layout was
repaired against the faster clock. Revision 3 reads -0.503 ns at 5.714 ns
with its signed overhead, as section 14.1 expects, and is not offered at
175 MHz. The E0 to E1 paths through the cost sum keep 2.109 ns of slack
against the 2.2 ns laid out for the revision 3 change (section 10.7),
0.09 ns short, where release 1.2 kept 1.872 ns.

15 Area recovery
================

Release 1.3 built the logic for 5.714 ns on the release 1.2 outline, and
its floorplan report reads a start of 63.5% (run r24), over the 62% of the
requirements. Release 1.4 takes the logic back under the floorplan's 62.5%
bound on the same outline. The samples, the production stepping and
revision 3 are steppings of one die, and chip integration holds its outline,
LEF and pin places, so the die, the core and the pins stay as they are. The
die goal stays 2,850,000 um2. Function and cycle behaviour at every port are
unchanged, and both grades and all five configurations of section 14.1 are
kept.

15.1 Outline and area
---------------------

On the release 1.3 core of 1,411.68 x 1,976.94 um (2,790,807 um2) a start of
62.5% allows ``A`` up to 1,744,254 um2. Release 1.3 has ``A`` =
1,771,256 um2, so at least 27.0k um2 of cells and scan twins must come out.
Section 9.6 gives the standard-cell area of releases 1.2, 1.3 and 1.4 by
unit and cell kind, so that each recovered um2 has a named source. The
floorplan figures of release 1.4 are listed below.

======================================  ==================================  ============
Figure                                  Derivation                          Value
======================================  ==================================  ============
standard cells, synthesized             netlist of release 1.4              360,407 um2
scan flop increase                      every flop as its scan twin         66,465 um2
spare cells and their ties              section 9.5                         4,872 um2
macros                                  section 3.2                         1,309,972 um2
placed area ``A``                       sum                                 1,741,716 um2
core height                             523 rows, the most within the goal  1,976.94 um
core width                              height / 1.4, 2,941 sites           1,411.68 um
die                                     core and margins                    1,427.04 x 1,992.06 um
die area                                                                    2,842,749 um2
starting utilization                    ``A`` over the core                 62.4%
======================================  ==================================  ============

Synthesis settings alone do not recover the area. At the same RTL, more
effort, an area goal or a looser clock (6.4 ns) change the area by at most
0.6k um2 (run u1), because the logic's area is set by its structure and
not by the clock.

15.2 Datapath changes
---------------------

Three kinds of state were stored more than once, and each is now stored
once. The cycle at which every port sees every transfer is unchanged.

- Bank operand. Each queue bank and the EVC bank held the operand (the
  charge amount, or an access's data) in E1 at every edge and in E2 under
  its E2 gate. All five took the same broadcast value. One pair of
  registers in the front end now holds it in E1 and E2 at every edge, and
  each bank takes the E2 value into its own E3 register under its E3 gate.
  At that edge the bank's E2 valid flag is set, so the bank's E3 operand is
  the one it held before. The ports keep their own E1 operand, because an
  overhead read passes through it.
- Access write data. The front end held a copy of the configuration side's
  write data, loaded when its slot took the access. The configuration
  side's access register loads only while no access is pending, so it still
  holds the access's data in the access's E0 cycle, and the front end now
  takes the write data from it. Outside a charge or an access the operand
  bus carries that register's value where it carried the copy, which no
  unit reads.
- Queue headroom. A queue bucket's limit is below 2^24 and its rate below
  2^16, so its refill headroom lies between -65,535 and 16,776,960 and is
  stored in 25 bits, sign-extended where it is used. The EVC bucket keeps
  33 bits.

The charge amount used to cross the block from the cost sum to the E1
operand register of every bank within E0 to E1. Its E1 register now stands
in the front end next to the sum, and the wire across the EVC SRAM column
lies in E2 to E3, which has the full period. The E0 to E1 paths through the
cost sum therefore keep more than the 2.2 ns that the revision 3 change
needs (section 10.7).

Each change is proved equal to release 1.3. The queue bank and the EVC bank,
each with the front end's two operand registers ahead of it, are proved to
give the release 1.3 module's outputs and SRAM inputs in every cycle, with
their operand inputs equal only in charge and access cycles. The front end
with the configuration side is proved to give the release 1.3 outputs, with
the operand bus equal in charge and access cycles and the write data in
access cycles. The ports are proved not to read their operand outside those
cycles. The locked testbench passes at both periods (``make proofs``).

15.3 Headroom gating
--------------------

The refill headroom of release 1.3 loaded at every edge, because its
gating proof did not close with it under the E3 gate. Release 1.4 loads it
under the E3 gate, with the E3 rate and burst from which the bucket reads
its limit and rate. The gating proofs of both bank kinds now run by
k-induction, which closes with the headroom gated, and carry a proved lemma:
the headroom equals the bucket's E3 limit less its E3 rate, truncated to the
register's width, armed at the group's first load after reset, because the
registers have no reset. The lemma refuses a headroom formed from the wrong
parameter field, and the group's hold check refuses a headroom under the E4
gate (``make test-proofs``). The bucket stage proof runs a 25-bit queue
bucket beside the 33-bit EVC bucket, and fails with 24 bits.

The E3 operand register of a bank now copies the front end's free-running
E2 register, so while the E3 gate is closed its source moves and the gated
register differs from an ungated one. No unit reads it then, because the
operation flags are clear without a valid operation in E3 and the update
returns the base. The gating proofs therefore hold the operand between the
bank's operations and prove that idle update, and the equality proofs of
section 15.2 cover the bank with the free-running operand.

The four operation flags of each bucket stay on the free-running clock.
They must clear when no operation enters E3, which happens in 37% of a
queue bank's cycles, and a flag held at 1 by a closed gate would apply a
stale refill to the held result.

15.4 Power
----------

Release 1.3 drew 5.7 mW more than release 1.2 by the power check's own
figure. The split below takes both runs' instance power, with each unnamed
cell and each clock-tree buffer given to units by the rule of section 9.6
(``make power-split``).

==================  ==========  ==========  ==========
Kind                r22 (mW)    r24 (mW)    change (mW)
==================  ==========  ==========  ==========
SRAMs               31.22       31.21       -0.01
flops               21.19       24.53       +3.34
clock network       8.28        9.47        +1.18
logic               9.18        10.37       +1.19
total               69.87       75.57       +5.70
==================  ==========  ==========  ==========

==================  ==========  ==========  ==========
Unit                r22 (mW)    r24 (mW)    change (mW)
==================  ==========  ==========  ==========
queue banks (4)     46.35       49.44       +3.09
EVC bank            13.47       14.01       +0.54
ports               3.32        4.56        +1.25
status merge        2.02        2.12        +0.10
shared              3.76        4.51        +0.76
other units         0.95        0.91        -0.04
total               69.87       75.57       +5.70
==================  ==========  ==========  ==========

The nine buckets take 3.63 mW of the rise. Of that, the 306 E3 flops draw
2.29 mW net of the 27 flops that they replaced, and the banks' clock
subtrees 0.60 mW, so the E3 flops and their clocks cause about half of the
rise. The ports' E1 registers and their logic take 1.25 mW, the shared
tree and logic 0.76 mW. Release 1.4 takes out 384 flops, and the headroom
returns under the E3 gate. Its figures are listed in section 15.5.

15.5 Results
------------

The release run of release 1.4 signed off every configuration. Its figures
are listed below, from the sign-off runs r25 (``hts``), v5 (``hts_fast``),
e12 (``hts_eco``), v6 (``hts_eco_fast``) and m9 (``hts_meco``), and from
the project's own checks in the same run.

===================================  ==========  ================  ===========  ================  ============
Figure                               ``hts``     ``hts_fast``      ``hts_eco``  ``hts_eco_fast``  ``hts_meco``
===================================  ==========  ================  ===========  ================  ============
clock                                156.25 MHz  175 MHz           156.25 MHz   175 MHz           156.25 MHz
setup slack, every mode and corner   +0.459 ns   +0.219 ns         +0.459 ns    +0.219 ns         +0.459 ns
hold slack, every mode and corner    +0.037 ns   +0.037 ns         +0.050 ns    +0.050 ns         +0.050 ns
workload power, check's figure       69.3 mW     78.0 mW           69.3 mW      78.0 mW           69.3 mW
workload power that stands           93.7 mW     105.3 mW          --           --                --
===================================  ==========  ================  ===========  ================  ============

Against release 1.3 the start fell from 63.5% to 62.4%, the synthesized
cells from 20,046 to 19,103 and the registers from 4,963 to 4,579. The
workload power that stands fell from 100.0 mW to 93.7 mW at 156.25 MHz
and from 112.5 mW to 105.3 mW at 175 MHz. Split by kind as in section
15.4, the flops draw 21.4 mW against 24.5 mW in release 1.3, the clock
network 8.1 mW against 9.5 mW and the logic 8.6 mW against 10.4 mW, while
the SRAMs are unchanged (``make power-split``). The E0 to E1
paths through the cost sum keep 2.221 ns of slack against the 2.2 ns laid
out for the revision 3 change (section 10.7), where release 1.3 kept
2.109 ns, and the metal ECO closes with +0.459 ns at 156.25 MHz and
+0.042 ns at 5.714 ns, which nothing judges.

16 Two-bank derivative
======================

The derivative ``hts_b2`` serves devices with two traffic classes. It is the
same shaper with ``NUM_BANKS`` = 2 (512 queues), the lower end of the range
of section 1.2, on an outline of its own. It is a second block and not a
stepping, so it has its own die, pins and LEF, and both blocks can stand in
one chip library. The four-bank block and its three revisions are unchanged
and rebuild byte for byte.

16.1 Build and names
--------------------

The derivative is ``hts`` built with three design defines: ``HTS_NUM_BANKS``
= 2 gives the default of ``NUM_BANKS``, ``HTS_REVISION`` = 3 the default of
``REVISION``, and ``HTS_B2`` names the module ``hts_b2`` in place of
``hts``. Its design description sets them for the RTL and the testbench
alike, and the flow reads them from there, so synthesis, the layout, the
GDS top cell, the LEF macro and the Liberty cell are all ``hts_b2``. No
parameter is overridden from outside the RTL. Each arm of the define
writes the module's name in full, because the sign-off command's mutant
check finds the top's file by that name. A first form took the name from a
macro, and the check then kept the unmutated top beside each mutant, so no
mutant took effect.

A wrapper module around ``hts`` was not used. It would add a level, so every
instance name would gain a prefix (``u_hts.u_front`` in place of
``u_front``), and every name query of the constraints, the flow's
floorplan, spare, clock and reset-tree scripts, the floorplan check, the
unit table of the area and power splits and the crossing names of the
sign-off configuration would need the prefix as a variable. Built from the
defines, the derivative has the same instance names as the four-bank block,
and each of those queries serves both. The routed netlist is proved equal
to the derivative's RTL (``make BLOCK=hts_b2 equiv``).

The flow builds either block. ``make`` takes ``BLOCK`` = ``hts`` (the
default) or ``hts_b2``, and each block has a make settings file (design
description, constraints, reserve) and a floorplan settings file (die goal,
slew repair margin, SRAM arrangement) under ``flow/blocks``. Every other
script is shared.

16.2 Function
-------------

The derivative follows the fewer-banks rules of section 4.7. A charge whose
queue names bank 2 or 3 is accepted in its slot, charges its EVC and port,
changes no queue bucket and reports ``QELIG`` low. A table access to queue
rows 512 to 1,023 writes nothing and reads zero, and the sweep word reports
banks 2 and 3 ineligible. The slots, the 7-cycle status latency, the
78.125 M/s charge rate, the initialization pass and the registers are those
of the four-bank block. The derivative is built at the function of
revision 3, the latest stepping, with the signed port overhead of section
4.8 in its RTL, so that software keyed on the revision field reads the
overhead correctly. ``ID`` reads 0x4854 with revision 0x03 and 2 banks
(0x48540302). The revision straps and the spare groups are kept, so a
later fix can still be made in metal, but no net is held for a patch.

16.3 Outline and area
---------------------

The outline follows the rule of section 9.1 with the derivative's own die
goal of 1,790,000 um2. At 62% that goal admits ``A`` up to about
1.084 mm2, and at the 62.5% bound up to about 1.093 mm2 (a 414-row core of
1,117.44 x 1,564.92 um). The first synthesis gave ``A`` = 1,068,504 um2,
under both, so the goal does not bind and the core is sized to 62% and
rounded down to the grid. The start may then lie anywhere from 62% to the
rounding's upper end, and the floorplan check holds it within 61.5% to
62.5%. The figures are listed below (run b2).

======================================  ==================================  ============
Figure                                  Derivation                          Value
======================================  ==================================  ============
standard cells, synthesized             netlist of ``hts_b2``               275,440 um2
scan flop increase                      every flop as its scan twin         50,615 um2
spare cells and their ties              section 9.5, 16 groups              3,905 um2
macros                                  five 2P 256x32, two 1P 256x64,      738,544 um2
                                        one 1P 256x48
placed area ``A``                       sum                                 1,068,504 um2
core height                             ``sqrt(1.4 A / 0.62)``, 410 rows    1,549.80 um
core width                              height / 1.4, 2,306 sites           1,106.88 um
die                                     core and margins                    1,122.24 x 1,564.92 um
die area                                                                    1,756,216 um2
starting utilization                    ``A`` over the core                 62.3%
======================================  ==================================  ============

The requirements estimate that two banks take about a third off the logic.
Against the four-bank block the synthesized cells fell by 85.0k um2
(23.6%) and the registers from 4,579 to 3,487. Two queue banks are 82.0k
um2 of that, and most of the rest is the status merge of the missing
banks. The standard-cell area by unit and kind is listed in
section 16.6.

16.4 SRAM arrangement
---------------------

The eight macros stand upright in four columns of two, as in section 9.2,
with no macro flat at an edge. Two upright 256x64 macros are 1,572 um tall
and do not stack in the 1,549.80 um core, so each shares a column with an
EVC macro. The two EVC macros stand in the south halves of the two western
columns and face each other across the EVC channel, next to the west band
and the front end. The queue parameter macros face each other in the north
halves of the same columns, and their data reach the bank channel across
the committed column on Metal5 in the extra stage that section 4.3 allows.
Each bank's committed and peak credit macros face each other across the
bank channel, with bank 0 in the north half. The columns are listed below
from west to east.

================  ===========  ======  =========================================  ==================
Column            Pins face    Turn    Macros, south then north                   Channel
================  ===========  ======  =========================================  ==================
EVC               east         R90     EVC parameters, queue 1 parameters         EVC
parameters        west         R270    EVC credit, queue 0 parameters             EVC
committed 0, 1    east         R90     queue 1 committed, queue 0 committed       banks 0 and 1
peak 0, 1         west         R270    queue 1 peak, queue 0 peak                 banks 0 and 1
================  ===========  ======  =========================================  ==================

The columns are 1,384.3, 1,490.3, 1,408.7 and 1,408.7 um tall, centred on
the core's height. Their widths (118.78, 136.97, 136.97 and 136.97 um) and
the 3 um gap between the back-to-back columns leave 574.2 um for the west
band and the two channels, shared as in section 9.3.

==========  ===========================  ===========  ===========  ==========
Band        Units                        Cells (um2)  Height (um)  Width (um)
==========  ===========================  ===========  ===========  ==========
west        every unit but the banks     131,330      1,549.8      292.80
EVC         ``hts_evcbank``              22,733       1,490.3      110.00
banks 0, 1  two ``hts_qbank``            69,738       1,408.7      171.39
==========  ===========================  ===========  ===========  ==========

The pins, the power grid with its own grid over every rotated macro, the
SRAM clock tap, the scan chains, the spare groups and the planned reset tree
are those of the four-bank block. The link pins take the middle third of a
1,564.92 um west edge and the AHB-Lite pins the west half of a 1,122.24 um
north edge.

16.5 Constraints and repair
---------------------------

The derivative is built after the production ECO, so its constraints carry
the production stepping's figures from the first run in both modes: 60 ps
of hold uncertainty and a transition limit of 1.0 ns on data and clock
paths. The clock is 6.4 ns, and there is no 175 MHz grade. Synthesis,
placement, the clock tree and every repair run against these constraints,
and the layout needs no ECO. The cost sum has no reserve, since the signed
overhead is in the RTL.

The first layout (run b1) was repaired at global route with 30% of the
slew limit in hand, as the four-bank block is. Sign-off then read a 430 um
parameter net from a repair buffer at 1.038 ns against the 1.0 ns limit, 1.48
times the 0.7 ns that the repair had allowed, because the detailed route
lengthened it. The derivative's slew repair keeps 40% in hand, so that such
a net reads about 0.89 ns (run b2).

16.6 Area by unit and kind
--------------------------

The standard-cell area of the derivative as synthesized is listed below by
unit and cell kind, counted by the rule of section 9.6 (``make BLOCK=hts_b2
area-table``). Each queue bank is within 0.2k um2 of its four-bank size.
The other units differ from release 1.4 by 0.5k um2 or less, since the
derivative is synthesized at 6.4 ns where the four-bank block is
synthesized at 5.714 ns, except the status merge, which merges two banks
and is 2.6k um2 smaller.

=============  =====  =========  =========  ==========  =========  ===========  =========  =========  =========
Unit           Flops  Flops um2  Gates um2  Adders um2  Muxes um2  Buffers um2  Other um2  Total um2  Twins um2
=============  =====  =========  =========  ==========  =========  ===========  =========  =========  =========
g_bank[0]        546     26,761        185       3,340      3,383        1,216      6,194     41,079      7,925
g_bank[1]        546     26,757        185       3,522      3,329        1,266      5,846     40,905      7,925
u_evcbank        355     17,395        185       2,549      1,783          760      3,620     26,292      5,153
u_ports        1,170     57,319      1,080       1,107     14,940       10,340     16,213    100,999     16,983
u_front          246     12,053         62           0      1,454        1,261        566     15,396      3,571
u_status         200      9,798        216           0      2,154          880      2,110     15,157      2,903
u_ahb            180      8,818        154           0      2,653        1,608      1,466     14,699      2,613
u_cfg            146      7,152         62           0      1,367        1,150        464     10,196      2,119
u_cfg_cdc         86      4,213         31           0      1,269          220         18      5,751      1,248
u_sweep            9        441          0          87          0            0         73        601        131
u_init             1         49          0           0          0            0         36         85         15
u_reset_sync       2         98          0           0          0            0          0         98         29
block outputs      0          0          0           0          0           64          0         64          0
shared             0          0          0         374        995          601      2,048      4,017          0
total          3,487    170,853      2,159      10,979     33,327       19,365     38,656    275,339     50,615
=============  =====  =========  =========  ==========  =========  ===========  =========  =========  =========

16.7 Results
------------

The derivative's sign-off run b3, in the release run of release 1.5,
ended in SIGNOFF PASS against its locked limits. Its figures are listed
below beside those of the four-bank base at 156.25 MHz (run r26).

===================================  ===========  ===========
Figure                               ``hts``      ``hts_b2``
===================================  ===========  ===========
queue banks, SRAMs                   4, 14        2, 8
synthesized cells                    19,103       14,597
registers                            4,579        3,487
die area                             2.843 mm2    1.756 mm2
start at the floorplan               62.4%        62.3%
hold uncertainty, transition limit   40 ps,       60 ps,
                                     1.5 ns       1.0 ns
setup slack, every mode and corner   +0.459 ns    +0.695 ns
hold slack, every mode and corner    +0.037 ns    +0.072 ns
worst transition, slow               0.997 ns     0.902 ns
workload power, check's figure       69.3 mW      44.7 mW
workload power that stands           93.7 mW      58.3 mW
IR drop, worse rail                  0.17%        0.10%
===================================  ===========  ===========

The derivative's worst setup path is the same-row loop of bank 1's peak
bucket (+0.694 ns by sign-off and by ``make BLOCK=hts_b2 path-classes``).
The class report reads the functional-mode scan output of chain 5 at
+0.706 ns and the link output ``chg_ready`` at +0.813 ns, and it reads
port paths up to 0.08 ns below sign-off (``runs/signoff_r26.rst``). Its worst hold is at an SRAM data input at the fast corner
(+0.072 ns with 60 ps), under the clock tap of section 8.3, which the
derivative keeps (0.789 ns at the slow corner and 0.318 ns at the fast
one).

