.. ============================================================================
.. integration.rst  HTS shaper notes for chip integration
.. ============================================================================

=========================================
HTS Shaper Integration Notes
=========================================

The ``hts`` block is the hierarchical token-bucket shaper of the traffic
manager, delivered as one hardened level in IHP SG13G2. It sits beside the
scheduler, which charges it on the ``chg_*`` link and reads eligibility from
``sts_*``, and it is configured over AHB-Lite. The behaviour at its ports is
given in the HTS Shaper Interface Specification, and the derivations behind
the figures below in the HTS Shaper Design Specification. Two revisions are
delivered with the same pins and outline, the base revision for samples and
the ECO revision for the production stepping.

1 Pins
======

The outline is a rectangle of 1.4:1 with its long edges west and east, at
most 7 mm2, with the core inset by 7.68 um on the west and east and 7.56 um
on the north and south. Its final size follows from the first synthesis and
is given in the LEF view. The pins are placed by side as listed below.

=====  ======  =======  ====================================================
Side   Layer   Step     Pins
=====  ======  =======  ====================================================
west   Metal3  6.3 um   ``clk`` at the middle of the edge, ``chg_valid``,
                        ``chg_queue``, ``chg_evc``, ``chg_port``,
                        ``chg_len`` and ``rst_n`` above it, ``chg_ready``,
                        ``sts_valid`` and ``sts_word`` below it, all in the
                        middle third
north  Metal4  4.8 um   ``hresetn``, ``hsel``, ``htrans``, ``hwrite``,
                        ``hsize``, ``hburst``, ``hprot``, ``hready``,
                        ``haddr``, ``hclk``, ``hwdata``, ``hreadyout``,
                        ``hresp``, ``hrdata``, ``scan_in[7]``,
                        ``scan_out[7]``, in the west half
south  Metal4  9.6 um   ``test_mode``, ``scan_en``, ``scan_in[6:0]`` and
                        ``scan_out[6:0]`` in pairs, in the west half
=====  ======  =======  ====================================================

Signal pins and the block's own wiring use Metal1 to Metal5. The 14 SRAMs
stand in one column against the east edge and block Metal1 to Metal4 there,
so chip signals should not be routed over the east part of the block below
Metal5. The exact pin places are those of the LEF view.

2 Clocks
========

The block has two clocks, listed below.

=========  ===========  ======================================================
Clock      Period       Relation
=========  ===========  ======================================================
``clk``    6.4 ns       core clock, the ports' 10GbE reference, shared with
                        the scheduler
``hclk``   10.0 ns      fabric clock, asynchronous to ``clk``
=========  ===========  ======================================================

The scheduler's registers must be clocked at the mean arrival of ``clk`` at
the block's link registers, which the Liberty views give as the clock
latency of the link pins. The link budgets of section 4 assume this. Every
path between ``clk`` and ``hclk`` inside the block is synchronized, and the
chip needs no timing relation between them. In the ``shift`` mode both clocks
run at 40 ns (25 MHz).

3 Resets
========

Each reset may be applied alone, and the block stays consistent. The resets
and their minimum lengths are listed below.

============  ======================  ==========================  ===========
Reset         Assertion               Deassertion                 Minimum
============  ======================  ==========================  ===========
``rst_n``     asynchronous            asynchronous, synchronized  4 ``clk``
                                      inside on ``clk``           cycles
``hresetn``   asynchronous            synchronous to ``hclk``,    4 ``hclk``
                                      as AHB-Lite requires        cycles
============  ======================  ==========================  ===========

Both minimum lengths hold with ``clk`` running. After ``rst_n`` the block
clears its tables and raises ``chg_ready`` 258 ``clk`` cycles later, and
the scheduler must not depend on ``chg_ready`` before that.
``STATUS.READY`` tells software the same. After ``hresetn`` the slave answers
a transfer in its first cycle. ``hresetn`` is timed as an AHB-Lite input, so
its deassertion must meet the input budget of section 4.

4 Port timing
=============

The chip must hold the outside delays below. Delays count from the mean
clock arrival at the block's registers, each port is driven by
``sg13g2_buf_4`` or a cell of equal strength, and each output is loaded with
20 fF at most.

==================================  =======  ==========  ==========  ==========
Ports                               Clock    Input max   Input min   Output max
==================================  =======  ==========  ==========  ==========
``chg_*`` inputs                    clk      4.16 ns     0.15 ns
``chg_ready``, ``sts_*``            clk                              4.16 ns
AHB-Lite inputs and ``hresetn``     hclk     4.5 ns      0 ns
AHB-Lite outputs                    hclk                             4.5 ns
test and chains 0 to 6              clk      4.16 ns     0 ns        4.16 ns
chain 7                             hclk     6.5 ns      0 ns        6.5 ns
==================================  =======  ==========  ==========  ==========

The test row covers ``test_mode``, ``scan_en``, ``scan_in[6:0]`` and
``scan_out[6:0]``, and chain 7 covers ``scan_in[7]`` and ``scan_out[7]``.
``rst_n`` is asynchronous and is only bounded to 6.4 ns inside the block.

The outputs need no hold time outside, and every output is driven by a
register. In the ``shift`` mode every scan port has 16 ns outside at 40 ns.
``test_mode`` and ``scan_en`` are held low in functional operation and high
for the whole of a shift.

5 Supply and grid
=================

The block has one supply. ``VDD`` also feeds the SRAM array supply, and
``VSS`` is the common ground. The grid uses the layers listed below, and
TopMetal2 is left free for the chip. The stripe figures are the width and
the pitch of one ``VDD`` and ``VSS`` pair.

===========  ============  ========================================  ==========
Layer        Direction     Use in the block                          Stripes
===========  ============  ========================================  ==========
Metal1       horizontal    standard-cell rails                       0.44 um
Metal5       horizontal    stripes over each SRAM                    2.0 um,
                                                                     11.34 um
TopMetal1    vertical      stripes over the full core height, which  3.2 um,
                           are also the supply pins                  60.48 um
===========  ============  ========================================  ==========

Each TopMetal1 stripe is a pin over its full length, and the chip's
TopMetal2 straps should cross and connect to them along the height of the
block. The block's static drop from these pins is within 2.5% of the supply
on each rail. The drop of the chip's own grid down to the pins comes on top
and belongs to the chip's budget. The block's power and drop from the
sign-off workload are in its sign-off records.

6 Hand-off views
================

Both revisions are handed off with the views below. The base revision is
built from the frozen RTL and scripts, and the ECO revision by its script on
the routed base database. Liberty, SPEF and timing are given at the kit
corners ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``.

==========  ========================================  ==========================
View        Base revision                             ECO revision
==========  ========================================  ==========================
GDS         routed block with the kit SRAMs           new GDS
LEF         outline, pins and obstructions            same outline and pins
Liberty     one timing model per corner               one per corner, renewed
netlist     routed Verilog netlist with scan          ECO netlist, proven equal
                                                      to the base
SPEF        extracted parasitics per corner           renewed per corner
SDC         ``func`` and ``shift``, hold uncertainty  the same with 60 ps hold
            40 ps, transition 1.5 ns                  uncertainty and 1.0 ns
                                                      transition
record      sign-off record with the ECO forecast     own sign-off record
==========  ========================================  ==========================

The LEF view and the pins do not change between the revisions, so the chip
floorplan serves both. Which revision a chip uses is chosen by the views that
it reads. The measured results of both revisions, and whether each is signed
off, are given in the run records and the README.
