.. ============================================================================
.. floorplan_channels.rst  Channel heights counted from the SRAM pins
.. ============================================================================

=========================================
Runs f1 and f2: Channel Heights
=========================================

1 Cause
=======

Each channel is sized from the SRAM pins that face it and the flops that sit
at those pins. A channel takes one horizontal track for every pin wire that
is not tied, at 9 tracks a row (half of the Metal3 and Metal5 tracks), and
the scan flops at the pins at half the row density. The larger of the two
sets its rows, and no channel has fewer than 8.

The first floorplan (f1) counted every net on a macro pin. The SRAM clock
pins share the net of every flop on ``clk``, and the unused ``B_DOUT`` pins
of the two-port macros each have a net of their own with no other pin, so
a bank channel counted 232 wires and 861 flops. The floorplan report read::

    bank   g_bank\[0\].u_qbank.u_committed_credit.u_macro   ...   232    861     26     42     42
    SRAM column height                 2936.2 um
    die area                        6239255.3 um2
    utilization                          28.0 %

2 Fix
=====

A pin now counts only if its net reaches another pin, and a flop counts only
through its ``D``, ``Q`` or ``Q_N`` pin. The channels of f2 are derived
below.

=======  =====  =====  ==========  ==========  =====  ==========
Channel  Wires  Flops  Route rows  Cell rows   Rows   Height
=======  =====  =====  ==========  ==========  =====  ==========
bank     168    224    19          11          19     71.82 um
param    280    168    32          8           32     120.96 um
EVC      192    184    22          11          22     83.16 um
=======  =====  =====  ==========  ==========  =====  ==========

A bank channel's 168 wires are, for each two-port macro, 8 + 8 address bits,
32 read data, 32 write data, two enables and two clocks. A parameter
channel's 280 are 8 address bits, 64 write data, 64 read data, an enable, a
write select and the clock for each single-port macro. The four bank
channels, two parameter channels and the EVC channel take 612.36 um. With
the macros' 1,826.63 um and 36.0 um of pin halos and row alignment, the
column is 2,475.0 um high.

3 Before and after
==================

The table below compares the two floorplans.

===========================  ===========  ===========
Figure                       f1           f2
===========================  ===========  ===========
bank channel rows            42           19
parameter channel rows       35           32
EVC channel rows             46           22
SRAM column height           2,936.2 um   2,475.0 um
die area                     6.239 mm2    4.444 mm2
utilization                  28.0%        39.4%
===========================  ===========  ===========

The routing demand at the channel mouths is only estimated here. Global
routing of the placement (placement_keepouts.rst) showed no overflow on the
real tracks, and detailed routing has not been run.
