.. ============================================================================
.. runs.rst  Table of the layout runs
.. ============================================================================

=========================================
HTS Shaper Layout Runs
=========================================

The table below lists every run that decided something, in order. Slacks
are at the slow corner (slow_1p08V_125C) in the ``func`` mode, with ideal
clocks, placement parasitics and the 5% derates. Hold is the worst hold
slack of the same timing, before any clock tree. Overflow counts tracks
over the real routing capacity after global routing of the placed design,
with the tracks over the adjusted capacity in parentheses. Area is the cell
area with the macros. From c1 on, slacks are the worst of the slow and fast
corners in the ``func`` mode with the clock tree propagated, from placement
parasitics in c1 and from the router's own extraction in the routed runs,
and hold is the worst hold slack after repair. DRC counts the router's
violations.

===  =================  =========  ========  ========  ===============  =====  ===========  ===============================
Run  Stage reached      WNS (ns)   TNS (ns)  Hold      Overflow         DRC    Area (um2)   Record
===  =================  =========  ========  ========  ===============  =====  ===========  ===============================
s1   synthesis          +0.03 [1]  --        --        --               --     1,659,977    synthesis.rst
s2   synthesis          +0.12 [1]  --        --        --               --     1,659,310    synthesis.rst
f1   floorplan          --         --        --        --               --     1,726,328    floorplan_channels.rst
f2   floorplan          --         --        --        --               --     1,726,328    floorplan_channels.rst
p1   placement          0.00       0.00      -0.49     0 (4,407)        --     1,808,135    placement_keepouts.rst
p2   placement          +0.10      0.00      -0.52     0 (3,769)        --     1,809,244    placement_keepouts.rst
p3   placement          +0.23      0.00      -0.53     0 (3,235)        --     1,805,502    sram_liberty.rst
p4   placement          +0.20      0.00      -0.45     0 (3,422)        --     1,805,822    link_region.rst
c1   clock tree         +0.43      0.00      +0.10     --               --     1,818,220    clock_tree.rst
r1   detailed routing   --         --        --        0 (3,029)        246    --           routing.rst
r2   GDS, sign-off      +0.07      0.00      +0.08     0 (2,633)        0      1,834,444    routing.rst
r3   GDS                -0.28      -0.28     +0.10     0 (2,753)        0      --           routing.rst
r4   GDS                +0.55      0.00      +0.08     0 (2,590)        0      1,819,036    routing.rst
r5   GDS, sign-off      +0.63      0.00      +0.12     0 (2,387)        0      1,821,999    routing.rst
r7   GDS, sign-off      +0.27      0.00      +0.11     0 (2,861)        0      1,822,249    signoff_r7.rst
r8   GDS, sign-off      +0.47      0.00      +0.11     0 (2,887)        0      1,821,821    signoff_r7.rst
r9   GDS, sign-off      +0.68      0.00      +0.07     0                0      --           signoff_r7.rst
r10  GDS, checks [2]    +0.55      0.00      +0.07     0 (3,161)        0      1,826,671    signoff_r7.rst
r11  sign-off PASS      +0.43 [3]  0.00      +0.07     0 (3,161)        0      1,826,671    signoff_r11.rst
a1   GDS                -0.18      -0.31     +0.09     0 (234)          0      1,822,387    floorplan_outline.rst
a2   GDS                +0.65      0.00      +0.09     0 (1,194)        0      1,822,202    floorplan_outline.rst
r12  sign-off PASS      +0.60 [3]  0.00      +0.03     0 (1,194)        0      1,822,202    signoff_r12.rst
e0   base, ECO limits   +0.43 [3]  0.00      +0.045    --               0      1,826,671    eco.rst
e1   ECO, groups [4]    +0.64 [3]  0.00      +0.048    --               0      --           eco.rst
e2   ECO stage          --         --        --        --               0      --           eco.rst
e3   ECO, groups [4]    +0.63 [3]  0.00      +0.046    --               0      1,826,794    eco.rst
e4   ECO sign-off OPEN  +0.63 [3]  0.00      +0.046    --               0      1,826,794    eco.rst
e5   ECO sign-off PASS  +0.60 [3]  0.00      +0.019    --               0      1,822,297    eco.rst
r13  release, PASS      +0.60 [3]  0.00      +0.03     0 (1,194)        0      1,822,202    signoff_r13.rst
e6   release, PASS      +0.60 [3]  0.00      +0.019    --               0      1,822,297    signoff_r13.rst
s3   synthesis          +0.02 [1]  --        --        --               --     1,658,616    signoff_r21.rst
r14  GDS, spares        +0.52      0.00      +0.07     --               0      --           signoff_r21.rst
r15  detailed routing   --         --        --        --               353    --           signoff_r21.rst
r16  GDS, spares        +0.63      0.00      +0.09     --               0      --           signoff_r21.rst
r17  GDS, reserve       +0.48      0.00      +0.09     --               0      --           signoff_r21.rst
r18  release, FAIL      +0.43 [3]  0.00      +0.004    --               0      --           signoff_r21.rst
e7   release, PASS      --         --        --        --               0      --           signoff_r21.rst
m4   release, PASS      +0.16 [3]  0.00      +0.012    --               0      --           meco.rst
r19  GDS, slew margin   +0.54      0.00      +0.09     --               0      --           signoff_r21.rst
r20  GDS, ties merged   +0.43      0.00      +0.09     --               0      --           signoff_r21.rst
r21  release, PASS      +0.38 [3]  0.00      +0.054    --               0      1,805,555    signoff_r21.rst
e8   release, PASS      +0.38 [3]  0.00      +0.034    --               0      1,805,580    signoff_r21.rst
m5   release, PASS      +0.18 [3]  0.00      +0.029    --               0      1,805,580    signoff_r21.rst
s4   synthesis          +0.13 [1]  --        --        --               --     1,670,736    power.rst
g1   GDS, gated RTL     +0.32 [3]  0.00      +0.084    --               0      --           power.rst
g2   GDS, gates moved   +0.29 [3]  0.00      +0.070    --               0      --           power.rst
g5   GDS, capture       +0.18 [3]  0.00      +0.070    --               0      --           power.rst
g6   GDS, ECOs          +0.08 [3]  0.00      +0.073    --               0      --           power.rst
g9   GDS, reserve       +0.08 [3]  0.00      +0.013    --               0      --           power.rst
g11  GDS, 1.0 ns nets   -0.05 [3]  -0.05     +0.012    --               0      --           power.rst
g12  GDS, candidate     +0.24 [3]  0.00      +0.025    --               0      1,820,714    power.rst
r22  release, PASS      +0.24 [3]  0.00      +0.025    --               0      1,820,714    signoff_r22.rst
e9   release, PASS      +0.24 [3]  0.00      +0.024    --               0      1,820,765    signoff_r22.rst
m6   release, PASS      +0.24 [3]  0.00      +0.012    --               0      1,820,765    signoff_r22.rst
t0   timing, 175 MHz    -0.44 [3]  -113.86   +0.025    --               --     1,820,714    speed_grade.rst
t1   GDS, 175 MHz       -0.02 [3]  -0.05     +0.070    --               0      --           speed_grade.rst
t2   GDS, 175 MHz       -0.09 [3]  -0.34     --        --               0      --           speed_grade.rst
t3   GDS, 175 MHz       -0.12 [3]  -0.18     --        --               0      --           speed_grade.rst
t4   GDS, 175 MHz       +0.27 [3]  0.00      +0.019    --               0      1,855,618    speed_grade.rst
t5   GDS, fenced        -0.47      -1.88     +0.10     --               0      --           speed_grade.rst
t6   GDS, fenced        -0.13      -0.48     +0.08     --               0      --           speed_grade.rst
t7   GDS, fenced        -0.07 [3]  -0.16     +0.09     --               0      --           speed_grade.rst
r23  release, PASS      +0.59 [3]  0.00      +0.019    --               0      1,855,618    signoff_r24.rst
v1   release, PASS      +0.27 [3]  0.00      +0.019    --               0      1,855,618    signoff_r24.rst
e10  release, FAIL      +0.59 [3]  0.00      +0.021    --               0      1,855,754    signoff_r24.rst
v2   release, PASS      +0.27 [3]  0.00      +0.021    --               0      1,855,754    signoff_r24.rst
m7   release, PASS      +0.18 [3]  0.00      +0.020    --               0      1,855,754    signoff_r24.rst
r24  release, PASS      +0.59 [3]  0.00      +0.019    --               0      1,855,618    signoff_r24.rst
v3   release, PASS      +0.27 [3]  0.00      +0.019    --               0      1,855,618    signoff_r24.rst
e11  release, PASS      +0.59 [3]  0.00      +0.021    --               0      1,855,754    signoff_r24.rst
v4   release, PASS      +0.27 [3]  0.00      +0.021    --               0      1,855,754    signoff_r24.rst
m8   release, PASS      +0.18 [3]  0.00      +0.020    --               0      1,855,754    signoff_r24.rst
u1   synthesis          --         --        --        --               --     1,694,204    area_recovery.rst
u2   GDS, 62.4% start   +0.26 [5]  0.00      -0.005    --               0      --           area_recovery.rst
u3   GDS, shift hold    +0.30 [3]  0.00      +0.049    --               0      --           area_recovery.rst
u4   GDS, reset tree    +0.22 [3]  0.00      +0.037    --               0      1,818,020    area_recovery.rst
r25  release, PASS      +0.46 [3]  0.00      +0.037    --               0      1,818,020    signoff_r25.rst
v5   release, PASS      +0.22 [3]  0.00      +0.037    --               0      1,818,020    signoff_r25.rst
e12  release, PASS      +0.46 [3]  0.00      +0.050    --               0      1,818,042    signoff_r25.rst
v6   release, PASS      +0.22 [3]  0.00      +0.050    --               0      1,818,042    signoff_r25.rst
m9   release, PASS      +0.46 [3]  0.00      +0.050    --               0      1,818,042    signoff_r25.rst
b0   synthesis          +0.07 [1]  --        --        --               --     1,013,883    derivative.rst
b1   GDS, sign-off [6]  +0.30 [3]  0.00      +0.075    0 (838)          0      1,114,284    derivative.rst
b2   GDS, sign-off [6]  +0.69 [3]  0.00      +0.072    0 (838)          0      1,115,389    derivative.rst
r26  release, PASS      +0.46 [3]  0.00      +0.037    --               0      1,818,020    signoff_r26.rst
v7   release, PASS      +0.22 [3]  0.00      +0.037    --               0      1,818,020    signoff_r26.rst
e13  release, PASS      +0.46 [3]  0.00      +0.050    --               0      1,818,042    signoff_r26.rst
v8   release, PASS      +0.22 [3]  0.00      +0.050    --               0      1,818,042    signoff_r26.rst
m10  release, PASS      +0.46 [3]  0.00      +0.050    --               0      1,818,042    signoff_r26.rst
b3   release, PASS      +0.69 [3]  0.00      +0.072    --               0      1,115,389    signoff_r26.rst
===  =================  =========  ========  ========  ===============  =====  ===========  ===============================

