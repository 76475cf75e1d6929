.. ============================================================================
.. routing.rst  First routed layouts and their sign-off
.. ============================================================================

=========================================
Runs r1 to r7: Routing
=========================================

1 Abutting macros (r1)
======================

The first detailed route of the c1 tree left 246 shorts between ``VDD``
and ``VSS`` on Metal4, every one of them on a line where two macros of
neighbouring channels abut, for example::

    violation type: Short
        srcs: net:VDD net:VSS
        bbox = (1080.5600, 358.2100) - (1083.3700, 358.2100) on Layer Metal4

The SRAMs' supply pins run upright on Metal4 to the macro edge, so a
``VDD!`` pin of one macro touches a ``VSS!`` pin of the next. The column
now leaves one pin halo (2 um) between back-to-back macros, and the gap is
blocked for cells like every gap too low for a channel. The core grew by
6 rows to 2,498.6 um, and the starting utilization fell from 41.2% to
40.5% (38.7% in the floorplan's own figure).

2 First GDS and sign-off (r2)
=============================

Run r2 routed with no router violation and was streamed to GDS and judged
by the whole sign-off run. Its global routing read a hold slack of
-0.96 ns at the SRAM address pins, and hold repair there added 1,204
cells. The SRAM tap's channel buffers stood at the pins, deep in each
channel, and the spine wires reached them through the channel mouths on
Metal2, whose resistance is 2.5 ohm per micron. At the fast corner some
SRAM clock pins then arrived 1.46 ns after the clock edge, later than the
registers. The hold cells took 3.66% of the cell area, over the 2% budget.

The sign-off run was stopped after 40 minutes, with only the kit's extra
DRC rules still running, so it gave no verdict. Its lines below are the
faults of the layout flow that it found, apart from the crossings, the
mutants and the workload, which are no matter of the layout::

    FAIL  electrical   18 of 19 items passed, 444 s
            fail port_buffers: 74 ports meet logic with no buffer or pad between
    FAIL  grid         6 of 7 items passed, 448 s
            fail pins: 20 supply pins are on no net of their kind
    FAIL  routing      5 of 6 items passed, 590 s
            fail rules/Metal_Spacing/Metal1: 2 in .../routing/violations.txt

- The ports met their registers with no buffer between.
- The tap buffers were made after the global connections, so their supply
  pins were on no net.
- Two Metal1 spacing markers stood at ``u_ports.credits[3][25]`` (743.86,
  1014.60 um), which the router's own check had not reported.
- The wells deck, which had ended, marked rule NW.b1 1,118 times: the cells'
  NWell in the row next to a macro stood 1.39 um from the macro's NWell,
  against 1.8 um.
- The decks read the GDS with warnings about records of over 32 kB.

The slack, clocks, corners, LVS, antenna, macros and placement checks
passed on r2.

3 Fixes (r3 to r7)
==================

Run r3 added a buffer at every port ahead of the clock tree and joined the
new cells to the supplies. With the port buffers the SRAM tap wires grew
worse, and the final slack read -0.28 ns on the path from
``u_front.link_valid`` to ``g_bank[0].u_qbank.u_params.u_macro/A_MEN``,
through two delay cells that hold repair had put there for the late SRAM
clock.

Run r4 moved each channel buffer of the tap to the column's west edge, so
only the short wire from the mouth to the pins runs in the channel, and
keeps every clock net on Metal3 to Metal5. The stream now splits polygons
below 4,000 points.

Run r5 widened the pin halo from 2 to 3 um, which puts every row at least
3 um from a macro and leaves about 2.4 um of PWell between the wells. The
core grew to 1,803.8 x 2,525.0 um.

The sign-off of r5 then showed three more faults of the layout, each mended
in run r7:

- ``electrical``: ``hwdata[6]`` lost its port buffer to setup repair, which
  now keeps every buffer.
- ``drc``: rule M1.e marked 10 places where a Metal1 wire ran along an
  SRAM's pin edge, 0.19 um from the macro's 2.07 um wide Metal1 strip, and
  the routing check marked two Metal1 patches of the router beside a pin
  via. Signal wires now start at Metal2, and r7 holds no Metal1 wire or
  patch.
- The SRAM tap read 0.69 and 0.29 ns at the slow and fast corners. The tap
  now hangs on the clock port's net ahead of the register tree, behind
  which two buffers delay every register (see the clock tree record).

4 Before and after
==================

The table below compares the routed runs. Slacks are the router's
extraction at the worst of the slow and fast corners in the ``func`` mode.

==========================================  ==========  ==========  ==========  ==========
Figure                                      r2          r3          r4          r5
==========================================  ==========  ==========  ==========  ==========
hold slack at global routing, unrepaired    -0.96 ns    -0.94 ns    0.00 ns     -0.03 ns
hold cells added at global routing          1,204       1,175       51          16
hold-cell area, share of cell area          3.66%       --          0.41%       0.54%
setup slack, final                          +0.07 ns    -0.28 ns    +0.55 ns    +0.63 ns
hold slack, final                           +0.08 ns    +0.10 ns    +0.08 ns    +0.12 ns
SRAM tap, slow / fast corner                --          --          0.85/0.35   0.69/0.29
router violations                           0           0           0           0
tracks over the adjusted capacity           2,633       2,753       2,590       2,387
core height                                 2,498.6 um  2,498.6 um  2,498.6 um  2,525.0 um
==========================================  ==========  ==========  ==========  ==========

The sign-off of r5 and its own figures are recorded in the sign-off run's
record.
