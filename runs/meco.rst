.. ============================================================================
.. meco.rst  Metal-only ECO hts_meco, runs m1 to m5
.. ============================================================================

=========================================
Runs m1 to m5: Metal ECO ``hts_meco``
=========================================

1 Change
========

Revision 0x03 makes the port overhead signed (Design 4.8, Interface 2.1).
The front end keeps its unsigned 15-bit ``cost_sum`` and the overhead's
sign bit ``overhead_sign`` as kept nets, and the change charges
``max(cost_sum - 256 * overhead_sign, 0)``. ``meco/signed_overhead.tcl``
gives it as 40 gates on spare cells, four gates deep, and the straps of
bit 0 move to their tie-high cell for revision 0x03. Every gate was checked
against the formula over all 2^16 values of the sum and the sign before the
first run, and sign-off proves the routed netlist against the RTL
synthesized at revision 3.

``flow/meco.tcl`` reads a copy of the routed production ECO with sign-off's
extraction of it, lists the free spares, maps each gate onto the nearest
free spare of its kind to what it connects to, moves every reader of a
patched ``cost_sum`` bit to the patch output, and rewires the strap. It
stops if any cell was added, moved, resized or removed. The touched nets
are routed in a session of their own (``flow/meco_route.tcl``) in which
every other net is held as special wiring, and their routing is spliced
into the patched DEF (``scripts/meco_splice.py``). ``flow/meco_final.tcl``
writes the views and times the result on its own extraction.

2 Runs
======

The runs that decided the change are listed below. Slacks are the flow's
own, the worst of both modes and corners on the layout's extraction, with
the production ECO's constraints. The before column is the production ECO
on sign-off's extraction, which the stage starts from.

===  ============================================  ===========  ===========  ===========
Run  Change                                        Setup (ns)   Hold (ns)    Patch paths
                                                   after        after        before/after
===  ============================================  ===========  ===========  ===========
m1   front group in the west band, Metal2 to       -5.690       +0.050       --
     Metal4, base reserve 1.2 ns
m2   Metal2 to Metal5                              -0.926       +0.068       --
m3   front group by the upper cost bits, 40 gates  -0.575       +0.066       +1.55 /
     with no spare driving more than four                                    -0.57
m4   base reserve 2.2 ns                           +0.446       +0.075       +2.36 /
                                                                             +0.45
m5   release: base slew margin and merged ties     +0.383       +0.066       +2.37 /
                                                                             +0.38
===  ============================================  ===========  ===========  ===========

In m1 every patch net ran 900 to 1,400 um, and ``cost_sum[8]`` had a 3.0 ns
transition. The cost adder's low bits (0 to 8) stand in the west band and
its high bits (9 to 14) in the EVC channel, on the two sides of the EVC SRAM
column, and Metal1 to Metal4 cannot cross a macro, so every wire between
the sides went round it. Metal5 crosses it, and from m2 on the patch takes
Metal2 to Metal5. In m2 the clamp's NOR4 and NAND3 (fanout 8) took 0.78 and
0.67 ns, and the overhead's sign bit drove 11 loads against the kit's
fanout limit of 8.

In m3 the front group stands by the upper cost bits, which come last out
of the carry chain, the borrow is taken from the sign with U0 clear, which
three NOR2B repeat, and four NAND3 keep terms share the clamp, so no spare
drives more than four gates and the sign takes four loads more. The patch
then added about 1.9 ns to paths that had 1.55 ns. Run m4 rebuilt the base
with 2.2 ns held in reserve on the paths through the cost sum (Design
10.7), which gave them 2.36 ns, and the patch met timing with 0.45 ns to
spare on those paths. The worst path of m4 through the patch is below::

     5  0.03  0.33  0.35  4.75 v _24226_/Y (sg13g2_xnor2_1)
     3  0.01  0.34  0.41  5.16 ^ spare_front_nor3_0/Y (sg13g2_nor3_1)
     4  0.02  0.28  0.38  5.54 v spare_front_nand3_5/Y (sg13g2_nand3_1)
     1  0.05  0.27  0.42  5.96 v spare_front_and2_24/X (sg13g2_and2_1)
     1  0.01  0.18  0.25  6.21 ^ _24092_/Y (sg13g2_a22oi_1)
                              6.93 v g_bank[3].u_qbank.operand_e1[4]$_DFF_P_/D
                                     slack +0.45 ns (slow)

