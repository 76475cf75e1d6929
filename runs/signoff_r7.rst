.. ============================================================================
.. signoff_r7.rst  Whole sign-off runs of the routed layouts r7 and r8
.. ============================================================================

=========================================
Runs r7 and r8: Sign-off
=========================================

1 Verdict of r7
===============

Run r7 carries every fix of the routing record and is the first layout that
the whole sign-off run judged to the end (18 minutes on 8 cores, with the
kit's extra DRC rules left out as the configuration now asks). The verdict
line read::

    SIGNOFF FAIL hts (not signed off): 23 passed; failed: bench, coverage,
    mutants, gatesim, crossings, slack, record

DRC, LVS, routing, antenna, grid, placement, macros, electrical, clocks,
power and IR drop passed. The failing items are listed below.

==============================  ============================================  ==========
Item                            Figure                                        Owner
==============================  ============================================  ==========
slack setup/func/slow           -0.083 ns, ``u_front.link_valid`` to          layout
                                ``g_bank[1].u_qbank.u_params.u_macro/A_WEN``
crossings unlisted/func         145 crossings of the configuration handshake  sign-off
                                with no ``[[crossing]]`` entry                settings
bench run/test=fabric_reset     read of 14 returns 00009c82 for 00a98db4      testbench
                                after ``hresetn`` in an indirect write        or RTL
coverage, mutants, gatesim      the same test fails, so they cannot run       testbench
record                          ``runs/signoff.csv`` had no row yet           run record
==============================  ============================================  ==========

2 Setup miss
============

The one endpoint that misses runs from the link register at the west edge
to a parameter SRAM's write enable in the north-east, about 1.2 mm away.
Paths into the macros lose the SRAM clock tap from their cycle, and the
router's extraction, with which the flow repairs, read this path 0.35 ns
earlier than sign-off's slow corner, whose capacitance is 12% above
nominal. Run r8 keeps 0.3 ns in hand in the setup repair at global routing,
in place of 0.05 ns.

3 Figures
=========

The table below gives sign-off's figures of r7. The slacks are the worst
of all paths in each mode and corner.

==============================  ==========  ==========  ==========  ==========
Figure                          func slow   func fast   shift slow  shift fast
==============================  ==========  ==========  ==========  ==========
setup slack (ns)                -0.083      +1.572      +4.447      +5.639
hold slack (ns)                 +0.352      +0.096      +0.220      +0.085
==============================  ==========  ==========  ==========  ==========

The other figures of r7 are listed below.

==========================================  ===================
Figure                                      r7
==========================================  ===================
clock latency, largest                      1.83 ns
clock skew                                  0.22 ns
port-register skew                          0.12 ns
clock-pin slew, typical corner              103 ps
router violations, DRC markers              0, 0
IR drop                                     0.10%
power, workload                             137.5 mW
die area                                    4,621,059 um2
utilization, cells and macros               40.0%
placed cells                                29,995
==========================================  ===================

4 Verdict of r8
===============

Run r8 took the 0.3 ns setup margin and was judged by the whole sign-off
run in 20 minutes, with ``--record``, which wrote ``runs/signoff.csv``. Its
verdict line read::

    SIGNOFF FAIL hts (not signed off): 24 passed; failed: bench, coverage,
    mutants, gatesim, crossings

Every check of the layout now passes, slack included. The failing checks
are the crossings entries and the ``fabric_reset`` test, with the same
failure as in r7 at another cycle (a read of 14 returns ``fffe0a16`` for
``d410d378`` after ``hresetn`` in cycle 2 of an indirect write). The
tightest setup path runs from ``g_bank[0].u_qbank.valid_e4`` to
``u_status.cfg_rdata[29]``.

The table below compares the two runs at sign-off.

==========================================  ==========  ==========
Figure                                      r7          r8
==========================================  ==========  ==========
setup slack, func slow (ns)                 -0.083      +0.048
setup slack, func fast (ns)                 +1.572      +1.519
setup slack, shift slow (ns)                +4.447      +4.541
hold slack, func slow (ns)                  +0.352      +0.351
hold slack, func fast (ns)                  +0.096      +0.087
hold slack, shift fast (ns)                 +0.085      +0.087
clock latency, largest (ns)                 1.83        1.81
clock skew (ns)                             0.22        0.21
port-register skew (ns)                     0.12        0.13
DRC markers, router violations              0, 0        0, 0
IR drop                                     0.10%       0.10%
power, workload (mW)                        137.5       137.6
utilization, cells and macros               40.0%       40.0%
==========================================  ==========  ==========

The project's own checks passed on r8, on sign-off's extraction, as listed
below.

==========================================  ===============================
Check                                       r8
==========================================  ===============================
SRAM tap, slow and fast corner              0.97 ns, 0.40 ns
largest clock-tree slew, slow corner        0.34 ns, under the 1.0 ns limit
SRAM input hold with 60 ps, fast corner     +0.205 ns worst
ECO forecast                                23 nets over 1.0 ns, no hold
                                            end under 20 ps, 0.08% of cells
hold cells                                  0.56% of cell area
starting utilization                        39.6% (floorplan 37.9%)
==========================================  ===============================

5 Clean rebuild (r9)
====================

``make signoff`` rebuilt the design from a clean build folder on the RTL
with the corrected configuration accesses (18,163 synthesized cells) and ran
the whole sign-off and the project's own checks, in 24 minutes. The
configuration now lists the crossings. The verdict line read::

    SIGNOFF FAIL hts (not signed off): 27 passed; failed: mutants,
    electrical, record

- ``electrical``: 22 pins on the ``scan_en`` tree of bank 2 had a slew of
  up to 2.11 ns against 1.5 ns (``g_bank[2].u_qbank.u_clock_gate.u_cell/SCE``).
  Both modes hold ``scan_en`` by case analysis, so the repair took the net
  as constant and left it alone. The flow now frees ``scan_en`` and
  ``test_mode`` for the slew repair (run r10).
- ``mutants``: 83.3% of all mutants caught, against 85%.
- ``record``: the setup slack of 0.537 ns differs from the 0.048 ns that
  r8 recorded.

Its setup slack was +0.537 ns (func, slow) and its hold slack +0.056 ns
(func and shift, fast). The own checks passed: the SRAM tap read 1.11 ns at
the slow corner and 0.46 ns at the fast one, the worst SRAM input hold with
60 ps +0.239 ns, and the ECO forecast 18 nets over 1.0 ns and no hold end
under 20 ps (0.06% of cells).

6 Unchecked
===========

The kit's extra DRC rules were not run. Run r10, with the ``scan_en``
slew repaired, was judged only by the electrical, slack and clocks checks,
and passed all three (``--only electrical,slack,clocks``).
