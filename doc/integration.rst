.. ============================================================================
.. integration.rst  HTS shaper notes for chip integration
.. ============================================================================

=========================================
HTS Shaper Integration Notes
=========================================

The ``hts`` block is the hierarchical token-bucket shaper of the traffic
manager, hardened as one flat level in IHP SG13G2 with 14 kit SRAMs. It sits
beside the scheduler, which charges it on the ``chg_*`` link at 156.25 MHz,
or at 175 MHz in the fast grade, and reads eligibility from ``sts_*``, and it is configured over a 32-bit AHB-Lite
slave at 100 MHz. The behaviour at the ports is defined in the HTS Shaper
Interface Specification, and the derivation of every budget below in the HTS
Shaper Design Specification.

Three revisions are delivered, one for each stepping. The base revision
``hts`` ships on the samples. The production ECO ``hts_eco`` raises the hold
uncertainty and tightens the transition limit for the industrial-temperature
stepping. The metal ECO ``hts_meco`` changes only metal on the production
layout and makes the port overhead signed. All three have the same outline,
pins and power grid (section 7). The base and the production ECO are also
signed off at 175 MHz, and the metal ECO is not (section 8). The two-bank
derivative ``hts_b2`` is a block of its own, with its own outline and pins
(section 9).

Every figure in these notes that depends on the layout is written by
``make handoff`` from the build into ``doc/handoff/``, and each of those
tables names the build that it was read from. The notes are therefore
refreshed with the layout, and the typed figures are those of the
specifications.

1 Hand-off views
================

1.1 Files
---------

``make handoff`` builds the three revisions in turn, the production ECO on a
copy of the routed base and the metal ECO on a copy of the routed production
ECO. It writes the views of each into ``build/handoff/REVISION/`` as listed
below, with ``REVISION`` being ``hts``, ``hts_eco`` or ``hts_meco``.

==========================  ==================================================
File                        Contents
==========================  ==================================================
``REVISION.gds``            routed layout with the kit cells and SRAMs merged
``REVISION.lef``            pin view: outline, pins, supply stripes and
                            obstructions
``REVISION.v``              routed netlist with the scan chains stitched,
                            without fill cells
``REVISION_slow.lib``       timing view at the slow corner
``REVISION_typ.lib``        timing view at the typical corner
``REVISION_fast.lib``       timing view at the fast corner
``REVISION_slow.spef``      parasitics at the slow corner
``REVISION_typ.spef``       parasitics at the typical corner
``REVISION_fast.spef``      parasitics at the fast corner
``REVISION_func.sdc``       constraints of the functional mode at 156.25 MHz
``REVISION_fast.sdc``       constraints of the functional mode ``fast`` at
                            175 MHz (``hts`` and ``hts_eco`` only)
``REVISION_shift.sdc``      constraints of the scan shift mode
==========================  ==================================================

Note that ``REVISION_fast.sdc`` holds the constraints of the mode ``fast``
(175 MHz), while ``REVISION_fast.lib`` and ``REVISION_fast.spef`` are the
views at the fast corner. The timing views are the same for both grades,
because they hold the block's arcs, not its clock.

The LEF and Liberty views are also committed in ``views/REVISION/`` by
``make views-update``, and sign-off compares them with the rebuilt ones.

1.2 Corners
-----------

The views are given at the corners below. The SRAM views of the fast corner
are characterized at -55 C and are used with the cells' -40 C view.

=========  =====================  ============================  ==============
Corner     Cells                  SRAMs                         Capacitance
=========  =====================  ============================  ==============
slow       ``slow_1p08V_125C``    ``slow_1p08V_125C``           nominal x 1.12
typ        ``typ_1p20V_25C``      ``typ_1p20V_25C``             nominal
fast       ``fast_1p32V_m40C``    ``fast_1p32V_m55C``           nominal x 0.88
=========  =====================  ============================  ==============