Run m5 is the same stage on the release base (runs r19 and r20 changed its
global route and its ties), with the same mapping of the 40 gates. Four
other attempts stopped before a result. With the top routing layer
lowered to Metal4 the router rerouted all 3,603 nets that had wires on
Metal5, so the touched nets moved to a session of their own. That session
first stopped on four spare outputs under other nets' Metal2 wires, to
which the router found no access. About one spare in five of the first
layouts lay so, and nearly half of the front group once it stood in the
EVC channel, which also left no free NOR3 for the mapping once every such
spare was passed over. Signal nets over the outputs taken are now routed
again with the patch (18 in m4, 17 in m5), and only a spare under a clock
wire is passed over (none in m4, 7 in m5, none of them needed). The splice then failed once on a strap tie net
left with one pin and no wire, which it now takes as it is. A base with
Metal2 routing obstructions over every spare output was tried once, and
its router left 353 violations (270 shorts on Metal2) beside the spares'
own tie nets, so the obstructions were dropped.

3 Spares used
=============

The 40 gates of the change in m5 all took spares of the front group,
listed by kind below. The farthest from the mean place of what it connects
to is an output AND2 whose reader stands across the SRAM column, 151.4 um
away. The band groups are untouched.

=========  =====  ==================
Kind       Used   Left free in front
=========  =====  ==================
and2       18     8
xor2       7      3
nor2b      4      2
nand3      4      2
nor3       3      2
nor2       2      3
nor4       1      2
and3       1      3
=========  =====  ==================

The metal ECO's own spare check (``make meco-checks``) found every patch
gate a former spare, each within 150 um of the change, and no spare
half-wired. The check also counts the spares left free in each group.

4 Masks
=======

The mask check compares every shape of the production layout with the
final one, layer by layer, and refuses any change on a held layer or in
the base layers. The counts of m5 are below.

============  ====  =========  =========  =====  =======  =======
Layer         Held  Start      Final      Added  Removed  Changed
============  ====  =========  =========  =====  =======  =======
base layers   yes   282,889    282,889    0      0        no
Metal1        no    98,373     98,405     122    90       yes
Via1          no    96,711     96,743     122    90       yes
Metal2        no    347,992    347,882    726    836      yes
Via2          no    101,324    101,349    284    259      yes
Metal3        no    211,317    211,533    800    584      yes
Via3          no    30,389     30,511     208    86       yes
Metal4        no    85,110     85,924     1,040  226      yes
Via4          no    23,238     23,615     408    31       yes
Metal5        no    50,500     51,197     752    55       yes
TopVia1       yes   9,103      9,103      0      0        no
TopMetal1     yes   9,195      9,195      0      0        no
TopVia2       yes   0          0          0      0        no
TopMetal2     yes   0          0          0      0        no
============  ====  =========  =========  =====  =======  =======

Nine masks change. Metal2 to Metal4 and their vias carry the patch's
wires, and Metal5 with Via4 carries those that cross the EVC SRAM column.
Metal1 and Via1 change where the router reaches the spares' pins. The base
layers, and the top metals with the grid, are unchanged, which sign-off's
``[frozen]`` check with ``keep = base_layers`` and its ``layers`` list also
holds.

5 Sign-off
==========

A partial sign-off run on m4 (``--only equiv,rtl,frozen,structure,
crossings,placement,routing,antenna,slack,electrical,clocks``) passed all
eleven groups, with setup +0.156 ns and hold +0.012 ns, and the whole
sign-off run of m4 in the release attempt on commit 645a215 passed 31
checks. The whole sign-off run m5 of the release gave the result below.

Run m5 passed 31 checks::

    SIGNOFF PASS hts_meco: 31 passed; not applicable: levels, faults,
    record

Its netlist is proved equal to the RTL synthesized at revision 3 (4,583 of
4,583 registers, 60 of 60 outputs), the bench passes all 12 runs at revision
3 with the signed run among them, and so does the simulation of the
synthesized and the final netlist from three random starts and from all
ones. The frozen check finds no change in the base layers, the clock tree,
the pins, their order, the outline and the four held layers. Worst setup
slack is +0.179 ns and worst hold slack +0.029 ns with 60 ps of uncertainty,
and the worst transition on a standard-cell net is 0.919 ns at the slow
corner against the 1.0 ns limit (``make worst-slew``). LVS compared 282,889
instances, 28,507 nets and 176 ports with no fault, and the DRC with the
kit's extra rules passed in run d2 (``signoff_r21.rst``, section 4).