[2] Judged only by sign-off's electrical, slack and clocks checks.

[1] The synthesis estimate of the layout. Its own timing with ideal
clocks and wires by fan-out, before repair, read -1.37 ns in s1 and -0.62 ns
in s2.

The RTL changed between s1 and s2 (18,389 to 18,112 synthesized cells).
The floorplans f1 and f2 and the placement p1 were made from s1, and p2 to
p4 from s2, so the slacks of p1 and p2 do not compare exactly. In p4 the
worst ``hclk`` path has +2.50 ns, and the hold misses are all at SRAM address
and data pins, which the clock tap of the clock tree stage covers.

Run c1 is the clock tree of the flow on the r5 floorplan. Runs r1 to r8
each went from the clock tree to the routed layout, and r2, r5, r7 and r8
also through the sign-off run. The change tried in r6, setup repair that
keeps its buffers, is part of r7. The floorplan changed twice among them:
the macros of neighbouring channels stand apart from r2 on, and the pin
halo grew from 2 to 3 um in r5. Run r9 is ``make signoff`` from a clean
build on the RTL with the corrected configuration accesses. From c1 on, the table's slacks come from
the flow and not from sign-off, whose figures are in the sign-off record.

[3] Sign-off's own figures: the worst setup slack of every mode and corner,
and the worst hold slack. Run r11 is the whole sign-off run on the r10
layout, with the bench, mutants and coverage of the final RTL.

