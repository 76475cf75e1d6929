.. ============================================================================
.. synthesis.rst  First full-size synthesis and the outline from it
.. ============================================================================

=========================================
Run s1 and s2: Synthesis and Outline
=========================================

1 Result
========

The RTL was synthesized at full size (``NUM_BANKS`` = 4) at the slow corner
against the functional constraints, with registers kept under their RTL
names and polarity. Run s1 took the RTL as first elaborated, and s2 the RTL
after its last edits. The figures of s2 are below.

=================================================  ===============
Figure                                             s2
=================================================  ===============
cells, macros and clock gates included             18,112
buffers                                            701
cells without buffers                              17,411
macros                                             14
clock gates (``sg13g2_slgcp_1``)                   6
registers                                          4,583
standard-cell area                                 349,338 um2
increase when every flop takes its scan twin       66,523 um2
macro area                                         1,309,972 um2
=================================================  ===============

Synthesis estimated the layout's slack at +0.12 ns on the 6.40 ns clock,
with the latest path from ``g_bank[0].u_qbank.peak_op_e3[2]`` to
``g_bank[0].u_qbank.u_peak.eligible``. The log lines are kept with the tool
notes in the tools folder (log excerpts of run s2).

Run s1 had 18,389 cells, 4,562 registers and 350,138 um2 of standard cells.
Its worst path by ideal clocks ran through 29 gates of the bucket update,
from ``g_bank[1].u_qbank.operand_e3[0]`` to
``g_bank[1].u_qbank.u_peak.result[13]`` (7.36 ns, -1.37 ns before repair).
Placement repair closed it in both runs.

2 Outline
=========

The outline follows the rule of the specification's floorplan. The
standard cells take 0.42 mm2 with their scan flops, far below the 3.0 mm2
that four banks may take, so ``NUM_BANKS`` stays 4. The derivation below
uses the cell areas of the LEF views.

=================================================  ====================
Figure                                             Value
=================================================  ====================
cells with scan twins, plus macros                 1,725,959 um2
core height at 62%, sqrt(1.4 x A / 0.62)           1,974.2 um
SRAM column height (floorplan_channels.rst)        2,475.0 um
core height, 655 rows of 3.78 um                   2,475.90 um
core width, 3,685 sites of 0.48 um                 1,768.80 um
die, with 7.68 um and 7.56 um margins              1,784.16 x 2,491.02 um
die area                                           4.444 mm2
utilization at the floorplan                       39.4%
=================================================  ====================

The SRAM column sets the height, so the utilization is below the 62% start.
The die stays well under the 7 mm2 limit.

The requirements estimated about 100,000 placed instances. The synthesized
netlist holds 18,112 cells, and the placed design 28,742 instances, of which
7,510 are tie cells of the SRAMs' tied pins and about 4,100 are repair
buffers and inverters.
