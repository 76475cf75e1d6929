.. ============================================================================
.. signoff_r21.rst  Release run of the three revisions
.. ============================================================================

=========================================
Runs r21, e8 and m5: Release 1.1
=========================================

1 Verdict
=========

The release run was ``make signoff SIGNOFF_FLAGS=--record`` in a clean
clone of commit 8fa8f9d, with an empty build folder and the locked limits
and bench in place. It synthesized the RTL with the revision straps, laid out
the base with its spare cells, built the production ECO on a copy of the
routed base and the metal ECO on a copy of the routed production ECO, wrote
the hand-off views of all three, and ran the sign-off command and the
project's own checks on each. Run r21 is its sign-off run of the base, e8
that of the production ECO and m5 that of the metal ECO. All three ended in
SIGNOFF PASS::

    SIGNOFF PASS hts: 30 passed; not applicable: frozen, levels, faults,
    record
    SIGNOFF PASS hts_eco: 31 passed; not applicable: levels, faults,
    record
    SIGNOFF PASS hts_meco: 31 passed; not applicable: levels, faults,
    record

Every step of the target passed (22 steps, 77 minutes): the
timing figures, the layout checks and their bad cases, the scan shift
through all eight chains, the four-state reset check, the equivalence of
the routed netlist with the RTL, the read-back of the hand-off views and
its bad case, the production ECO's figures, layout checks, bad cases and
equivalence with the base netlist with its straps at 0x02 (and its refusal
of the base with its own straps), the metal ECO's figures, layout checks,
mask and spare checks with their bad cases, and the floorplan check with
its bad cases.

2 Figures
=========

The table compares the release with r13, the base of release 1.0.

==========================================  ===============  ===============  ===============  ===============
Figure                                      r13              r21              e8               m5
==========================================  ===============  ===============  ===============  ===============
synthesized cells                           18,149           18,219           18,024           18,099    
setup slack, worst of modes and corners     +0.600 ns        +0.384 ns        +0.383 ns        +0.179 ns   
hold slack, worst of modes and corners      +0.033 ns        +0.054 ns        +0.034 ns   [1]  +0.029 ns   [1]
core-net transition, worst (slow)           --               1.022 ns         0.913 ns         0.919 ns   
cell area                                   512,231 um2      495,583 um2      495,610 um2      495,610 um2
power, workload                             134.4 mW         134.9 mW         134.9 mW         135.0 mW  
IR drop, worst rail                         0.14%            0.16%            0.16%            0.17%    
mutants caught                              28 of 30         27 of 30         27 of 30         27 of 30  
==========================================  ===============  ===============  ===============  ===============

[1] With the production stepping's 60 ps of hold uncertainty, against 40 ps
in r13 and r21.

The base's cell area fell by 16,600 um2 against r13 although it gained the
spares, because placement now merges the ties of neighbouring SRAM pins
(4,056 ties against about 7,650). Its worst setup slack is lower, at +0.384
ns, as the layout holds 2.2 ns in reserve on the paths through the cost sum
for the revision 3 change (Design 10.7).

3 E0 to E1 slack of the change
==============================

On sign-off's extraction of the base, the paths through the nets that the
revision 3 change cuts (``u_front.cost_sum`` and ``u_front.overhead_sign``,
from the link registers to the operand registers of the banks) have
+2.358 ns of setup slack at the slow corner (``make patch-slack``). The
change adds about 1.9 ns to them. In the metal ECO the same paths keep
+0.38 ns on the flow's own extraction, and sign-off's worst setup
slack of m5 is +0.179 ns (``meco.rst``).

4 Full DRC
==========

Run d2 is ``make -j3 drc-full DRC_FULL_THREADS=2`` in the working copy at
the same commit, whose DEF and netlists equal the release run's byte for
byte and whose GDS equal its shape for shape (the GDS differ only in the
time written into their headers). Each revision's sign-off run of the DRC
check with the kit's extra rules, in its own folder, gave the result below.

============  ======  =======  ==========================
Revision      Result  Time     Threads
============  ======  =======  ==========================
``hts``       PASS    4,900 s  2, three runs side by side
``hts_eco``   PASS    4,897 s  2, three runs side by side
``hts_meco``  PASS    4,865 s  2, three runs side by side
============  ======  =======  ==========================

The SRAMs are black boxes to the decks, and density was not checked, as the
sign-off command notes. Run d1, the same on the layouts of commit 645a215,
also passed all three, in 2,098 to 2,108 s with 4 threads each.

5 Left out or estimated
=======================

The SRAMs are black boxes to DRC and LVS, and density was not checked. The
IR drop is fed over every TopMetal1 pin of the block. Glitch power is left
out. Three mutants survive that no port can observe (review table,
section 3).

An earlier release attempt on commit 645a215 (r18) failed on two counts: a
scan enable branch at 1.58 ns against the base's 1.5 ns transition limit,
which global routing's slew repair now keeps 10% under, and the project's
utilization check at 65.3%, which the merged ties mend. Its production and
metal ECO runs passed.