Runs a1 and a2 are the SRAM arrangement for the 62% outline (die
2,832,583 um2 against 4,621,059 um2 before), taken from the floorplan to
GDS on the netlist of s2. They differ only in the least channel width.
Run r12 is the whole sign-off run on the a2 layout.

[4] Judged by sign-off's ``slack`` and ``electrical`` groups and some
others, under the ECO's configuration ``signoff/hts_eco.toml``.

[5] Sign-off's slack check failed on hold in scan shift, at three link
endpoints by -0.005 ns at the fast corner.

[6] Judged by sign-off's layout, logic, timing and deck groups, with the
derivative's 60 ps of hold uncertainty. The function group, power and IR
drop waited for the bench at two banks.

Runs b0 to b2 are the two-bank derivative ``hts_b2`` of release 1.5
(``runs/derivative.rst``). Run b0 is its first synthesis, b1 its first
layout and b2 the same layout with slew repair keeping 40% in hand at
global route. Runs r26, v7, e13, v8, m10 and b3 are the release run of
release 1.5, in which the four-bank block's layouts and figures equal those
of release 1.4.

Runs u1 to u4 are the area recovery of release 1.4 (``runs/area_recovery.rst``).
Run u1 gives the synthesis area with the SRAMs at the release 1.3 RTL, and
u2 to u4 sign-off's slacks of the worse grade (175 MHz).

