.. ============================================================================
.. placement_keepouts.rst  Channel mouths and room for hold buffers
.. ============================================================================

=========================================
Runs p1 and p2: Keep-outs in Placement
=========================================

1 Cause
=======

The first placement (p1) met timing with no margin, but its keep-outs did
not act as meant. Each channel mouth had a partial blockage of 40% density,
and the strips beside the west link pins and the north AHB-Lite pins had
partial blockages of 50%, to leave room for the hold buffers of the
production ECO. The placer left all nine regions empty, as if they were
hard blockages. Measured from the DEF::

    40.0 (992.0, 476.99, 1032.0, 603.02) density 0.0%
    50.0 (7.68, 1069.53, 67.68, 1504.23) density 0.0%

So the link registers stood 60 um and more from their pins, with no room
beside them. The worst paths of p1 were the parameter reads, from
``g_bank[2].u_qbank.u_params.u_macro/A_DOUT[34]`` (5.41 ns access at the
slow corner) through three repair buffers to
``g_bank[2].u_qbank.params_e2[34]`` (0.00 ns slack).

2 Fix
=====

The channel mouths now carry soft blockages over their first 40 um, which
keep the placer's cells out and leave the mouths to the wires. The room
for hold buffers is kept by placement padding instead: every register that
a link or AHB-Lite input reaches through buffers and at most one gate (61
registers, 36 of them on the link) keeps 9 free sites on each side, the
width of one ``sg13g2_dlygate4sd3_1``. The TopMetal1 stripes were moved by
10 um at the same time, because one stood 2 um from the column's west edge
and lost 64 rail vias.

3 Before and after
==================

The table below compares the two placements.

==========================================  ===============  ===============
Figure                                      p1               p2
==========================================  ===============  ===============
WNS, ``clk``                                0.00 ns          +0.10 ns
TNS                                         0.00 ns          0.00 ns
worst hold, SRAM pins before the tree       -0.49 ns         -0.52 ns
gcell edges over the adjusted capacity      2,086            1,860
tracks over the adjusted capacity           4,407            3,769
tracks over the real capacity               0                0
link registers with room on both sides      not kept         36 of 36
==========================================  ===============  ===============

The RTL changed between the two runs, so part of the slack difference is
the RTL's. The scan chains were stitched in both, eight of them, 617 flops
in each ``clk`` chain and 264 in the ``hclk`` chain in p2.
