.. ============================================================================
.. area_recovery.rst  Area recovery runs of release 1.4
.. ============================================================================

=========================================
Area Recovery Runs (Release 1.4)
=========================================

Release 1.3 starts at 63.5% on the release 1.2 outline (run r24), over the
62% of the requirements, and the floorplan's own bound had been raised to
65% to let the 175 MHz logic in. Release 1.4 brings the bound back to 62.5%
and takes the logic under it on the same core (Design 15). On that core
``A`` may be at most 1,744,254 um2, so at least 27.0k um2 of cells and scan
twins had to come out. Each attempt below was judged at global route at
5.714 ns with the reserve constraints read, by the worst paths of each
class, and the candidate then by sign-off's slack and electrical checks on
all five configurations (``signoff run --only slack,electrical``, 3 to 4
threads each). The flow ran at its pinned 4 threads.

1 Synthesis settings (u1)
=========================

Run u1 synthesized the release 1.3 RTL against the 175 MHz constraints with
other settings, and read the area and the estimate of the layout. The
standard-cell area of release 1.3 is 384,233 um2 (synthesis report less the
SRAMs).

=====================================  ============  ===================================
Setting                                Area change   Result
=====================================  ============  ===================================
effort high                            0             the medium build rated 1.8% better
                                                     and stands
area goal                              0             the balanced build rated equal and
                                                     stands
free period, trade-off 0.3, 1, 3       +11.5k to     period 5.73 to 5.74 ns by the
                                       +14.2k um2    estimate
one period of 5.714 ns, area goal      -0.6k um2     the reserve constraints are dropped
                                                     with every other exception
functional constraints at 6.4 ns       -0.1k um2     met with 0.06 ns by the estimate
=====================================  ============  ===================================

At most 0.6k um2 of the 27.0k um2 comes from synthesis, and only by
dropping the reserve of the revision 3 change. The logic's area does not
depend on the clock. The area table of Design 9.6 shows where release 1.3
grew: 371 flops (18.2k um2 and 5.4k um2 of twins) and 7.7k um2 of adders,
selects and buffers around them. The next attempt therefore changed the
registers.

2 One copy of each stored value (u2)
====================================

Run u2 laid out the RTL change of Design 15.2 (commit e883926): one pair of
operand registers in the front end for all five banks, the front end's
write data taken from the configuration side's access register, and the
queue buckets' headroom in 25 bits under the E3 gate. Synthesis gave 19,117
cells and 4,579 registers, against 20,060 and 4,963.

.. code-block:: text

   standard cells, synthesized      360407.0 um2
   scan flop increase                66465.1 um2
   spares and their ties              4871.7 um2
   macros                          1309971.7 um2
   core                         1411.68 x 1976.94 um
   utilization                          62.4 %

At global route the worst paths of release 1.3, from the link register
through the cost sum to every bank's E1 operand register across the block
(+0.19 ns under the reserve), were gone, since the E1 register now stands
next to the sum. The worst classes were the ports' one-cycle update
(``u_ports.operand_e1`` to ``u_ports.credit_e1``, +0.07 ns), the EVC
bucket's same-row loop (+0.09 ns) and the cost sum under its reserve
(``u_front.link_port`` to ``u_ports.operand_e1``, +0.09 ns). The routed
layout closed at +0.36 ns and hold +0.10 ns in the flow's timing, with no
router violation. Through the nets of the revision 3 change the E0 to E1
paths kept 2.428 ns, against 2.109 ns in release 1.3 and the 2.2 ns laid
out for the change.

Sign-off's slack check passed setup at both grades (+0.718 ns at
156.25 MHz, +0.264 ns at 175 MHz) and failed hold in scan shift at the fast
corner:

.. code-block:: text

   hold/shift/fast_1p32V_m40C  -0.004842 ns, chg_queue[6] to u_front.link_queue[6]$_DFF_P_/D;
                               3 of 9242 endpoints miss, by 0.008708 ns in all

Scan shift takes the link inputs with a minimum delay of 0 ns, 0.15 ns
below the functional mode, and the flow repairs hold in the functional mode
alone. Release 1.3 had passed there by 19 ps by its placement, not by
design.

3 Hold repair at the shift minimum (u3)
=======================================

Run u3 added one line ahead of both hold repairs of the flow, at the clock
tree and at global route: the link inputs take the shift mode's 0 ns
minimum delay, so the repair covers both modes. The layout closed at
+0.34 ns and hold +0.10 ns in the flow's timing, and the E0 to E1 paths
through the patch nets kept 2.319 ns. Sign-off's slack and electrical
checks passed on all five configurations:

