.. ============================================================================
.. sram_liberty.rst  SRAM output capacitance limit
.. ============================================================================

=========================================
Run p3: SRAM Liberty
=========================================

1 Cause
=======

After p2 the placement repair still reported 304 drivers over their
capacitance limit, all of them read data pins of the single-port SRAMs. The
capacitance report gave, for example::

    g_bank[2].u_qbank.u_params.u_macro/A_DOUT[14]    0.00    0.07   -0.07 (VIOLATED)

The repair's own warning is kept with the tool notes in the tools folder
(log excerpts of run p2).

The single-port views of the flow platform state
``max_capacitance : "6.4e-14"`` in a library whose capacitance unit is the
picofarad, where the PDK's own copy of the same view states 0.064 pF. This
is the only difference between the two files, at every corner, and no wire
can meet the platform's limit.

2 Fix
=====

The flow now takes every SRAM view from the PDK. The LEF views of the two
sources are identical.

3 Before and after
==================

The table below compares the placements before and after the change.

==========================================  ===============  ===============
Figure                                      p2               p3
==========================================  ===============  ===============
capacitance violations after placement      304              0
WNS, ``clk``                                +0.10 ns         +0.23 ns
WNS, ``hclk``                               +2.62 ns         +2.47 ns
TNS                                         0.00 ns          0.00 ns
worst hold, SRAM pins before the tree       -0.52 ns         -0.53 ns
tracks over the adjusted capacity           3,769            3,235
tracks over the real capacity               0                0
cell area with macros                       1,809,244 um2    1,805,502 um2
==========================================  ===============  ===============

Sign-off looks the kit's SRAM views up in the flow platform first, so its
electrical check will read the broken limit unless its configuration names
the PDK's Liberty for the two single-port macros. The worst ``clk`` path of
p3 runs from ``g_bank[3].u_qbank.u_params.u_macro`` to
``g_bank[3].u_qbank.params_e2[33]``. The early sign-off run
(``make early``) passes its lock, sdc, constrained and exceptions checks
on the p3 DEF in both modes. Hold at the fast corner, the clock tree,
routing and IR drop have not been run.