Runs e0 to e5 belong to the production ECO, e0 to e4 on the first pass's
layout and e5 on the r12 layout. Runs r13 and e6 are the two sign-off runs
of the release run, ``make signoff`` from a clean clone of commit 8e95ef8. Run e0 is the r10 layout judged
with the ECO's 60 ps hold uncertainty and 1.0 ns transition limit, and e1 to
e3 are the ECO stage on a copy of it. Run e4 is the whole sign-off run of
e3, open only on the base's die-area goal. Their hold column is sign-off's worst
hold slack of every mode and corner, given to three places because the ECO
moves it by a few picoseconds. The ECO routes only the nets that it
changed, so it has no overflow figure of its own.

Release 1.1 adds the revision straps, the spare cells and the metal ECO
``hts_meco``. Run s3 is the synthesis of the RTL with the straps (18,233
cells). Runs r14 to r20 are the base with spares, each taken to GDS and
through the production and metal ECO stages: r14 with the front group in
the west band, r15 with Metal2 routing obstructions over every spare output
(dropped), r16 with the front group by the upper cost bits, and r17 with
the patch reserve of 2.2 ns. Run r18 is the whole sign-off run of the
release attempt on commit 645a215, which failed on a scan-enable slew of
1.58 ns against 1.5 ns and on the project's utilization check (65.3%), while
its e7 and m4 passed (31 checks each). The build folder of that attempt was
removed for the next one before the figures of e7 were copied, so its row
gives the verdict alone; the figures of m4 are those of the partial sign-off
run on the same layout (``meco.rst``). Runs r19 (slew repair with 10% in hand) and r20 (ties
merged) mend those two. Runs r21, e8 and m5 are the release run of commit
8fa8f9d. The metal ECO's own runs m1 to m5 are in ``meco.rst``. The slack
columns of these rows are the flow's own unless marked [3].

Release 1.2 gates the clock of each register group and drops refill
writes that change nothing. Run s4 is the synthesis of its final RTL
(19,182 cells). Runs g1 to g12 are the layouts of that work, each taken to
GDS and judged by sign-off's power, clock, slack and electrical checks;
``power.rst`` gives all twelve with their power. Runs r22, e9 and m6 are
the release run of commit 985a904, whose layouts equal those of g12 byte for
byte. The full DRC run d3 with the kit's extra rules passed on all three of
them (4,808 to 4,873 s each at two threads).

Release 1.3 adds the 175 MHz grade on the same layout. Runs t0 to t7 are
in ``speed_grade.rst``: t0 times the release 1.2 layout at 5.714 ns, t1 to
t4 take the RTL and flow to the release candidate, and t5 to t7 are the
fenced front-end placements that missed the cost-sum reserve. Their slacks
are sign-off's at 175 MHz where marked [3], otherwise the flow's own after
detailed routing, and TNS is sign-off's total. Runs v1 to v4 are the
sign-off runs of the configurations at 175 MHz (``hts_fast``,
``hts_eco_fast``), whose slack column gives the 175 MHz figure. Runs r23,
v1, e10, v2 and m7 are the first release attempt on commit ac61776, which
failed only on the production ECO's committed views. Runs r24, v3, e11, v4
and m8 are the release run of commit 6b5996a, and their layouts equal
those of the attempt byte for byte. The full DRC run d4 with the kit's
extra rules passed on the attempt's three layouts (4,046 to 4,056 s each at
two threads).

Runs r25, v5, e12, v6 and m9 are the release run of commit d33395a
(release 1.4, ``runs/signoff_r25.rst``), on the layouts of run u4 with the
metal ECO's access fix. The full DRC run d5 with the kit's extra rules
passed on the three layouts of the candidate build, which equal the
release run's byte for byte (4,334 to 4,364 s each at two threads).