=========================  ==============  ==============  ==============
Configuration              Setup (ns)      Hold (ns)       Electrical
=========================  ==============  ==============  ==============
``hts``                    +0.678          +0.049          pass
``hts_fast``               +0.299          +0.049          pass
``hts_eco``                +0.678          +0.029          pass
``hts_eco_fast``           +0.298          +0.029          pass
``hts_meco``               +0.677          +0.029          pass
=========================  ==============  ==============  ==============

The worst link input hold in shift is now +0.080 ns (``chg_len[12]`` at the
fast corner). The metal ECO's setup rose from +0.183 ns to +0.677 ns,
because its patch now lies between the cost sum and an E1 register next to
it. The figures before and after are listed below.

=========================  ============  ============  ============  ============
Figure                     r24 (1.3)     u2            u3            target
=========================  ============  ============  ============  ============
``A`` (um2)                1,771,256     1,741,716     1,741,716     1,744,254
start                      63.5%         62.4%         62.4%         62.5% max
registers                  4,963         4,579         4,579
setup, 156.25 MHz (ns)     +0.592        +0.718        +0.678        0 min
setup, 175 MHz (ns)        +0.275        +0.264        +0.299        0 min
hold (ns)                  +0.019        -0.005        +0.049        0 min
patch nets E0 to E1 (ns)   2.109         2.428         2.319         2.2
metal ECO setup (ns)       +0.183        --            +0.677        0 min
=========================  ============  ============  ============  ============

4 Planned core reset tree (u4)
==============================

The core reset left the synchronizer's test mode multiplexer on one net to
197 reset pins (82 in the core-side access, 36 in the status merge, 13 in
each queue bank, the rest in the EVC bank, the sweep, the front end and the
ports). Design repair had grown it into 62 buffers, the deepest branch 15
repair buffers in series (mostly ``sg13g2_buf_1``) to
``g_bank[2].u_qbank.committed_op_e3[3]``, 3.36 ns from the synchronizer at
the slow corner. Run u4 builds a tree instead, after the first placement
and ahead of the timing-driven one (``flow/reset_tree.tcl``): leaves of at
most eight pins within 400 um, middles over leaves within 700 um, trunks
only where the root net would run over 1 mm, and a root at the
multiplexer, all kept from repair. A first tree of 25 leaves and 4 middles
drew the repair's crosstalk warning on a 1.6 mm middle net, and a root net
left to repair grew 24 buffers in series, so the kept version bounds each
net's span and drives the long ones with strong buffers.

==================================  ============  ============
Core reset                          u3            u4
==================================  ============  ============
buffers on the net                  62            36
levels behind the multiplexer       15            4
longest chain, slow (ns)            3.36          1.15
longest chain, fast (ns)            1.39          0.51
recovery slack, slow (ns)           +1.42         +3.64
removal slack, fast (ns)            +0.38         +0.49
==================================  ============  ============

In scan shift the pin's reset passes the same tree. The worst removal is
still the synchronizer's own reset pin (+0.037 ns in shift at the fast
corner), which the tree does not touch. Sign-off's slack and electrical
checks passed on both grades of the base, with setup +0.459 ns at
156.25 MHz and +0.219 ns at 175 MHz and hold +0.037 ns. The setup figures
are 0.22 and 0.08 ns under u3's, on paths that no tree buffer stands within
150 um of: the functional-mode output of scan chain 6 (``u_cfg.xfer_rdata[38]``
to ``scan_out[6]``), whose last flop the chain stitching chose anew, and
the ports' update. Through the patch nets the E0 to E1 paths keep 2.221 ns.
The tree is kept, because it is shorter and smaller and every figure still
meets its limit.

=========================  ============  ============  ============  ============  ============
Figure                     r24 (1.3)     u2            u3            u4            target
=========================  ============  ============  ============  ============  ============
``A`` (um2)                1,771,256     1,741,716     1,741,716     1,741,716     1,744,254
start                      63.5%         62.4%         62.4%         62.4%         62.5% max
setup, 156.25 MHz (ns)     +0.592        +0.718        +0.678        +0.459        0 min
setup, 175 MHz (ns)        +0.275        +0.264        +0.299        +0.219        0 min
hold (ns)                  +0.019        -0.005        +0.049        +0.037        0 min
patch nets E0 to E1 (ns)   2.109         2.428         2.319         2.221         2.2
=========================  ============  ============  ============  ============  ============

Not checked in these runs: the rest of sign-off, which the release run does
(``runs/signoff_r25.rst``).
