.. ============================================================================
.. eco.rst  Production hold and transition ECO, runs e0 to e6
.. ============================================================================

=========================================
Runs e0 to e6: Production ECO
=========================================

1 Base by the ECO's limits (e0)
===============================

The ECO starts from the signed-off base layout (r10, judged whole in r11).
Run e0 is sign-off's ``slack`` and ``electrical`` groups on that layout with
the ECO's constraints and limits (``signoff run signoff/hts_eco.toml -D
layout=build/hts``). Hold met the 60 ps uncertainty in every mode and
corner, and 13 pins on 5 nets were over the 1.0 ns transition limit::

    FAIL  electrical   17 of 19 items passed, 126 s
            fail slew/func/slow_1p08V_125C: 13 pins over; worst rebuffer9451/A
            1.104 ns (at most 1), g_bank[0].u_qbank.u_committed.result[26]$_DFF_P_/SCD
            1.099 ns (at most 1)
    PASS  slack        42 of 42 items passed, 126 s

The worst hold ends at the fast corner are listed below. The scheduler link
inputs are narrowest in ``shift``, where their minimum input delay is 0 ns
and not the functional 0.15 ns. The base's hold cells beside the link
registers and the SRAM clock tap leave every one of them above zero.

=====  ======  ==========  ===============================================
Mode   Corner  Slack (ns)  Path
=====  ======  ==========  ===============================================
func   fast    +0.045      ``scan_in[2]`` to ``g_bank[2].u_qbank.operand_e3[0]`` (SCD)
func   fast    +0.052      ``scan_in[1]`` to ``g_bank[2].u_qbank.operand_e2[15]`` (SCD)
shift  fast    +0.045      ``scan_in[2]`` to ``g_bank[2].u_qbank.operand_e3[0]`` (SCD)
shift  fast    +0.048      ``chg_evc[0]`` to ``u_front.link_evc[0]``
shift  fast    +0.050      ``chg_len[11]`` to ``u_front.link_len[11]``
=====  ======  ==========  ===============================================

