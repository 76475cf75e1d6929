.. ============================================================================
.. signoff_r12.rst  Whole sign-off run of the a2 arrangement
.. ============================================================================

=========================================
Run r12: Sign-off at the 62% Outline
=========================================

1 Verdict
=========

Run r12 is the whole sign-off run (``signoff run signoff/hts.toml -j 8
--record``) on the layout of arrangement a2, built from commit 1d08028 (the
flow of the upright-column arrangement) with the views refreshed in ae738cd.
It took 18 minutes and ended::

    SIGNOFF PASS hts: 30 passed; not applicable: frozen, levels, faults,
    record

The project's own checks passed on the same layout (``make figures
layout-checks test-layout-checks``): clock-tree slew and SRAM tap, SRAM
input hold at 60 ps, ECO forecast, utilization and hold-cell area, each also
refusing its bad case. The scan shift through all eight chains, the
four-state reset check and the equivalence of the routed netlist with the
RTL passed on the same layout.

2 Before and after
==================

The table compares r12 with r11, the sign-off of the first pass with its
single SRAM column.

==========================================  ===============  ===============
Figure                                      r11              r12
==========================================  ===============  ===============
die area                                    4.621 mm2        2.833 mm2
starting utilization                        37.9%            62.1%
setup slack, worst of modes and corners     +0.434 ns        +0.600 ns
hold slack, worst of modes and corners      +0.065 ns        +0.033 ns
cell area                                   516,699 um2      512,231 um2
wire length                                 2.596 m          2.255 m
power, workload                             136.4 mW         134.4 mW
IR drop, worst rail                         0.10%            0.14%
SRAM tap, slow / fast                       0.95 / 0.40 ns   0.928 / 0.390 ns
SRAM input hold at 60 ps, fast              +0.24 ns (r9)    +0.104 ns
hold cells                                  0.56% (r8)       0.09%
ECO forecast                                0.06% (r9)       0.04%
clock-tree slew, worst                      0.38 ns (r9)     0.237 ns
mutants caught                              26 of 30         26 of 30
==========================================  ===============  ===============

3 Worst paths
=============

The five worst setup and hold paths below are read from sign-off's timing
reports of every mode and corner (``timing/*/*/setup.rpt`` and
``hold.rpt``), one line per start and end.

======  ======  ======  ===========================  =================================
Slack   Mode    Corner  Start                        End
======  ======  ======  ===========================  =================================
+0.600  func    slow    ``u_ports.port_e1[0]``       ``u_ports.eligible_e2``
+0.656  func    slow    ``u_ports.port_e1[0]``       ``u_ports.credits[13][18]``
+0.663  func    slow    ``u_ports.port_e1[0]``       ``u_ports.credits[0][3]``
+0.678  func    slow    ``u_ports.port_e1[0]``       ``u_ports.credits[1][3]``
+0.679  func    slow    ``u_ports.port_e1[0]``       ``u_ports.credits[2][3]``
+0.033  shift   fast    ``chg_queue[7]``             ``u_front.link_queue[7]``
+0.034  shift   fast    ``chg_queue[9]``             ``u_front.link_queue[9]``
+0.035  shift   fast    ``chg_queue[8]``             ``u_front.link_queue[8]``
+0.036  shift   fast    ``chg_queue[3]``             ``u_front.link_queue[3]``
+0.039  shift   fast    ``chg_queue[4]``             ``u_front.link_queue[4]``
======  ======  ======  ===========================  =================================

The first five are setup, the last five hold. The worst setup paths are now
the port-bucket datapath in the west band, which charges and refills the
16 port buckets through one adder. The worst hold ends are the link inputs,
whose minimum input delay is 0.15 ns. They keep room for a delay cell on
each side (placement padding), and the ECO forecast lists six of them under
20 ps, the cells that the production ECO is expected to touch.

4 Left out or estimated
=======================

The kit's extra DRC rules and the density rules were not run, and the SRAMs
are black boxes to DRC and LVS. The IR drop is fed over every TopMetal1 pin
of the block, not over the chip's bumps. Glitch power is left out. The four
mutants of r11 still survive on the same RTL; their tests are the next
change of the bench.
