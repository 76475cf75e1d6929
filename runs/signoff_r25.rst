.. ============================================================================
.. signoff_r25.rst  Release run of release 1.4
.. ============================================================================

=========================================
Runs r25, v5, e12, v6 and m9: Release 1.4
=========================================

1 Verdict
=========

The release run was ``make signoff SIGNOFF_FLAGS=--record`` in a clean
clone of commit d33395a, placed beside the locked limits and bench so that
the lock check compares them, with an empty build folder. It synthesized
the RTL against the 175 MHz constraints, laid out the base, built the
production ECO on a copy of the routed base and the metal ECO on a copy of
the routed production ECO, wrote the hand-off views of all three, and ran
the sign-off command on the five configurations, the proofs and the
project's own checks. All five ended in SIGNOFF PASS::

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

Every step of the target passed (42 steps, 6,592 s): the timing figures and
layout checks of the base at both clocks and their bad cases, the SRAM
power at both clocks, the power split and the area table, the scan shift
through all eight chains, the four-state reset check, the equivalence of
the routed netlist with the RTL, the read-back of the hand-off views and
its bad case, the production ECO's figures and layout checks at both clocks,
its bad cases and its equivalence with the base netlist with its straps at
0x02, the metal ECO's figures, layout checks, mask and spare checks with
their bad cases and its slack at 5.714 ns, the floorplan check with its
bad cases (the start bound among them), the seventeen proofs with their
bad cases, the gate enable checks of every configuration with their bad
case, and the E0 to E1 slack through the patch nets.

A first start of the same target in a clone that did not stand beside the
locked files gave the same base and the same verdicts for ``hts`` and
``hts_fast``, but its lock check was not applicable, because it found no
locked files beside the clone to compare. It was stopped and the run was
made again in place.
The release run's views, hand-off tables and GDS equal the committed ones
and the candidate build of the working copy byte for byte. The GDS SHA-256
of each revision is listed below.

=============  ====================================================================
Revision       GDS SHA-256
=============  ====================================================================
``hts``        ``e83b548086e21284c625ece2dc93a5506226804a1ce86e6ca4ab0480aea85a98``
``hts_eco``    ``adc94952eb3f8151b90bd50e216ce96641d0cc819f9c8e8aee41c60b8ddc9837``
``hts_meco``   ``8d97b50d7eb7cb04ff052a56da296ca88fea4af9bdfc53f231d70c122190d1fa``
=============  ====================================================================

2 Figures
=========

The table compares the five configurations with r24, the base of release
1.3.

==========================================  ==========  ==========  ==========  ==========  ==========  ==========
Figure                                      r24         r25         v5          e12         v6          m9
==========================================  ==========  ==========  ==========  ==========  ==========  ==========
clock (MHz)                                 156.25      156.25      175         156.25      175         156.25
synthesized cells                           20,046      19,103      19,103      19,108      19,108      19,178
registers                                   4,963       4,579       4,579       4,579       4,579       4,579
start at the floorplan                      63.5%       62.4%       62.4%       62.4%       62.4%       62.4%
setup slack, worst of modes and corners     +0.592 ns   +0.459 ns   +0.219 ns   +0.459 ns   +0.219 ns   +0.459 ns
hold slack, worst of modes and corners      +0.019 ns   +0.037 ns   +0.037 ns   +0.050 [1]  +0.050 [1]  +0.050 [1]
core-net transition, worst (slow)           1.210 ns    0.997 ns    0.997 ns    0.923 ns    0.923 ns    0.923 ns
cell area (um2)                             545,646     508,048     508,048     508,070     508,070     508,070
power, check's figure                       75.6 mW     69.3 mW     78.0 mW     69.3 mW     78.0 mW     69.3 mW
power that stands [2]                       100.0 mW    93.7 mW     105.3 mW    --          --          --
charge rate of the workload                 78.1 M/s    78.1 M/s    87.5 M/s    78.1 M/s    87.5 M/s    78.1 M/s
IR drop, worst rail                         0.13%       0.17%       0.19%       0.17%       0.19%       0.17%
mutants caught                              27 of 30    28 of 30    28 of 30    28 of 30    28 of 30    28 of 30
==========================================  ==========  ==========  ==========  ==========  ==========  ==========

[1] With the production stepping's 60 ps of hold uncertainty.
[2] From the SRAM enables' own duties (``make sram-power``, Design 13.6).

The worst setup path of the base at 156.25 MHz is the functional-mode
output of scan chain 6 (``u_cfg.xfer_rdata[38]`` to ``scan_out[6]``), and
at 175 MHz the ports' update (``u_ports.operand_e1`` to
``credit_value``). The worst hold is the removal of the reset
synchronizer's own first stage in scan shift at the fast corner, which the
reset tree does not touch. The metal ECO's patch paths are no longer the
worst of its layout, since the E1 register behind them stands next to the
cost sum, and at 5.714 ns revision 3 reads +0.042 ns (``make
meco-fast-slack``), which nothing judges. The IR drop rose by 0.03 to
0.04 points against r24 with the new placement and stays well within the
block's 0.5% share.

Split by unit and kind (``make power-split``), the base draws 6.26 mW less
than r24 by the check's figure: 3.11 mW in flops, 1.37 mW in the clock
network and 1.78 mW in logic, 0.9 to 1.4 mW in each bank, 1.0 mW in the
shared tree and logic, against 0.77 mW more in the front end, which now
holds the operand pair that every bank reads.

3 Own checks
============

The project's own checks on the same layouts are summarized below.

======================================  ==========================================
Check                                   Result
======================================  ==========================================
proofs                                  17 of 17 proved, 23 bad cases refused
gate enables, 156.25 MHz                setup +1.461 ns, hold +0.239 ns (60 ps),
                                        all three revisions
gate enables, 175 MHz                   setup +0.775 ns, hold +0.239 ns, base
                                        and production ECO
clock-tree slew, every pin              0.224 ns (limit 1.0 ns), every revision
                                        and clock
SRAM input hold with 60 ps              +0.107 ns (fast corner), +0.106 ns on the
                                        ECO revisions
hold cells                              0.13% of cell area, every revision
ECO forecast                            1 net, 0.00% of instances
ECO instances touched                   7 cells, 0.03% by the sign-off figure
placed utilization                      64.1% (62.4% at the floorplan)
E0 to E1 slack through the patch nets   2.221 ns (2.2 ns laid out)
spare reach                             334.3 um (limit 400 um); metal ECO's
                                        48 spares within 36.6 um
======================================  ==========================================

4 What was not checked
======================

The SRAMs are black boxes to DRC and LVS, density was not checked, and the
kit's extra DRC rules ran only in the separate full DRC run d5, which
passed on the three layouts of the candidate build (4,334 to 4,364 s each
at two threads), equal to the release run's byte for byte. The IR drop is
fed over every TopMetal1 pin. The proofs take scan shift and the gate cell
as given and run the queue bank proofs on bank 0 alone. The bank gating
proofs hold the shared operand between operations, and the equality proofs
against release 1.3 run every gate open (``formal/README.rst``).
