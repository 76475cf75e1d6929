.. ============================================================================
.. clock_tree.rst  Clock tree trials and the SRAM clock tap
.. ============================================================================

=========================================
Run c1: Clock Tree and SRAM Tap
=========================================

1 Cause
=======

The clock tree stage was tried on the p4 placement with the tree builder's
options alone, at the slow corner, and judged by the builder's own report
and by the clock arrival at the SRAM pins and the registers. The builder's
lines are kept with the tool notes in the tools folder (log excerpts of the
clock tree trials).

A buffer distance of 160 um made the tree 27 to 36 levels deep, with a
latency of up to 2.6 ns. Without it the tree was 6 to 10 levels deep, but
the builder put the SRAM clock pins anywhere from 1.14 to 1.89 ns at the
slow corner, against 1.81 to 1.94 ns at the registers. Some SRAMs were then
clocked with the bank registers that drive them, where the specification
asks for a tap of about 0.8 ns. A bound on skew with the SRAMs on the tree
pulled the registers towards the SRAMs' own insertion delay and gave a tree
of up to 4.5 ns.

2 Fix
=====

The SRAM clock pins are taken off the clock net before the tree is built,
so the register tree is built and balanced without them, with clusters of
at most 8 sinks and a skew bound of 0.15 ns. The pins then get a tree of
their own from the clock port: a root buffer beside the port, one spine
buffer for each half of the column and one buffer for each channel, the
last two kinds standing in a line just west of the column, with the wire
from each channel buffer running east to its pins. These cells are kept
from repair.

In the first routed layouts the channel buffers stood at the pins, deep in
the channels, and the spine wires reached them through the channel mouths
on Metal2. At global routing that put some SRAM clock pins 1.46 ns late at
the fast corner, and hold repair added 1,175 cells. The channel buffers
were then moved to the column's west edge, and every clock net keeps to
Metal3 to Metal5 (run r4).

Sign-off's extraction of run r5 then read the tap as 0.69 ns at the slow
corner and 0.29 ns at the fast corner, short of the 0.79 and 0.35 ns that
the specification derives. From run r7 the tap hangs on the port's own net
ahead of the register tree's root buffer, and two more buffers stand behind
that root buffer, so every register is three stages later than before
relative to the macros. The placement estimate reads the tap far shorter
than extraction (0.22 against 0.37 ns at the fast corner in r7), so the
stage prints it but does not steer by it. The slow-corner tap of r8, 0.97
ns, takes 0.18 ns more from the paths into the macros than the 0.79 ns
needed, and sign-off still finds them met.

3 Before and after
==================

The table below gives the tree of ``clk`` in each trial at the slow corner.
The tap is the mean register arrival less the mean SRAM arrival.

==========================================  =========  ===========  =======  ==========
Trial                                       Levels     Latency      Skew     SRAM tap
==========================================  =========  ===========  =======  ==========
clusters of 8, buffer distance 160 um       27 - 36    1.87-2.60    0.739    --
clusters of 8                               6 - 10     1.14-1.94    0.800    0.50
clusters of 8, skew bound 0.15 ns           8 - 9      1.64-1.82    0.178    --
SRAMs apart, skew bound, own tap (flow)     8 - 10     1.64-1.72    0.077    0.85
==========================================  =========  ===========  =======  ==========

The table below gives the tap of the routed layouts, as the mean register
arrival less the mean SRAM arrival of ``clk``.

===========================================  ==========  ==========
Layout and extraction                        Slow (ns)   Fast (ns)
===========================================  ==========  ==========
r4, the router's extraction                  0.85        0.35
r5, sign-off's extraction                    0.69        0.29
r7, the router's extraction                  0.94        0.37
r8, sign-off's extraction                    0.97        0.40
===========================================  ==========  ==========