The parasitics are extracted once with the kit's calibrated OpenRCX rules
and the via resistances of the technology LEF. The kit gives no corner
rules, so the slow and fast files scale the nominal capacitance in their
``*C_UNIT`` line, as the sign-off corners do. Resistance is nominal at every
corner.

1.3 Timing views
----------------

Each Liberty view holds one cell ``hts``, with the functional mode's arcs,
checks, clock tree paths and pin limits. It is written in a layout session
that has only its own corner loaded, because with several corners loaded
the fast view takes the slow clock-to-output and hides hold misses at the
chip level. The views are written from the functional constraints without
their ``set_driving_cell`` lines, so no driver on the clock port is counted
into the arcs. The internal clock crossings are left out of the views.
Between ``clk`` and ``hclk`` the chip needs no timing relation.

The two SDC files are the block's sign-off constraints with every port delay
resolved against a register clock pin inside the block. They serve for
timing the block flat with its netlist and SPEF, and name the same input
drivers and output loads as section 4.

1.4 Read-back
-------------

``make handoff-readback`` reads each Liberty view into the layout tool's
timer at its corner with the kit cells, places a flop on every signal pin of
a wrapper, loads each output with 20 fF and times the wrapper with ideal
clocks. The read-back fails where a view cannot be read or linked. The
figures script also checks that the LEF view, each Liberty view and the DEF
have the same pins, and that every clock arrival and early clock-to-output
falls from slow through typical to fast. ``make test-handoff-figures`` shows
it refusing a fast view that carries the slow corner's delays.

2 Outline and pins
==================

.. include:: handoff/pins.rst

The scheduler link is on the middle of the west edge, and ``clk`` stands at
its centre. The AHB-Lite pins are on the west half of the north edge, and the
test pins on the west half of the south edge. Chain 7 is clocked by ``hclk``,
so its pins stand with the AHB-Lite group. Twelve of the 14 SRAMs stand
upright in six columns across the east three fifths of the block, and two
lie flat in its north-east and south-east corners. Metal1 to Metal4 are
blocked over every SRAM.

The block routes its signals on Metal1 to Metal5 and its grid on Metal5 and
TopMetal1. Chip signals may cross the block on TopMetal2 only.

3 Supply and power grid
=======================

3.1 Supply pins
---------------

The block has one supply. ``VDD`` also feeds the SRAMs' ``VDD!`` and
``VDDARRAY!``, and ``VSS`` is the common ground.

.. include:: handoff/supply.rst

The chip's TopMetal2 straps should cross the TopMetal1 stripes and drop onto
them along the height of the block, because every stripe is a pin over its
full length. TopMetal2 belongs to the chip, and the block places no shape on
it. The grid inside joins the stripes to the Metal1 rails by via stacks.
Over a flat SRAM, Metal5 stripes cross the macro's Metal4 supply pins. Over
an upright SRAM, whose Metal4 bars run parallel to Metal5, every bar takes a
via stack to each TopMetal1 stripe that crosses it, and Metal5 stripes lie
on the bars of the two bit-cell arrays.

3.2 IR drop
-----------

The static drop is limited to 2.5% of the supply on each rail, 30 mV at
the typical 1.2 V, from the chip's supply to the cell rails and the SRAM
pins. The drops of the chip's grid and of the block's own grid add, so the
limit is shared between them. The block takes 0.5% (6 mV) from its
TopMetal1 pins down to the rails, and leaves 2.0% (24 mV) to the chip's
grid down to those pins. Its measured drop, fed over every TopMetal1 pin
with the sign-off workload's activity, is 0.17% on the worse rail at
156.25 MHz and 0.19% at 175 MHz in release 1.4 (runs r25 and v5).

3.3 Workload power
------------------

