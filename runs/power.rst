.. ============================================================================
.. power.rst  Power recovery runs of release 1.2
.. ============================================================================

=========================================
Power Recovery Runs (Release 1.2)
=========================================

Release 1.1 (run r21) gave 134.9 mW of workload power. Release 1.2 adds a
clock gate for each group of registers that loads together, drops refill
writes that change nothing and holds the SRAM enables low when a macro is
idle (Design 13). The runs g1 to g12 below took that RTL from its first
layout to the release candidate. Each was a full layout in the working
copy at 4 threads, followed by sign-off's power, clock, slack and
electrical checks (``signoff run --only``), and from g6 on by the production
and metal ECOs. Slacks are sign-off's, at the base.

1 First layout
==============

Run g1 placed the new RTL with the flow of release 1.1. Its workload power
was 70.9 mW, 47% below release 1.1, with setup +0.319 ns and hold
+0.084 ns, but sign-off's electrical check failed on two points:

.. code-block:: text

   fail slew: g_bank[0].u_qbank.operand_e1[18]$_DFFE_PP_/SCE 1.573 ns (at most 1.5)
   fail capacitance: g_bank[0].u_qbank.u_params.u_macro/A_DOUT[6] 67.42 fF (at most 64)

The scan enable branch was a ``sg13g2_buf_1`` driving one flop 1.39 mm
away, which the global-route estimate read at 1.083 ns. The SRAM pin drove
a repair buffer 360 um away, because timing-driven placement had pulled the
read capture flops toward their readers. The floorplan had also grown: the
gates, hold multiplexers and write-drop logic add 12,549 um2 of cells, and
a 62% core would have given a die of 2,853,892 um2, over the 2.85 mm2 goal,
so the core now takes the most rows within the goal (62.4%).

2 Gate placement
================

The placer left gates up to 519 um from the median of their registers
(168 um on average). Run g2 moved each gate to that median before the
clock tree (52 um on average afterwards). The two arrangements are compared
below, at the clock-tree and global-route stages by the flow's own power
estimate on g1's activity, and on the routed layouts by sign-off.

=================================  ==========  ==========
Figure                             g1 placer   g2 median
=================================  ==========  ==========
clock tree buffers                 909         972
clock power, estimate at the tree  8.77 mW     8.90 mW
clock power, estimate at route     9.04 mW     9.15 mW
setup slack at the tree, estimate  +0.06 ns    +0.16 ns
setup slack at global route        -0.02 ns    +0.23 ns
sign-off clock power               8.51 mW     8.61 mW
sign-off workload power            70.93 mW    70.83 mW
sign-off setup slack               +0.319 ns   +0.293 ns
=================================  ==========  ==========

Power is the same within 0.1 mW, and the gates among their registers gave
the better placed timing, so they were kept. The flow's estimate reads the
flops' internal power about 13 mW below sign-off's on the same layout, so it
serves only to compare layouts of one RTL.

3 Electrical limits
===================

Runs g3 to g5 closed the electrical check. The layout estimates now follow
the kit's extraction rules, which sign-off extracts with (g3), the slew and
capacitance repair at global route keeps 30% and 20% in hand and runs again
after setup repair (g4), and every flop that an SRAM read-data pin drives is
placed beside the pin (g5, 465 to 568 flops). Run g5 passed the electrical
check for the first time. The link registers then stood away from the west
edge, because their inputs now reached them through a hold multiplexer that
the placement's search did not cross; the search now allows it, and the
floorplan check passed again (g6).

4 Reserve of the revision 3 change
==================================

With the production and metal ECOs built on g6, the base's slack through
the patch nets was 1.935 ns against the 2.2 ns laid out, and the metal ECO
missed setup by 0.428 ns at the flow's timing. The link register's gate
delayed the launch of the charge amount by 0.16 ns, and the E1 hold
multiplexers added 0.4 ns at its capture. The link register and the E1
operand registers therefore load at every edge again, and E2 takes the
operand under its gate (g7). The metal ECO's router then cured an antenna
with a diode, which a metal change cannot add, and now uses metal bridges
alone (g8). The patch's clamp makes every cost bit wait for bits 14:8 of
the sum, so bits 7:0 keep 1.2 ns more reserve, and the E1 operand
registers take a clock two buffers later than their leaf (g9). The table
below follows the metal ECO's setup at the flow's timing.

======  ==================================  =========  ===========
Run     Change                              Base       Metal ECO
                                            patch      setup
                                            slack
======  ==================================  =========  ===========
g6      reserve of release 1.1              1.935 ns   -0.428 ns
g7      no gate or multiplexer on the       1.942 ns   -0.230 ns
        charge amount's registers
g8      later clock for the E1 operands     2.176 ns   -0.288 ns
g9      1.2 ns more reserve on bits 7:0     2.022 ns   +0.127 ns
g12     release candidate                   1.872 ns   +0.244 ns
                                                       (sign-off)
======  ==================================  =========  ===========

A single ``sg13g2_buf_1`` for the later clock left those registers' clock
edges at 254 ps, over the 150 ps that sign-off's clock check allows at the
typical corner (g8, g9); two ``sg13g2_buf_4`` in series keep them sharp.

5 Production ECO transitions
============================

The production ECO repairs transitions to 1.0 ns by placement estimates,
and sign-off read some of its rerouted nets over the limit: 1.07 and
1.08 ns with a 5% margin (g9), 1.23 ns with 20% and global-route estimates
(g10), and 1.71 ns with 35%, where the extra buffers lengthened the wires
and setup missed by 0.037 ns (g10). The metal ECO, which can add no buffer,
raised a scan net beside its new wires from under 1.0 ns to 1.23 ns. The base now
repairs its data nets to the ECO's 1.0 ns limit at global route, and the
ECO, back at 5%, repaired one net (g11). The ports' E2 eligibility flag,
whose one-cycle update starts at registers behind their gate, then missed
setup by 0.046 ns; it takes the operand registers' later clock (g12).

6 Figures
=========

The runs are summarized below. Power, setup and hold are sign-off's at the
base; the ECO columns give the production and metal ECOs' sign-off setup
where they were checked.

======  ========  =======  ========  ========  ===============================
Run     Power     Clock    Setup     Hold      Result
        (mW)      (mW)     (ns)      (ns)
======  ========  =======  ========  ========  ===============================
g1      70.93     8.51     +0.319    +0.084    electrical: slew, SRAM pin cap
g2      70.83     8.61     +0.293    +0.070    gates at their registers
g3      70.12     8.55     +0.294    +0.064    SRAM pin cap
g4      70.09     8.52     +0.280    +0.062    SRAM pin cap
g5      69.97     8.52     +0.180    +0.070    base passes
g6      69.92     8.25     +0.081    +0.073    metal ECO setup -0.428 (flow)
g8      69.22     8.35     +0.309    +0.071    clock edges at 254 ps
g9      69.27     8.63     +0.083    +0.013    ECO slew 1.084 ns
g11     69.77     9.01     -0.046    +0.012    ports' E2 flag setup
g12     69.87     8.99     +0.244    +0.025    all three pass; ECOs +0.244,
                                               +0.244 ns
======  ========  =======  ========  ========  ===============================

Runs g7 and g10 were judged by the flow's timing and the ECOs' sign-off
checks alone, without a power check of the base.
