.. ============================================================================
.. integration.rst  HTS shaper notes for chip integration
.. ============================================================================

=========================================
HTS Shaper Integration Notes
=========================================

The ``hts`` block is the hierarchical token-bucket shaper of the traffic
manager, hardened as one flat level in IHP SG13G2 with 14 kit SRAMs. It sits
beside the scheduler, which charges it on the ``chg_*`` link at 156.25 MHz and
reads eligibility from ``sts_*``, and it is configured over a 32-bit AHB-Lite
slave at 100 MHz. The behaviour at the ports is defined in the HTS Shaper
Interface Specification, and the derivation of every budget below in the HTS
Shaper Design Specification.

Two revisions are delivered. The base revision ``hts`` ships on the samples,
and the production ECO ``hts_eco`` raises the hold uncertainty and tightens
the transition limit for the industrial-temperature stepping. Both have the
same RTL, outline, pins and power grid.

Every figure in these notes that depends on the layout is written by
``make handoff`` from the build into ``doc/handoff/``, and each of those
tables names the build that it was read from. The notes are therefore
refreshed with the layout, and the typed figures are those of the
specifications.

1 Hand-off views
================

1.1 Files
---------

``make handoff`` writes the views of each revision into
``build/handoff/REVISION/`` as listed below, with ``REVISION`` being ``hts``
or ``hts_eco``.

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
``REVISION_func.sdc``       constraints of the functional mode
``REVISION_shift.sdc``      constraints of the scan shift mode
==========================  ==================================================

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
with the sign-off workload's activity, is 0.14% on the worse rail
(``VSS``, run r12) and the same in the ECO revision (run e5).

4 Clocks and port timing
========================

4.1 Clocks
----------

The block has two clocks, listed below. Every path between them inside the
block is synchronized.

=========  ===========  ===========  ==========================================
Clock      func         shift        Use
=========  ===========  ===========  ==========================================
``clk``    6.4 ns       40 ns        core clock, the ports' 10GbE reference,
                                     shared with the scheduler
``hclk``   10.0 ns      40 ns        fabric clock, asynchronous to ``clk``
=========  ===========  ===========  ==========================================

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

The views and the SDC files assume the outside delays below, counted from the
mean clock arrival. Each input is driven by ``sg13g2_buf_4`` or a cell of
equal strength, and each output is loaded with 20 fF.

==================================  ========  =========  =========  ==========
Ports                               Clock     Input max  Input min  Output max
==================================  ========  =========  =========  ==========
``chg_*`` inputs                    ``clk``   4.16 ns    0.15 ns
``chg_ready``, ``sts_*``            ``clk``                         4.16 ns
AHB-Lite inputs, ``hresetn``        ``hclk``  4.5 ns     0 ns
AHB-Lite outputs                    ``hclk``                        4.5 ns
``test_mode``, ``scan_en``,         ``clk``   4.16 ns    0 ns       4.16 ns
chains 0 to 6
chain 7                             ``hclk``  6.5 ns     0 ns       6.5 ns
==================================  ========  =========  =========  ==========

Every output is driven by a register and has a minimum output delay of 0 ns,
so the chip needs no hold time outside. Hold at the outputs is checked with
the 20 fF load. ``rst_n`` is asynchronous and is only bounded to 6.4 ns inside the
block. In the ``shift`` mode every port has 16 ns outside at 40 ns.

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
func       0              0            ``clk`` 6.4 ns, ``hclk`` 10 ns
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

With ``test_mode`` high the core reset bypasses its synchronizer, so the
tester controls ``rst_n`` directly. ``test_mode`` and ``scan_en`` must be held
low in functional operation, and both resets must be applied after scan
before functional use. The SRAMs have no test access from the ports.

7 Revisions
===========

The revisions differ in the limits below. The RTL does not change, and the
ECO touches at most 3% of the base instances by added buffers and resized or
moved cells. The clock tree, SRAM placement, pins and grid are frozen, and
the ECO netlist is proven equivalent to the base netlist.

================================  ==============  ==============
Item                              ``hts``         ``hts_eco``
================================  ==============  ==============
hold uncertainty                  40 ps           60 ps
core-net transition limit         1.5 ns          1.0 ns
clock-net transition limit        1.0 ns          1.0 ns
setup uncertainty                 190 ps          190 ps
views                             ``hts_*``       ``hts_eco_*``
================================  ==============  ==============

.. include:: handoff/revisions.rst

.. include:: handoff/timing_eco.rst

The Liberty cell is ``hts`` in both revisions and only the library names
differ, so a chip selects a revision by the views and netlist that it reads.
The chip floorplan and grid serve both. Whether each revision is signed off
is given in the README and the run records.