The workload power of the base is about 93.7 mW at the typical corner
and 156.25 MHz (run r25), and about 105.3 mW at 175 MHz (run v5), and a
chip power budget should take these figures. Release 1.3 drew about
100.0 mW, release 1.2 94.3 mW and release 1.1 134.9 mW at 156.25 MHz,
counted in the same way.
The figures come from the bench's sustained workload, which charges in
every charge slot and configures 40 queues and 24 EVCs, so most refills
find a zero rate and drop their write. Where every refill changes its
row's credit, as with all rows configured and below their burst, the
credit SRAMs draw up to 23.5 mW more at 156.25 MHz.

The sign-off power check gives 69.3 mW and 78.0 mW for the same runs. It
takes the duties of each SRAM's enable pins as independent, and since
release 1.2 the read and write enables follow the memory enable, so it
counts a read in about half the cycles that have one. From the enables'
own duties the SRAM clock energy is 24.4 mW (27.3 mW at 175 MHz) above the
check's (``make sram-power``), which gives the figures above. Release 1.1
held its read enables high, so its 134.9 mW is the check's own figure.

At 175 MHz the power rises with the access rate, by 12% on the same
workload. It has no target.

The chip sees no clock gate at the block's pins. The 82 gates are inside,
and ``scan_en`` opens all of them.

4 Clocks and port timing
========================

4.1 Clocks
----------

The block has two clocks, listed below. Every path between them inside the
block is synchronized.

=========  ========  ========  ========  ====================================
Clock      func      fast      shift     Use
=========  ========  ========  ========  ====================================
``clk``    6.4 ns    5.714 ns  40 ns     core clock, shared with the
                                         scheduler
``hclk``   10.0 ns   10.0 ns   40 ns     fabric clock, asynchronous to
                                         ``clk``
=========  ========  ========  ========  ====================================

The functional mode is ``func`` at 156.25 MHz, where ``clk`` is the ports'
10GbE reference, and ``fast`` at 175 MHz. The chip runs one of the two.

4.2 Clock latency
-----------------

The port budgets count from the mean arrival of each clock at the block's
registers, not from the clock pin. The chip's clock tree must therefore
clock the scheduler's link registers and the AHB-Lite master's registers at
the block's clock pin plus that mean arrival, and balance its tree to the
clock tree paths of the Liberty views.

.. include:: handoff/timing.rst

4.3 Port budgets
----------------

The views and the SDC files assume the outside delays below at 156.25 MHz,
counted from the mean clock arrival. Each input is driven by ``sg13g2_buf_4`` or a cell of
equal strength, and each output is loaded with 20 fF.

==========================================  ========  =========  =========  ==========
Ports                                       Clock     Input max  Input min  Output max
==========================================  ========  =========  =========  ==========
``chg_*`` inputs                            ``clk``   4.16 ns    0.15 ns
``chg_ready``, ``sts_*``                    ``clk``                         4.16 ns
AHB-Lite inputs, ``hresetn``                ``hclk``  4.5 ns     0 ns
AHB-Lite outputs                            ``hclk``                        4.5 ns
``test_mode``, ``scan_en``, chains 0 to 6   ``clk``   4.16 ns    0 ns       4.16 ns
chain 7                                     ``hclk``  6.5 ns     0 ns       6.5 ns
==========================================  ========  =========  =========  ==========

Every output is driven by a register and has a minimum output delay of 0 ns,
so the chip needs no hold time outside. Hold at the outputs is checked with
the 20 fF load. ``rst_n`` is asynchronous and is only bounded to one ``clk``
period inside the block. In the ``shift`` mode every port has 16 ns outside
at 40 ns.

The fast grade keeps 65% of its 5.714 ns period outside the block on the
``clk`` ports, and the same drivers and loads. Its constraints assume the
outside delays below. The AHB-Lite and chain 7 figures are unchanged.

==========================================  ========  =========  =========  ==========
Ports, 175 MHz                              Clock     Input max  Input min  Output max
==========================================  ========  =========  =========  ==========
``chg_*`` inputs                            ``clk``   3.714 ns   0.15 ns
``chg_ready``, ``sts_*``                    ``clk``                         3.714 ns
AHB-Lite inputs, ``hresetn``                ``hclk``  4.5 ns     0 ns
AHB-Lite outputs                            ``hclk``                        4.5 ns
``test_mode``, ``scan_en``, chains 0 to 6   ``clk``   3.714 ns   0 ns       3.714 ns
chain 7                                     ``hclk``  6.5 ns     0 ns       6.5 ns
==========================================  ========  =========  =========  ==========