Three of the five nets over the transition limit are outputs of bank 1's
parameter registers (``params_e3[24]``, ``[25]`` and ``[28]``), each driven
by an ``sg13g2_sdfrbpq_1`` and carrying its functional loads together with
the scan hop to the next flop of the chain. The other two (``_02687_`` and
``net12974``) are driven by or into ``sg13g2_buf_1`` cells that setup repair
had put on long wires. The SRAM inputs had no hold miss: their worst hold
slack at 60 ps was +0.228 ns at the fast corner (``scripts/sram_hold.py``
on the base's figures).

2 ECO stage
===========

``flow/eco.tcl`` reads a copy of the base database and sign-off's own
extraction of it, and times both modes at both corners. The clock network,
walked from the clock ports, its sinks and the SRAMs are set dont_touch, so
the flop drivers of the long nets are buffered and never resized. Slew is
repaired with 5% of the limit in hand, and hold to a margin of 20 ps. Only
new and resized cells are placed, with every other cell locked, and only
the nets whose pins changed or whose cells changed are routed again. The
base's fill is put back under its own names wherever no changed cell
stands.

Run e1 timed the functional mode alone. Hold repair found no miss, but it
padded six ends that met hold narrowly against crosstalk (``RSZ-9495``),
which no limit asks for, and the ``shift`` ends were not seen. Run e2 timed
both modes, and the same padding then took 48 hold buffers at ends with at
least +0.044 ns, the link registers among them. Run e3 keeps the 20 ps
margin and leaves ends that meet it as they are (``-hold_missed_only``), so
hold repair changed nothing and only the transition repair touched cells.
With the 5% margin it took 20 nets, the five over the limit among them::

    [INFO RSZ-0034] Found 20 slew violations.
    [INFO RSZ-0039] Resized 7 instances.
    [INFO RSZ-0038] Inserted 13 buffers in 13 nets.
    [INFO RSZ-0033] No hold violations found.
    ECO: 13 added, 7 resized, 0 moved, 0 removed, 41 nets to route

The detailed router ended with no violation and no antenna fault. It moved
the wires of 32 neighbouring signal nets as well, so sign-off counts 73
rerouted nets. No clock net changed in the DEF. The stage takes under a
minute on 4 threads, extraction included.

3 Results
=========

The table below gives the figures before and after the ECO. Timing is
sign-off's own, from e0 and e3. The share of touched instances is counted
by ``scripts/eco_touched.py`` against the base's 30,458 instances, fill
left out.

=================================  ===========  ===========  ===========
Figure                             e0 (base)    e1           e3
=================================  ===========  ===========  ===========
instances added                    --           16           13
instances resized                  --           11           7
instances moved or removed         --           0            0
touched share (3% allowed)         --           0.09%        0.07%
hold slack, func, slow             +0.297 ns    +0.311 ns    +0.298 ns
hold slack, func, fast             +0.045 ns    +0.096 ns    +0.046 ns
hold slack, shift, slow            +0.161 ns    +0.161 ns    +0.161 ns
hold slack, shift, fast            +0.045 ns    +0.048 ns    +0.046 ns
pins over 1.0 ns transition        13           0            0
setup slack, worst                 +0.434 ns    +0.637 ns    +0.632 ns
cell area                          516,699 um2  --           516,823 um2
=================================  ===========  ===========  ===========

Setup gained 0.2 ns because the slowest functional path at the slow corner
ran through one of the resized buffers. The checks of e3 gave the results
below.

========================================  =====================================
Check                                     Result (e3)
========================================  =====================================
``frozen``: logic, clock tree, pins,      5 of 5 passed
pin order, outline
equivalence with ``build/hts/final.v``    EQUIVALENT, register by register,
(``make eco-equiv``)                      every port, scan included
sign-off ``equiv``                        passed, with ``scan_en`` at 0
SRAM places and orientations              14 of 14 unchanged
supply grid wires                         50,439 VDD and 52,510 VSS unchanged
clock-tree slew, every pin                0.369 ns worst (slow), base 0.365 ns
SRAM input hold at 60 ps                  +0.227 ns (fast), +0.573 ns (slow)
hold cells                                0.40% of the cell area, as the base
placement, routing, antenna, grid,        passed
macros, clocks, sdc, electrical
========================================  =====================================

Each project check refused its bad case in ``tests/cases`` (``make
test-eco-checks``), and the equivalence check refused the ECO netlist with
one NAND2 turned into a NOR2 (``make test-eco-equiv``).

4 Sign-off (e4)
===============

Run e4 is the whole sign-off run of the e3 layout under the ECO's
configuration (``signoff run signoff/hts_eco.toml -j 4 --record``), which
took 42 minutes on 4 cores and ended::

    OPEN  goals        3 of 4 items passed, 0 s
            fail die_area_um2: 4.6211e+06 (at most 2.85e+06) [open: ...]
    SIGNOFF OPEN hts_eco (not signed off): 29 passed; open: goals; not
    applicable: rebuilt, levels, faults, record

Every check passed but the die-area goal, which stays open for the reason
given in the base's row of ``signoff/pending``, since the ECO keeps the
outline. The ECO's own goal read 0.066% of the base's placed cells touched
(``eco_touched_pct``), against 3%. The figures were written to
``runs/signoff.csv`` under ``hts_eco``. The steps of ``make signoff-eco``
that follow the sign-off run (timing figures, the ECO checks with their
bad cases, equivalence with its bad case) then passed on the same layout.

5 Left out or open
==================

The ECO's limits file is not among the locked files, so sign-off's lock
check takes its limits as the project's own. ``make signoff-eco`` was not
run in one piece: its sign-off run is e4, with ``--record`` added, and its
other steps were run after it. ``make signoff`` does not yet run the ECO.
The script repairs transition and hold but not setup, which had 0.63 ns to
spare, so a setup miss on another layout would show only at sign-off. The
later floorplan of the same RTL has not been through the ECO, so the
script's queries have only been run on this layout. The kit's extra DRC
rules and the density rules were left out, as in the base.

6 On the 62% outline (e5)
=========================

The base was then laid out again in the upright-column arrangement and
signed off in r12. The ECO stage ran unchanged on a copy of that layout
(``make eco`` at commit 476f17c), and its queries found the rotated SRAMs,
the new clock tap and the grid without any edit. On sign-off's extraction
of the base, with the ECO's constraints, hold met 60 ps everywhere with
+0.015 ns at worst, and 21 pins were over the 1.0 ns transition limit::

    ECO: 786 clock nets and 5381 clock and SRAM cells kept
    ECO: 12 added, 3 resized, 0 moved, 0 removed, 31 nets to route

Eight of the added cells are slew buffers. The other four are hold buffers
on the link inputs ``chg_queue[3]``, ``[7]``, ``[8]`` and ``[9]``, whose
registers held less than the 20 ps margin over the 60 ps uncertainty (the
base's ECO forecast listed the same registers). They stand in the room
that placement kept beside the link registers. The router ended with no
violation and no antenna fault.

==================================  ================  ===============
Figure                              base, ECO limits  e5
==================================  ================  ===============
instances added / resized           --                12 / 3
instances moved / removed           --                0 / 0
touched share (3% allowed)          --                0.05%
hold slack with 60 ps, worst        +0.015 ns [1]     +0.019 ns
pins over 1.0 ns transition         21 [1]            0
setup slack, worst                  +0.600 ns         +0.601 ns
hold cells                          0.09%             0.10%
SRAM input hold at 60 ps, fast      +0.104 ns         +0.105 ns
clock-tree slew, worst pin          0.237 ns          0.237 ns
==================================  ================  ===============

[1] The ECO stage's own timing on sign-off's extraction of the base. The
other figures of e5 are sign-off's.

Run e5 is the whole sign-off run of that layout under the ECO's
configuration (``signoff run signoff/hts_eco.toml -j 8 --record``), which
took 18 minutes and ended::

    SIGNOFF PASS hts_eco: 31 passed; not applicable: levels, faults, record

The ``frozen`` check passed on logic, clock tree, pins, pin order and
outline. The ECO's own checks then passed on the same layout: 14 of 14
SRAMs in place and orientation, 24,983 ``VDD`` and 22,151 ``VSS`` grid
wires unchanged, 15 instances touched, and the ECO netlist proved
equivalent to the base's final netlist register by register (``make
eco-equiv``). Each of them refused its bad case again.

7 Release (e6)
==============

Run e6 is the ECO's sign-off run within the release run (``make signoff``
from a clean clone of commit 8e95ef8, ``signoff_r13.rst``). The ECO stage
gave the same DEF and netlist as in e5, and the run ended in SIGNOFF PASS
with 31 checks passed, hold +0.019 ns at 60 ps, setup +0.601 ns and 0.05%
of the instances touched. The ECO's own checks and its equivalence with the
base netlist passed again in the same run.

