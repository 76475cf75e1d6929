.. ============================================================================
.. signoff_r22.rst  Release run of the three revisions
.. ============================================================================

=========================================
Runs r22, e9 and m6: Release 1.2
=========================================

1 Verdict
=========

The release run was ``make signoff SIGNOFF_FLAGS=--record`` in a clean
clone of commit 985a904, with an empty build folder and the locked limits
and bench in place. It synthesized the gated RTL, laid out the base, built
the production ECO on a copy of the routed base and the metal ECO on a copy
of the routed production ECO, wrote the hand-off views of all three, and
ran the sign-off command, the proofs and the project's own checks on each.
Run r22 is its sign-off run of the base, e9 that of the production ECO and
m6 that of the metal ECO. All three ended in SIGNOFF PASS::

    SIGNOFF PASS hts: 30 passed; not applicable: frozen, levels, faults,
    record
    SIGNOFF PASS hts_eco: 31 passed; not applicable: levels, faults,
    record
    SIGNOFF PASS hts_meco: 31 passed; not applicable: levels, faults,
    record

Every step of the target passed (29 steps, 77 minutes): the timing figures,
the layout checks and their bad cases, the scan shift through all eight
chains, the four-state reset check, the equivalence of the routed netlist
with the RTL, the read-back of the hand-off views and its bad case, the
production ECO's figures, layout checks, bad cases and equivalence with the
base netlist with its straps at 0x02, the metal ECO's figures, layout
checks, mask and spare checks with their bad cases, the floorplan check
with its bad cases, the gating and dropped-write proofs with their bad
cases, the gate enable checks of all three revisions with their bad case,
and the E0 to E1 slack through the patch nets.

2 Figures
=========

The table compares the release with r21, the base of release 1.1.

==========================================  ===============  ===============  ===============  ===============
Figure                                      r21              r22              e9               m6
==========================================  ===============  ===============  ===============  ===============
synthesized cells                           18,219           19,168           19,135           19,137
setup slack, worst of modes and corners     +0.384 ns        +0.244 ns        +0.244 ns        +0.244 ns
hold slack, worst of modes and corners      +0.054 ns        +0.025 ns        +0.024 ns   [1]  +0.012 ns   [1]
core-net transition, worst (slow)           1.022 ns         1.134 ns         0.936 ns         0.936 ns
cell area                                   495,583 um2      510,743 um2      510,794 um2      510,794 um2
power, workload                             134.9 mW         69.9 mW [2]      69.9 mW [2]      69.9 mW [2]
IR drop, worst rail                         0.16%            0.16%            0.16%            0.16%
mutants caught                              27 of 30         27 of 30         27 of 30         27 of 30
==========================================  ===============  ===============  ===============  ===============

[1] With the production stepping's 60 ps of hold uncertainty, against 40 ps
in r21 and r22.
[2] The power check takes the duties of each SRAM's enable pins as
independent and counts about half of the reads since the enables follow
the memory enable; from the enables' own duties it is about 94.3 mW
(``scripts/sram_power.py``, Design 13.5).

The base's worst setup path runs through the ports' one-cycle credit
update, and its worst hold is in scan shift at the fast corner. The layout
is that of run g12 (``power.rst``), byte for byte.

3 Power
=======

The split of the base's power by kind and unit, against release 1.1, is
given in the specification (Design 13.5). The lines of the power check
are::

    PASS  power        4 of 4 items passed
            note: activity comes from a run without cell delays, so glitch
            power is left out
    power_mw=69.8725 clock_power_mw=8.9904 sequential_power_mw=21.1852
    combinational_power_mw=8.4733 macro_power_mw=31.2236

The 81 gates clock 4,237 of the 4,592 registers and are closed in 57.8% of
their register cycles. In the bench's workload 86% of the refills leave
their row unchanged (a count in the simulator), and their writes are
dropped.

4 Own checks
============

The project's own checks on the same layouts are summarized below.

======================================  ==========================================
Check                                   Result
======================================  ==========================================
gating and dropped-write proofs         10 of 10 proved, 11 bad cases refused
gate enables, base                      setup +1.552 ns, hold +0.279 ns (60 ps)
gate enables, production ECO            setup +1.552 ns, hold +0.279 ns
gate enables, metal ECO                 setup +1.546 ns, hold +0.272 ns
clock-tree slew, every pin              0.262 ns (limit 1.0 ns), all revisions
SRAM input hold with 60 ps              +0.103 ns (fast corner)
hold cells                              0.14% of cell area
ECO forecast                            1 net, 0.00% of instances
placed utilization                      64.2% (62.4% at the floorplan)
E0 to E1 slack through the patch nets   1.872 ns (2.2 ns laid out)
spare reach                             316.2 um (limit 400 um); front group
                                        27.9 um from the patch nets
======================================  ==========================================

5 What was not checked
======================

The SRAMs are black boxes to DRC and LVS, density was not checked, and the
kit's extra DRC rules ran only in the separate full DRC run d3 (README,
section 6). The IR drop is fed over every TopMetal1 pin. The proofs take
scan shift and the gate cell as given, and run the queue bank proof on
bank 0 alone.