The scheduler's side of the link must therefore fit in 3.714 ns at each
end, against 4.16 ns at 156.25 MHz.

5 Resets and initialization
===========================

Each reset can be applied alone, and no port accepts a transfer while the
logic behind it is in reset. The resets are listed below.

============  =================  ===========================  ===============
Reset         Assertion          Deassertion                  Minimum length
============  =================  ===========================  ===============
``rst_n``     asynchronous       asynchronous, synchronized   4 ``clk``
                                 inside on ``clk``            cycles
``hresetn``   asynchronous       synchronous to ``hclk``, as  4 ``hclk``
                                 AHB-Lite requires            cycles
============  =================  ===========================  ===============

Both minimum lengths hold with ``clk`` running. The behaviour seen at the
ports is summarized below.

==============================  ==============================================
Event                           Ports
==============================  ==============================================
``rst_n`` low                   ``chg_ready`` and ``sts_valid`` low, the
                                AHB-Lite slave keeps working
``rst_n`` released              the initialization pass clears every table,
                                and ``chg_ready`` is first high exactly 258
                                ``clk`` cycles after the first ``clk`` edge
                                at which ``rst_n`` is high (256 with
                                ``test_mode`` high)
after the pass                  the first sweep word reports row 0, and every
                                bucket is ineligible until configured
``STATUS.READY``                follows the core within three ``hclk`` cycles
``CMD`` written during reset    accepted, waits with ``STATUS.BUSY`` high
or initialization               until the pass ends, then performed
``hresetn`` low                 ``hreadyout`` high, ``hresp`` low, the core
                                keeps running and charges keep flowing
``hresetn`` released            a transfer in the first ``hclk`` cycle is
                                answered normally
both resets together            the block starts as from power-up, whatever
                                state it held
==============================  ==============================================

The scheduler must not rely on ``chg_ready`` until the pass has ended, and
software can poll ``STATUS.READY`` for the same event. ``hresetn`` is timed
as an AHB-Lite input, so its release must meet the input budget of
section 4.3.

6 Test
======

Every flop is a scan flop, and the block has eight chains. Chains 0 to 6 hold
the ``clk`` flops and chain 7 the ``hclk`` flops, and no chain crosses between
the clocks. The modes are set at the ports as below.

=========  =============  ===========  =======================================
Mode       ``test_mode``  ``scan_en``  Clocks and state
=========  =============  ===========  =======================================
func       0              0            ``clk`` 6.4 ns (5.714 ns in the
                                       fast grade), ``hclk`` 10 ns
shift      1              1            both at 40 ns, every clock gate open,
                                       every SRAM disabled
=========  =============  ===========  =======================================

The chains are reached through the ports below.

==========  ========  ===============  ================  ======================
Chains      Clock     Input            Output            Pins
==========  ========  ===============  ================  ======================
0 to 6      ``clk``   ``scan_in[i]``   ``scan_out[i]``   south edge, in pairs
7           ``hclk``  ``scan_in[7]``   ``scan_out[7]``   north edge
==========  ========  ===============  ================  ======================

The eight spare flops of section 7.3 are on chains 0 to 6 with their D
input tied low, so they shift like any other flop and capture zero. With
``test_mode`` high the core reset bypasses its synchronizer, so the tester
controls ``rst_n`` directly. ``test_mode`` and ``scan_en`` must be held
low in functional operation, and both resets must be applied after scan
before functional use. The SRAMs have no test access from the ports.

7 Revisions
===========

7.1 Steppings
-------------

Each revision serves one stepping of section 4.5 of the HTS Shaper Interface
Specification. Software tells them apart by the revision field of ``ID``
(bits 15:8), which reads as below in the block's build with four queue banks.

