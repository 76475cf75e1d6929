.. ============================================================================
.. link_region.rst  Link and status registers at the west edge
.. ============================================================================

=========================================
Run p4: Link Registers at the West Edge
=========================================

1 Cause
=======

In p3 the link registers of ``hts_front`` stood between 450 and 650 um east
of their pins, drawn by the front end's logic, and the status registers
between 8 and 345 um. The link still met its budget (in p2 the worst link
input had +1.25 ns and the worst output +1.13 ns), but the specification puts
the link register and the status register at the west edge, and the hold
buffers of the production ECO are to stand beside them there. Measured from
the p3 DEF, with x from the west edge::

    link n 73 min 453.6 median 559.2 max 649.92
    sts n 27 min 7.68 median 139.68 max 344.64

2 Fix
=====

The registers that a link input reaches through buffers alone (36) and the
registers that drive ``sts_*`` and ``chg_ready`` through buffers (26) form
an inclusive region 100 um deep along the west edge, reaching 20 um past the
link pins at both ends. Other cells may enter it, and the padding of p2
still keeps room for a hold buffer on each side of every input register.
The floorplan check now also fails a link register that stands over 120 um
from the west edge.

3 Before and after
==================

The table below compares the two placements.

==========================================  ===============  ===============
Figure                                      p3               p4
==========================================  ===============  ===============
link registers, median distance from edge   559 um           86 um
status registers, median distance           140 um           69 um
worst link input, setup slack               +1.25 ns (p2)    +1.37 ns
worst link output, setup slack              +1.13 ns (p2)    +1.42 ns
WNS, ``clk``                                +0.23 ns         +0.20 ns
WNS, ``hclk``                               +2.47 ns         +2.50 ns
worst hold, SRAM pins before the tree       -0.53 ns         -0.45 ns
tracks over the adjusted capacity           3,235            3,422
tracks over the real capacity               0                0
==========================================  ===============  ===============

``u_front.link_valid`` takes ``chg_valid`` through a gate, so it is not in
the region and stands 453 um from the edge, with +1.37 ns of setup slack.
