.. ============================================================================
.. speed_grade.rst  Layout runs of the 175 MHz grade
.. ============================================================================

=========================================
175 MHz Grade Runs (Release 1.3)
=========================================

Release 1.3 signs the base and the production ECO off at 175 MHz as well
as at 156.25 MHz, on one base layout (Design 14). The runs t0 to t4 below
took that layout from the release 1.2 RTL to the release candidate. Each of
t1 to t4 was a full layout from synthesis to GDS in the working copy at 4
threads, against the 175 MHz constraints, followed by sign-off's slack
check at both grades (``signoff run --only slack``). Slacks are sign-off's
at the slow corner unless a column names the flow's own.

1 Release 1.2 at 5.714 ns
=========================

Run t0 timed the release 1.2 layout (run r22) on its own sign-off
extraction with the 175 MHz constraints, in a timing session of its own.
688 endpoints missed, with a total of -113.9 ns:

.. code-block:: text

   -0.442  g_bank[3].u_qbank.peak_op_e3[1]     -> g_bank[3].u_qbank.u_peak.eligible
   -0.416  g_bank[*].u_qbank.committed_op_e3   -> u_committed.eligible         (3 ends)
   -0.370  u_ports.port_e1[2]                  -> u_ports.g_port[*].credit_value (478 ends)
   -0.349  u_evcbank.valid_e3                  -> u_evcbank.u_bucket.result     (28 ends)
   -0.124  u_init.init_done                    -> g_bank[*].u_qbank.u_params.u_macro
   -0.082  u_reset_sync.second_stage           -> g_bank[3].u_qbank.valid_e1 (recovery)

The bucket paths spent about 1.0 ns on the operation decode and the addend
multiplexer ahead of the adder, a 16-stage carry chain built for 6.4 ns,
and 0.65 ns on the zero detect behind it. The ports' paths spent 2.0 ns on
the 16:1 port select before the adder. The reset and SRAM enable paths were
buffer chains that the release 1.2 repair had left at 6.4 ns.

2 Layouts at 5.714 ns
=====================

Run t1 synthesized and laid out the release 1.2 RTL against the 175 MHz
constraints. Synthesis built a faster adder (19,508 cells against 19,182),
and the layout missed at 175 MHz by 22 ps on three endpoints of the EVC
bucket (``select`` to ``eligible``), with +0.419 ns at 156.25 MHz. The
release 1.2 outline takes the most rows within the 2.85 mm2 die goal, and
with the extra cells the start reads 62.5%, which the floorplan's own
bound refused, so the bound was raised to 65% (Design 9.1).

Run t2 added the ports' update with the port select in E0 and the E1 result
forwarded (Design 14.5). The ports left the worst paths, and the layout
missed by 87 ps on eight bucket endpoints.

Run t3 added the split bucket update. It missed by 125 ps, on a scan input
whose first flop lay 1 mm from its pin, and by 32 ps on two bucket loops.
The global-route log showed why the repair had done so little:

.. code-block:: text

   [INFO RSZ-9930] The repair is taken back (WNS -0.455, TNS -60.3, area +0.8%):
                   timed in full, it ended worse than it began.
   [INFO LPN-0116] The worst path runs from u_front.link_port[0]$_DFF_P_/CLK
                   to u_ports.operand_e1[11]$_DFF_P_/D, with slack -0.344.

The worst path was the cost sum into the E1 operand registers, which the
layout holds to 4.2 ns (3.0 ns for the low bits) for the revision 3 change
(Design 10.7). Synthesis did not read that reserve, and against 5.714 ns it
had rebuilt the cost adder as a slower chain. Every repair step that could
not mend that path was taken back with the rest.

Run t4 gave synthesis the reserve constraints too. The global route then
began at -0.02 ns and ended at +0.19 ns, and sign-off read +0.275 ns at
175 MHz and +0.592 ns at 156.25 MHz.

The runs are compared below. Cells are synthesis's count, and the flow's
slacks are its own at global route and after detailed routing.

=====  ============================  ======  ==========  ==========  ==========  ==========  ========
Run    Change                        Cells   Global      Final       Sign-off    Sign-off    Hold
                                             route       (flow)      175 MHz     156.25 MHz
=====  ============================  ======  ==========  ==========  ==========  ==========  ========
t0     release 1.2 layout            19,182  --          --          -0.442 ns   +0.244 ns   +0.025
t1     release 1.2 RTL at 5.714 ns   19,508  -0.46 ns    +0.09 ns    -0.022 ns   +0.419 ns   +0.070
t2     ports' update                 19,816  -0.28 ns    -0.06 ns    -0.087 ns   --          --
t3     split bucket update           20,100  -0.34 ns    +0.01 ns    -0.125 ns   --          --
t4     reserve read by synthesis     20,060  +0.19 ns    +0.35 ns    +0.275 ns   +0.592 ns   +0.019
=====  ============================  ======  ==========  ==========  ==========  ==========  ========

The flow's final estimate and sign-off differ by up to 0.13 ns on single
long wires (t3's scan input), so the flow's figure alone does not decide a
layout. Runs t2 and t3 were judged at 175 MHz only.

3 Front end in the west band
============================

In t4 the cost adder's upper bits (``cost_sum[8]`` to ``[14]``) stand at
x = 333 to 352 um, east of the EVC SRAM column (x = 189 to 326 um), and
its lower bits and the rest of the front end west of it. Three placements
kept the whole front end in the west band instead, each with the RTL and
flow of t4 and a placement region of its own:

- t5 fenced the front end's registers and the adder's cone (669 cells)
  into the west band, beside the link registers' region.
- t6 fenced the adder's cone (217 cells) into a 60 um strip along the
  column's west side and the other front end registers into the rest of
  the band.
- t7 took the 128 overhead registers into the strip as well, since t6's
  worst path started at an overhead register.

Each was judged at global route. The worst path of all three was an E0 to
E1 path through the cost sum, which the layout holds to 3.0 ns (4.2 ns for
the upper bits) for the revision 3 change. From the west band the sum must
cross the column and reach the banks' E1 operand registers up to 1.1 mm
east, and the wire after the adder alone took 0.46 to 0.48 ns:

.. code-block:: text

   t5  -0.678  u_front.link_port[2]      -> g_bank[2].u_qbank.operand_e1[8]
   t6  -0.638  u_front.overheads[14][2]  -> g_bank[1].u_qbank.operand_e1[8]
   t7  -0.435  u_front.link_port[3]      -> u_evcbank.operand_e1[8]

==========================  ==========  ==========  ==========  ==========  ===========
Run                         Global      Global      Final       Sign-off    Slack on
                            route,      route,      (flow)      175 MHz     the patch
                            before      after                               nets
                            repair      repair
==========================  ==========  ==========  ==========  ==========  ===========
t4 timing-driven            -0.02 ns    +0.19 ns    +0.35 ns    +0.275 ns   see r23
t5 band                     -0.68 ns    -0.67 ns    -0.47 ns    --          --
t6 strip                    -0.70 ns    -0.95 ns    -0.13 ns    --          --
t7 strip with overheads     -0.62 ns    -0.53 ns    0.00 ns     -0.067 ns   1.506 ns
==========================  ==========  ==========  ==========  ==========  ===========

In t5 the crowded band also pushed the reset tree's buffers apart, and the
core reset's recovery paths to the bank valid flags missed by 0.47 ns. A
fenced front end costs 0.4 to 0.7 ns on the reserve paths and misses the
175 MHz grade, so the release keeps t4's timing-driven placement, in which
the adder straddles the column and a quarter of the front end's 285
registers stand east of it, up to x = 464 um. This item of the plan stays
open.

