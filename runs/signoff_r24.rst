.. ============================================================================
.. signoff_r24.rst  Release run of the five configurations
.. ============================================================================

=========================================
Runs r24, v3, e11, v4 and m8: Release 1.3
=========================================

1 Verdict
=========

The release run was ``make signoff SIGNOFF_FLAGS=--record`` in a clean
clone of commit 6b5996a, with an empty build folder and the locked limits
and bench in place. It synthesized the RTL against the 175 MHz
constraints, laid out the base, built the production ECO on a copy of the
routed base and the metal ECO on a copy of the routed production ECO,
wrote the hand-off views of all three, and ran the sign-off command on the
five configurations, the proofs and the project's own checks. All five
ended in SIGNOFF PASS::

    SIGNOFF PASS hts: 30 passed; not applicable: frozen, levels, faults,
    record
    SIGNOFF PASS hts_fast: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record
    SIGNOFF PASS hts_eco: 31 passed; not applicable: levels, faults,
    record
    SIGNOFF PASS hts_eco_fast: 30 passed; not applicable: rebuilt, levels,
    faults, record
    SIGNOFF PASS hts_meco: 31 passed; not applicable: levels, faults,
    record

Every step of the target passed (40 steps, 119 minutes, with the full DRC run
d4 and a CI run beside it for part of the time): the
timing figures and layout checks of the base at both clocks and their bad
cases, the SRAM power at both clocks, the scan shift through all eight
chains, the four-state reset check, the equivalence of the routed netlist
with the RTL, the read-back of the hand-off views and its bad case, the
production ECO's figures and layout checks at both clocks, its bad cases
and its equivalence with the base netlist with its straps at 0x02, the
metal ECO's figures, layout checks, mask and spare checks with their bad
cases and its slack at 5.714 ns, the floorplan check with its bad cases,
the thirteen proofs with their bad cases, the gate enable checks of every
configuration with their bad case, and the E0 to E1 slack through the
patch nets.

An earlier run of the same target on commit ac61776 (r23, v1, e10, v2 and
m7) gave the same layouts, GDS byte for byte at all three revisions, and
the same figures. It failed only on ``hts_eco``'s
check of the committed views, which still held the production ECO of the
commit before its slew repair change, and it left a third mutant that the
bench misses (review table, section 3). The views were regenerated and the
bucket stage proof added before this run.

2 Figures
=========

The table compares the base at both clocks with r22, the base of release
1.2.

==========================================  ==========  ==========  ==========  ==========  ==========  ==========
Figure                                      r22         r24         v3          e11         v4          m8
==========================================  ==========  ==========  ==========  ==========  ==========  ==========
clock (MHz)                                 156.25      156.25      175         156.25      175         156.25
synthesized cells                           19,168      20,046      20,046      20,102      20,102      20,059
setup slack, worst of modes and corners     +0.244 ns   +0.592 ns   +0.275 ns   +0.591 ns   +0.274 ns   +0.183 ns
hold slack, worst of modes and corners      +0.025 ns   +0.019 ns   +0.019 ns   +0.021 [1]  +0.021 [1]  +0.020 [1]
core-net transition, worst (slow)           1.134 ns    1.210 ns    1.210 ns    0.947 ns    0.947 ns    0.977 ns
cell area (um2)                             510,743     545,646     545,646     545,782     545,782     545,782
power, check's figure                       69.9 mW     75.6 mW     85.2 mW     75.6 mW     85.2 mW     75.6 mW
power that stands [2]                       94.3 mW     100.0 mW    112.5 mW    --          --          --
charge rate of the workload                 78.1 M/s    78.1 M/s    87.5 M/s    78.1 M/s    87.5 M/s    78.1 M/s
IR drop, worst rail                         0.16%       0.13%       0.15%       0.13%       0.15%       0.13%
mutants caught                              27 of 30    27 of 30    28 of 30    27 of 30    28 of 30    27 of 30
==========================================  ==========  ==========  ==========  ==========  ==========  ==========

[1] With the production stepping's 60 ps of hold uncertainty.
[2] From the SRAM enables' own duties (``make sram-power``, Design 13.6).

The base's setup slack at 175 MHz is 0.317 ns below its slack at
156.25 MHz, not the 0.686 ns by which the period shrinks, because the
layout was repaired against the 175 MHz constraints. The worst hold is in
scan shift at the fast corner. The metal ECO at 5.714 ns reads -0.503 ns
(``make meco-fast-slack``), as its signed overhead lengthens the E0 to E1
paths, and is not offered at 175 MHz.

3 Own checks
============

The project's own checks on the same layouts are summarized below.

======================================  ==========================================
Check                                   Result
======================================  ==========================================
proofs                                  13 of 13 proved, 14 bad cases refused
gate enables, 156.25 MHz                setup +1.738 ns, hold +0.318 ns (60 ps),
                                        all three revisions
gate enables, 175 MHz                   setup +1.052 ns, hold +0.318 ns, base
                                        and production ECO
clock-tree slew, every pin              0.313 ns (limit 1.0 ns), every revision
                                        and clock
SRAM input hold with 60 ps              +0.084 ns (fast corner), every revision
                                        and clock
hold cells                              0.09% of cell area (production ECO 0.10%)
ECO forecast                            7 nets, 0.02% of instances
ECO instances touched                   0.12% (sign-off), 32 cells
placed utilization                      65.3% (63.5% at the floorplan)
E0 to E1 slack through the patch nets   2.109 ns (2.2 ns laid out)
spare reach                             341.8 um (limit 400 um); metal ECO's
                                        48 spares within 23.9 um
======================================  ==========================================

4 What was not checked
======================

The SRAMs are black boxes to DRC and LVS, density was not checked, and the
kit's extra DRC rules ran only in the separate full DRC run d4, which
passed on all three layouts (4,046 to 4,056 s each at two threads). The IR drop
is fed over every TopMetal1 pin. The proofs take scan shift and the gate
cell as given, run the queue bank proof on bank 0 alone, and the bucket
stage proof leaves the forward select to the bench.