==============  ==========  ===============  ===============================
Revision        Stepping    ``ID``           Built from
==============  ==========  ===============  ===============================
``hts``         Samples     0x4854_0104      the RTL
``hts_eco``     Production  0x4854_0204      a copy of the routed ``hts``
``hts_meco``    Metal ECO   0x4854_0304      a copy of the routed
                                             ``hts_eco``
==============  ==========  ===============  ===============================

The three revisions share one RTL, in which the parameter ``REVISION`` sets
the revision field and, from revision 0x03, the signed port overhead. Its
default comes from the define ``HTS_REVISION`` of each revision's design
description (section 4.8 of the design specification). Only the base revision is
synthesized from it. The two later revisions are changes of a routed layout,
and each netlist is proven equivalent to the RTL synthesized at its own
revision. The production ECO is also proven equal to the base's routed
netlist with the straps set to 0x02, so the revision field is its only
change of function. The revisions differ as listed below.

============================  ================  ================  ==================
Item                          ``hts``           ``hts_eco``       ``hts_meco``
============================  ================  ================  ==================
hold uncertainty              40 ps             60 ps             60 ps
core-net transition limit     1.5 ns            1.0 ns            1.0 ns
clock-net transition limit    1.0 ns            1.0 ns            1.0 ns
setup uncertainty             190 ps            190 ps            190 ps
constraints                   base              production        production
port overhead                 0 to 255 bytes    0 to 255 bytes    -128 to +127
                                                                  bytes
cells                         as synthesized    buffers added,    as ``hts_eco``,
                              and placed        cells resized or  48 spare gates
                                                moved             wired in
revision straps               0x01              bits 0 and 1      bit 0 rewired
                                                rewired
masks changed                 full set          base layers and   Metal1 to Metal5
                                                metal             and Via1 to Via4
views                         ``hts_*``         ``hts_eco_*``     ``hts_meco_*``
============================  ================  ================  ==================

The production ECO touches at most 3% of the base instances, and keeps the
clock tree, SRAM placement, pins and grid of the base. The metal ECO keeps
every cell of the production layout where it stands, fill cells included,
and wires its change on Metal2 to Metal5 with their vias. Its base layers
and the top metals with their vias, which carry the grid, are held. The
masks that it changed are Metal1 to Metal5 and Via1 to Via4, as compared
shape by shape with the production layout by the metal ECO's own mask
check. Metal5 and Via4 are among them because the front end's cost adder
stands on both sides of the EVC SRAM column and only Metal5 crosses it, and
Metal1 because the router reaches the spares' pins there.

7.2 Layout and timing figures
-----------------------------

The pin view of ``hts_meco`` keeps the outline, pins and supply stripes of
``hts`` and ``hts_eco``. The Liberty cell is ``hts`` in all
three and only the library names differ, so a chip selects a revision by the
views and netlist that it reads, and the chip floorplan and grid serve all
three. The figures of the three layouts are compared below, with the
SHA-256 of each revision's GDS, so that a rebuild of a release commit can be
checked against the files handed over.

.. include:: handoff/revisions.rst

.. include:: handoff/timing_eco.rst

.. include:: handoff/timing_meco.rst

Whether each revision is signed off is given in the README and the run
records.

7.3 Spare cells
---------------

The base layout carries spare cells, so that a functional fix can be made in
metal alone, and the later revisions keep them where they stand. There are
351 spare gates and flops in 21 groups, with 111 tie cells that hold their
inputs, and they are named ``spare_<group>_<kind>_<n>``. The groups are
listed below. Section 9.5 of the design specification gives the full mix of
each.

