.. ============================================================================
.. derivative.rst  Layout runs of the two-bank derivative
.. ============================================================================

=========================================
Runs b0 to b2: Two-bank derivative
=========================================

1 Synthesis and outline
=======================

Run b0 is the first synthesis of ``hts_b2``, the RTL with its design
defines, against the derivative's own functional constraints at 6.4 ns with
the production figures. It gave 14,605 cells, 3,487 of them registers, and
met the clock by the synthesis estimate of the layout::

    [FLOW-040] 14605 cells, 3487 of them registers, area 1013883.2; the
    clock of 6.40 ns is met with 0.07 ns to spare

The floorplan counted ``A`` = 1,068,504 um2 (275,440 um2 of cells, 50,615
um2 of scan twins, 3,905 um2 of spares and 738,544 um2 of macros), under
the 1.084 mm2 that the 1,790,000 um2 die goal admits at 62%. The core was
therefore sized to 62% and rounded down to 410 rows of 2,306 sites
(1,106.88 x 1,549.80 um), a start of 62.3% and a die of 1,756,216 um2
(Design 16.3).

2 Arrangement
=============

The arrangement of Design 16.4 was taken to GDS at the first attempt. Its
placement had +0.35 ns of setup slack with placement parasitics and no
overflow at global route (838 tracks over the adjusted capacity, none over
the real one), and the clock tree stage read +0.76 ns. The routed layout
had no router violation. The placed and routed pictures are
``doc/layout_b2_placed.png`` and ``doc/layout_b2.png``. Every register
stands within 331.5 um of a spare group, and the front group 18.8 um from
the mean place of the cells on the cost sum (``make BLOCK=hts_b2
check-floorplan``).

3 Slew at the production limit
==============================

Run b1 was the first layout judged by the sign-off command's layout,
logic, timing and deck groups (the bench did not yet build at two banks,
so function, power and IR drop were not run). Timing met with +0.296 ns of
setup and +0.075 ns of hold slack with 60 ps of uncertainty, and DRC and
LVS were clean, but four pins of one net broke the 1.0 ns transition
limit in both modes::

    fail slew/func/slow_1p08V_125C: 4 pins over; worst _21939_/B 1.038 ns
    (at most 1), _21943_/B 1.038 ns (at most 1)

The net is a queue parameter bit, 430 um long, driven by a ``buf_1`` that
setup repair had inserted. The flow's own extraction of the routed layout
read it at 0.930 ns, where the slew repair at global route, with 30% in
hand, had allowed 0.7 ns. The detailed route lengthened it, and the
sign-off corner takes the capacitance 12% up, so sign-off read 1.48 times
the repair's bound. Run b2 keeps 40% in hand at global route for the
derivative alone (its floorplan settings file), so that such a net reads
about 0.89 ns. The four-bank block keeps 30%, and its GDS is unchanged.

=========================================  ==========  ==========
Figure                                     b1          b2
=========================================  ==========  ==========
slew repair margin at global route         30%         40%
setup slack, worst of modes and corners    +0.296 ns   +0.695 ns
hold slack, worst of modes and corners     +0.075 ns   +0.072 ns
worst transition, slow, sign-off           1.038 ns    0.902 ns
pins over 1.0 ns                           4           0
cell area (um2)                            375,740     376,845
wire length (m)                            1.558       1.544
router violations                          0           0
=========================================  ==========  ==========

Run b2 passed every layout, logic, timing and deck check of the sign-off
command. The power and IR drop checks were not run in b1 or b2, because
they need the bench's workload at two banks.
