.. ============================================================================
.. signoff_r11.rst  Whole sign-off run of the routed layout r10
.. ============================================================================

=========================================
Run r11: Sign-off of the Base Revision
=========================================

1 Verdict
=========

Run r11 is the whole sign-off run (``signoff run signoff/hts.toml -j 8
--record``) on the r10 layout, built from commit c79b71d. It took 24
minutes and ended::

    SIGNOFF PASS hts: 29 passed; not applicable: frozen, rebuilt, levels,
    faults, record

Compared with r9, three changes closed the remaining items. The electrical
miss on bank 2's ``scan_en`` net (2.11 ns against 1.5 ns) was repaired in the
flow (r10). The mutant score rose from 25 to 26 of 30 once the bench held
the initialization length exactly and read ``STATUS.BUSY`` again after it
fell. The crossings check passed once the configuration listed the
handshake.

2 Figures
=========

The main figures of the run are listed below. They are also written to
``runs/signoff.csv``.

==========================================  ===================
Figure                                      r11
==========================================  ===================
setup slack, worst of modes and corners     +0.434 ns
hold slack, worst of modes and corners      +0.065 ns
synthesized cells                           18,149
cell area                                   516,700 um2
die area                                    4.621 mm2
power, workload                             136.4 mW
charge rate                                 78.125 M/s
status latency                              7 cycles
ready-low cycles after a core reset         258
mutants caught                              26 of 30, control part passed
==========================================  ===================

3 Left out or estimated
=======================

The kit's extra DRC rules and the density rules were not run, and the SRAMs
are black boxes to DRC and LVS. The IR drop (0.10%) is fed over every
TopMetal1 pin of the block, not over the chip's real bump positions, so it
understates the drop. Glitch power is left out. Four mutants survive: lost
resets of ``valid_e4`` in bank 3, of the first stage of the ready
synchronizer and of ``cfg_table`` in the core-side access copy, and an
inverted term of the fabric's pending flag. Each changes nothing that the
bench can see in its runs, and none has a test that kills it yet.

4 RTL freeze
============

The RTL is frozen at commit 78dd3de, whose change to the configuration
access was called for by the failing fabric-reset run. Coverage of the
frozen RTL passed in r11 and is checked at every landing from now on. A
later RTL change needs a reason from a report, a review or a failing test.