=================================  ==============================  =====  =====  =====
Groups                             Place                           Gates  Flops  Ties
=================================  ==============================  =====  =====  =====
``west_1`` to ``west_5``           west band, centre line          65     2      22
``evc_1`` to ``evc_5``             EVC channel, centre line        65     2      22
``bank_01_1`` to ``bank_01_5``     channel of banks 0 and 1        65     2      22
``bank_23_1`` to ``bank_23_5``     channel of banks 2 and 3        65     2      22
``front``                          by the front end's cost adder   83            23
all                                                                343    8      111
=================================  ==============================  =====  =====  =====

The band groups stand in five rows 394.6 um apart, counted from the south,
and the groups of rows 2 and 4 hold a scan flop. A band group holds one each
of NAND2, NOR2, AND2, OR2, XOR2, XNOR2, AOI21, OAI21 and MUX2, with inverters
and buffers of strengths 1 and 4. The front group is sized to the change of
revision 0x03, with more AND2, NOR2 and XOR2 and the wide NOR gates of its
borrow, and stands in the EVC channel by the upper bits of the cost adder.

In the placement of commit e8e52b5 every register stands within 327.5 um of
a group, against the specification's limit of 400 um. The front group stands
132.9 um from the cells on the nets that the change cuts, against a limit of
150 um, and 18.9 um from those of the upper cost bits. Every input of a spare
gate is on a tie-low cell, every output is open, and the gates are marked
dont_touch. The spare flops are clocked by ``clk`` and chained (section 6).

The change of ``hts_meco`` takes 40 gates of the front group, listed below
with those of each kind that stay free there. The band groups are untouched.

=========  ======  ============
Kind       Taken   Left free
=========  ======  ============
and2       18      8
xor2       7       3
nor2b      4       2
nand3      4       2
nor3       3       2
nor2       2       3
nor4       1       2
and3       1       3
=========  ======  ============

The front group also keeps its three XNOR2, three NAND2, three inverters of
strength 1, one each of OR2, AOI21, OAI21, MUX2 and the strength 4 inverter,
and two buffers of each strength, so 43 gates are left there for a later
fix, besides the 260 gates and 8 flops of the band groups.

7.4 Signed port overhead
------------------------

From revision 0x03 the port overhead of ``TABLE`` 7 is a two's complement
byte, and a charge costs ``16 * max(L + OVERHEAD[p], 0)`` credit units
(sections 2.1 and 4.3 of the interface specification). Software writes the
overhead of port ``p`` in bits 7:0 of ``WDATA_LO`` and then ``CMD`` with
``TABLE`` 7 and ``ROW`` ``p``, as for any indirect write. It must read the
revision field of ``ID`` first. At revisions 0x01 and 0x02 it writes 0 to
255. At revision 0x03 it writes -128 to +127 as a byte, so an overhead that
takes off 4 bytes is written as 0xFC.

A byte of 0x80 to 0xFF means 128 to 255 bytes at the earlier revisions and
-128 to -1 at revision 0x03. An overhead above 127 bytes therefore cannot be
set on the metal ECO, and software that writes one for the earlier
steppings must not write the same byte at revision 0x03. At revision 0x03 a
frame whose length and overhead add to zero or less costs nothing. A
read of ``TABLE`` 7 returns the byte as written in every stepping, and a new
overhead applies from the next accepted charge.

8 Speed grades
==============

8.1 Clocks of each revision
---------------------------

The block runs ``clk`` at 156.25 MHz or, in the fast grade, at 175 MHz for
devices with 50 Gb/s of egress. The function and the cycle behaviour at
every port are the same at both clocks. The base and the production ECO ship
in both grades and are signed off at both clocks under configurations of
their own. The metal ECO is signed off at 156.25 MHz only, because its
signed overhead adds about 1.9 ns to paths that the 5.714 ns cycle cannot
take (section 14.1 of the design specification). The revisions and their
clocks are listed below.

==============  ==========  ==============  ====================  ====================
Revision        Stepping    ``ID`` bits     156.25 MHz            175 MHz
                            15:8
==============  ==========  ==============  ====================  ====================
``hts``         Samples     0x01            signed off (``hts``)  signed off
                                                                  (``hts_fast``)
