.. ============================================================================
.. floorplan_outline.rst  SRAM arrangements for the 62% outline
.. ============================================================================

=========================================
Runs a1 and a2: Arrangements at 62%
=========================================

1 Cause
=======

The signed-off first pass (r11) placed the 14 SRAMs flat in one column at the
east edge. Its die was 4.62 mm2 at 37.9% starting utilization, because the
column with its channels was 2.525 mm tall. The outline goal of the limits
is 2.85 mm2, a core of about 1,410 x 1,974 um at 62%. The specification's
floorplan section (sections 9.2 and 9.3) derives the arrangement that
replaces the column: twelve macros upright in six columns, each facing the
channel of its own logic, and two flat macros in the east corners. Both runs
below use that arrangement on the same netlist (synthesis s2) and differ
only in the channel widths. Figures are from the flow's own reports at the
slow corner in the ``func`` mode, with scan flops, clock gates, the 5%
derates and 0.19 ns of uncertainty. Placement slacks have ideal clocks.

2 Run a1: widths by cell area alone
===================================

The width beside the columns (599.65 um) was shared in proportion to each
band's cell area per unit of height. The EVC channel came out 51.84 um wide,
the bank channels 167.52 and 168.13 um and the west band 212.16 um. The
placement met timing with +0.20 ns, the worst path being the EVC credit
read::

    u_evcbank.u_credit.u_macro/A_DOUT[10]   5.55 ns access
    u_evcbank.u_bucket.read_data[10]/D      +0.20 ns slack

After the clock tree and global routing, repair left -0.26 ns, and the
routed layout read -0.18 ns (TNS -0.31 ns), all on the EVC bucket's
same-row loop::

    Startpoint: u_evcbank.u_bucket.select[2]
    Endpoint:   u_evcbank.u_bucket.result[14]
     2    0.75    0.69    4.18 v _14834_/X (sg13g2_xor2_1)
     1    0.66    0.58    7.68 v _21998_/Y (sg13g2_nand2_2)
                         -0.26   slack (VIOLATED)

The placed cells of ``u_evcbank.u_bucket`` spread over x = 358 to 394 um and
y = 869 to 1,520 um (10th to 90th percentile). The loop's datapath is cut
into bit slices along the 703 um pin side of the EVC credit macro, and a
52 um channel leaves it no room to gather, so two of its wires carried slews
of 0.66 and 0.75 ns, and the loop's launch and capture clocks differed by
0.18 ns.

3 Run a2: channels of 110 um at least
=====================================

No channel is now narrower than 110 um, enough for one bucket loop in a
block about twice as tall as it is wide, and the rest is shared as before.
The EVC channel is 110.00 um, the bank channels 149.76 and 150.29 um and the
west band 189.60 um. Every other setting is unchanged.

=================================  ==================  ==================
Figure                             a1                  a2
=================================  ==================  ==================
EVC channel width                  51.84 um            110.00 um
placed WNS                         +0.20 ns            +0.34 ns
worst SRAM read, placed            +0.20 ns (EVC)      +0.34 ns (bank 0)
link input, placed                 +1.54 ns            +1.44 ns
link output, placed                +1.27 ns            +1.33 ns
overflow at placement, real        0                   0
  adjusted (edges, tracks)         524, 829            898, 1,122
WNS after global-route repair      -0.26 ns            +0.61 ns
overflow after repair, real        0                   0
  adjusted (edges, tracks)         196, 234            897, 1,194
routed WNS, router's extraction    -0.18 ns            +0.65 ns
routed TNS                         -0.31 ns            0.00 ns
worst hold, routed                 +0.09 ns            +0.09 ns
router DRC violations              0                   0
die area                           2,832,583 um2       2,832,583 um2
starting utilization               62.1%               62.1%
=================================  ==================  ==================

Overflow on the real capacity is zero in both. The tracks over the
adjusted capacity (Metal2 kept to 35% of its tracks, Metal3 to 50%) lie in
the north half of the bank 0 and 1 channel in a2, where the bank 0 credit
reads, the parameter data from the EVC channel and the configuration read
data meet (``congestion-maps`` target). The sign-off groups placement,
macros, grid, routing, antenna, slack, electrical, clocks, power and IR all
passed on the a2 layout in a partial sign-off run (setup +0.600 ns, hold
+0.033 ns).

4 Pictures
==========

The pictures below are the placed layouts and the congestion maps after
placement, written by ``make picture`` and ``make congestion-maps``
(``scripts/congestion_map.py``). Yellow, orange and red mark gcell edges 1,
3 and 6 or more tracks over their adjusted capacity.

.. image:: outline_a1_placed.png
   :width: 220
.. image:: outline_a1_congestion.png
   :width: 220

Run a1, placed and congestion.

.. image:: outline_a2_placed.png
   :width: 220
.. image:: outline_a2_congestion.png
   :width: 220

Run a2, placed and congestion.

5 Not run
=========

Only the two channel-width rules were tried, on one arrangement, because a2
met the outline with every other figure of the first pass kept. The
arrangement was not tried with the EVC macros flat or with the parameter
macros of banks 0 and 1 in the corners.
