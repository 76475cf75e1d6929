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
area with the macros. No run has reached detailed routing, so no DRC count
exists yet.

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
===  =================  =========  ========  ========  ===============  =====  ===========  ===============================

[1] The synthesis estimate of the layout. Its own timing with ideal
clocks and wires by fan-out, before repair, read -1.37 ns in s1 and -0.62 ns
in s2.

The RTL changed between s1 and s2 (18,389 to 18,112 synthesized cells).
The floorplans f1 and f2 and the placement p1 were made from s1, and p2 to
p4 from s2, so the slacks of p1 and p2 do not compare exactly. In p4 the
worst ``hclk`` path has +2.50 ns, and the hold misses are all at SRAM address
and data pins, which the clock tap of the clock tree stage covers.