``hts_eco``     Production  0x02            signed off            signed off
                                            (``hts_eco``)         (``hts_eco_fast``)
``hts_meco``    Metal ECO   0x03            signed off            not offered
                                            (``hts_meco``)
==============  ==========  ==============  ====================  ====================

A chip that runs ``clk`` at 175 MHz must therefore use ``hts`` or
``hts_eco``. Whether each configuration has passed sign-off is
given in the README and the run records.

8.2 Rates
---------

Rates are given per refill interval, and the intervals are counted in
``clk`` cycles: 512 for queues and EVCs, 32 for ports (section 2.2 of the
interface specification). The same rate value therefore gives 12% more
bandwidth at 175 MHz than at 156.25 MHz. ``ID`` reads the same in both
grades, so software cannot learn the clock from the block. It must take the
clock that the chip supplies from the chip's own configuration and scale
every rate to it as below, with the bandwidth ``B`` in bit/s of charged
bytes (length and overhead) and the clock ``f`` in Hz.

==============  ========================
Buckets         Rate value
==============  ========================
queues, EVCs    ``B x 1024 / f``
ports           ``B x 64 / f``
==============  ========================

A queue at 1 Gbit/s, for example, takes 6,554 at 156.25 MHz and 5,851 at
175 MHz. Bursts count bytes and do not depend on the clock. At revision
0x03 the clock is always 156.25 MHz.

9 Two-bank derivative
=====================

9.1 Block
---------

``hts_b2`` is the same shaper built with two queue banks (512 queues, traffic
classes 0 and 1), as a block of its own with its own die, pins, LEF and
GDS. Its GDS top cell, LEF macro and Liberty cell are all ``hts_b2``, so it
can stand in one chip library beside ``hts``. It has the ports, clocks,
modes, resets and pin order of ``hts``, runs at 156.25 MHz only, and is
built at the function of revision 0x03, with the signed port overhead.

Software tells the two blocks apart by ``ID`` bits 7:0, which give the
number of queue banks (4 in ``hts``, 2 in ``hts_b2``), and reads the
stepping in bits 15:8 as before. ``hts_b2`` reads 0x48540302. A charge to
a queue of bank 2 or 3 (``chg_queue`` bits 9:8 of 2 or 3) is accepted,
charges its EVC and port, and reports the queue ineligible, and table
accesses to queues 512 to 1,023 read zero and write nothing (section 2.1
of the interface specification). A scheduler that serves both blocks
should not charge those queues.

9.2 Hand-off views
------------------

``make handoff`` also builds the derivative from its RTL and writes its
views to ``build/handoff/hts_b2/`` with the names of section 1.1 and
``REVISION`` = ``hts_b2``. There is no ``hts_b2_fast.sdc``, because the
derivative has no 175 MHz grade. The LEF and Liberty views are committed in
``views/hts_b2/``. Its constraints carry the production stepping's figures
in both modes: 60 ps of hold uncertainty and a 1.0 ns transition limit. The
port budgets are those of section 4.3 at 156.25 MHz.

9.3 Outline, pins and supply
----------------------------

.. include:: handoff/hts_b2/pins.rst

.. include:: handoff/hts_b2/supply.rst

The derivative's static drop, fed over every TopMetal1 pin with the
sign-off workload's activity, is 0.10% on the worse rail (``VDD``, run b3),
within the same 0.5% share of section 3.2. Its workload power is about
58.3 mW at the typical corner and 156.25 MHz, counted from the SRAM
enables' own duties as in section 3.3. The power check's own figure is
44.7 mW.

9.4 Timing figures
------------------

.. include:: handoff/hts_b2/timing.rst

.. include:: handoff/hts_b2/revisions.rst

9.5 Spare cells
---------------

The derivative carries 16 spare groups with the mix of section 7.3: five
band groups on the centre lines of the west band, the EVC channel and the
channel of banks 0 and 1, and the front group by the cost adder. They hold
278 gates and 6 flops, with 89 tie cells, named as in section 7.3.

