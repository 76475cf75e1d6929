.. ============================================================================
.. signoff_r13.rst  Release run of both revisions
.. ============================================================================

=========================================
Runs r13 and e6: Release 1.0
=========================================

1 Verdict
=========

The release run was ``make signoff SIGNOFF_FLAGS=--record`` in a clean
clone of commit 8e95ef8, with an empty build folder and the locked limits
and bench in place. It rebuilt the base from the RTL to GDS, built the
production ECO on a copy of the routed base, wrote the hand-off views of
both revisions, and ran the sign-off command and the project's own checks
on each. Run r13 is its sign-off run of the base and e6 that of the ECO.
Both ended in SIGNOFF PASS::

    SIGNOFF PASS hts: 30 passed; not applicable: frozen, levels, faults,
    record
    SIGNOFF PASS hts_eco: 31 passed; not applicable: levels, faults,
    record

Every step of the target passed: the timing figures, the layout checks and
their bad cases, the scan shift through all eight chains, the four-state
reset check, the equivalence of the routed netlist with the RTL, the read-
back of the hand-off views and its bad case, and the ECO's timing figures,
layout checks, bad cases and equivalence with the base netlist. The layouts
of both revisions came out the same as those of r12 and e5, DEF and netlist
alike, so the figures below equal theirs, apart from the bench.

2 Figures
=========

The table compares the release with r11, the sign-off of the first pass.

==========================================  ===============  ===============  ===============
Figure                                      r11              r13              e6
==========================================  ===============  ===============  ===============
die area                                    4.621 mm2        2.833 mm2        2.833 mm2
starting utilization                        37.9%            62.1%            62.1%
setup slack, worst of modes and corners     +0.434 ns        +0.600 ns        +0.601 ns
hold slack, worst of modes and corners      +0.065 ns        +0.033 ns        +0.019 ns [1]
cell area                                   516,699 um2      512,231 um2      512,325 um2
power, workload                             136.4 mW         134.4 mW         134.4 mW
IR drop, worst rail                         0.10%            0.14%            0.14%
mutants caught                              26 of 30         28 of 30         28 of 30
instances touched by the ECO                --               --               0.05%
==========================================  ===============  ===============  ===============

[1] With the ECO's 60 ps of hold uncertainty, against 40 ps in r11 and r13.

The five worst setup and hold paths of the base are those of r12
(``signoff_r12.rst``, section 3): the port-bucket datapath for setup, from
+0.600 ns, and the link inputs ``chg_queue`` in the ``shift`` mode at the
fast corner for hold, from +0.033 ns. In the ECO the four link inputs under
20 ps of margin carry hold buffers (``eco.rst``, section 6).

3 Left out or estimated
=======================

The kit's extra DRC rules and the density rules were not run, and the SRAMs
are black boxes to DRC and LVS. The IR drop is fed over every TopMetal1 pin
of the block. Glitch power is left out. Two mutants survive that no port can
observe (review table, section 3).
