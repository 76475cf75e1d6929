.. ============================================================================
.. signoff_r26.rst  Release run of release 1.5
.. ============================================================================

==============================================
Runs r26, v7, e13, v8, m10 and b3: Release 1.5
==============================================

1 Verdict
=========

The release run was ``make signoff SIGNOFF_FLAGS=--record`` in a clean
clone of commit 4762c36, placed beside the locked limits so that the lock
check compares them, with an empty build folder. It synthesized and laid
out the four-bank base against the 175 MHz constraints, built the
production ECO on a copy of the routed base and the metal ECO on a copy of
the routed production ECO, built the two-bank derivative from its RTL
against its own constraints, wrote the hand-off views of all four layouts,
and ran the sign-off command on the six configurations, the proofs and the
project's own checks. The derivative's list ran beside the four-bank
block's. All six configurations ended in SIGNOFF PASS::

    SIGNOFF PASS hts: 30 passed; not applicable: frozen, levels, faults,
    record
    SIGNOFF PASS hts_fast: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record
    SIGNOFF PASS hts_eco: 31 passed; not applicable: levels, faults,
    record
    SIGNOFF PASS hts_eco_fast: 30 passed; not applicable: rebuilt, levels,
    faults, record
    SIGNOFF PASS hts_meco: 31 passed; not applicable: levels, faults,
    record
    SIGNOFF PASS hts_b2: 30 passed; not applicable: frozen, levels, faults,
    record

Every step of both lists passed (60 steps in 6,120 s, 44 of the four-bank
block's and 16 of the derivative's). The derivative's list took 953 s
beside the four-bank block's.

The four-bank block's three GDS equal those of release 1.4 byte for byte,
and so do its sign-off figures: the run wrote their rows of
``runs/signoff.csv`` again without a change. The derivative's figures were
written there for the first time. The GDS SHA-256 of each layout is listed below.

=============  ====================================================================
Layout         GDS SHA-256
=============  ====================================================================
``hts``        ``e83b548086e21284c625ece2dc93a5506226804a1ce86e6ca4ab0480aea85a98``
``hts_eco``    ``adc94952eb3f8151b90bd50e216ce96641d0cc819f9c8e8aee41c60b8ddc9837``
``hts_meco``   ``8d97b50d7eb7cb04ff052a56da296ca88fea4af9bdfc53f231d70c122190d1fa``
``hts_b2``     ``02291d2105e23206de41a58d829c4df5b0e991a93bf845f355cc3fd4df8aeeba``
=============  ====================================================================

The full DRC run d6 (``make drc-full-hts_b2``, two threads) ran the
sign-off decks with the kit's extra rules on the derivative's GDS of the
same SHA-256 and passed in 2,032 s. The three four-bank layouts are those
that run d5 passed in release 1.4.

2 Derivative
============

The derivative's run b3 passed all 30 of its checks. Its figures are
listed below with those of run b2, the same layout judged before the bench
served two banks.

==========================================  ==========  ==========
Figure                                      b2          b3
==========================================  ==========  ==========
synthesized cells                           14,597      14,597
setup slack, worst of modes and corners     +0.695 ns   +0.695 ns
hold slack, worst of modes and corners      +0.072 ns   +0.072 ns
worst transition, slow                      0.902 ns    0.902 ns
power, check's figure                       --          44.7 mW
power that stands [1]                       --          58.3 mW
IR drop, worse rail                         --          0.10%
charge rate of the workload                 --          78.1 M/s
status latency                              --          7 cycles
mutants caught, all and control             --          29 of 30,
                                                        19 of 20
lines and branches covered                  --          99.8%, 99.2%
==========================================  ==========  ==========

[1] From the SRAM enables' own duties (``make sram-power``).

The worst path of each functional class on the sign-off extraction is
listed below (``make BLOCK=hts_b2 path-classes``). The same-row loop sets
the block's setup slack, and the test paths are no longer the worst.

=====================  ==========  =============================================
Class                  Slack (ns)  Worst path
=====================  ==========  =============================================
link inputs            +1.033      ``chg_len[3]`` to ``u_front.link_len[3]``
link outputs           +0.813      ``u_front.chg_ready`` to ``chg_ready``
AHB-Lite inputs        +2.837      ``haddr[3]`` to ``u_ahb.hrdata[17]``
AHB-Lite outputs       +4.317      ``u_ahb.hrdata[3]`` to ``hrdata[3]``
SRAM read data         +0.984      EVC parameters ``A_DOUT[21]`` to
                                   ``u_evcbank.params_e2[21]``
SRAM inputs            +1.453      ``u_init.init_done`` to EVC parameters
                                   ``A_DIN[39]``
same-row loop          +0.694      bank 1 peak ``select[0]`` to ``result[13]``
ports' update          +0.836      ``u_ports.credit_e1[18]`` to port 13's
                                   ``credit_value[5]``
crossing hclk to clk   +5.102      ``u_cfg_cdc.xfer_wdata[23]`` to
                                   ``u_cfg.cfg_wdata[23]``
crossing clk to hclk   +4.810      ``u_init.init_done`` to the ready
                                   synchronizer
scan inputs            +0.909      ``scan_in[6]`` to a bank 0 parameter flop
scan outputs           +0.706      ``u_front.operand_e2[31]`` to
                                   ``scan_out[5]``
=====================  ==========  =============================================

Its own checks all passed: the clock-tree slew of every pin at most
0.258 ns, the SRAM inputs' hold +0.072 ns with 60 ps, hold cells 0.41% of
the cell area, no net over 1.0 ns and no hold endpoint under 20 ps, every
register within 331.5 um of a spare group, the gate enables +1.405 ns of
setup and +0.302 ns of hold, the scan shift through all eight chains, the
four-state reset check, the equivalence of the routed netlist with its RTL
and its bad case, and the floorplan check with its four bad cases.

3 Four-bank block
=================

The three layouts and their sign-off figures equal those of release 1.4
(``runs/signoff_r25.rst``), as the record check confirms: setup +0.459 ns
and hold +0.037 ns for the base at 156.25 MHz, +0.219 ns and +0.037 ns at
175 MHz, +0.459 and +0.219 ns with +0.050 ns of hold at 60 ps for the
production ECO, and +0.459 ns with +0.050 ns for the metal ECO. The power
check reads 69.3 mW and 78.0 mW, and every own check of the four-bank block
gives the figures of release 1.4.

The worst path of each functional class of the base is listed below at
both clocks (``make path-classes``). At 156.25 MHz the functional-mode scan
outputs are the worst, and the datapath keeps at least 0.89 ns. At 175 MHz
the ports' update and the same-row loop are the worst functional paths.

=====================  ===========  ===========  =============================================
Class                  156.25 MHz   175 MHz      Worst path at 175 MHz
=====================  ===========  ===========  =============================================
link inputs            +0.901       +0.661       ``chg_queue[5]`` to ``u_front.link_queue[5]``
link outputs           +0.955       +0.715       ``u_front.chg_ready`` to ``chg_ready``
AHB-Lite inputs        +3.068       +3.068       ``haddr[4]`` to ``u_ahb.hrdata[23]``
AHB-Lite outputs       +4.433       +4.433       ``u_ahb.hrdata[2]`` to ``hrdata[2]``
SRAM read data         +1.139       +0.453       bank 0 committed ``A_DOUT[31]`` to its
                                                 ``read_data[31]``
SRAM inputs            +1.053       +0.367       ``u_front.config_table[0]`` to bank 3
                                                 parameters ``A_WEN``
same-row loop          +0.981       +0.295       bank 3 peak ``select[2]`` to ``eligible``
ports' update          +0.926       +0.240       ``u_ports.operand_e1[4]`` to port 14's
                                                 ``credit_value[20]``
crossing hclk to clk   +5.293       +4.607       ``u_cfg_cdc.xfer_wdata[2]`` to
                                                 ``u_cfg.cfg_wdata[2]``
crossing clk to hclk   +4.779       +4.093       ``u_cfg.xfer_rdata[49]`` to
                                                 ``u_ahb.rdata_hi[17]``
scan inputs            +0.713       +0.473       ``scan_in[5]`` to ``u_cfg.xfer_rdata[33]``
scan outputs           +0.375       +0.135       ``u_cfg.xfer_rdata[38]`` to ``scan_out[6]``
=====================  ===========  ===========  =============================================

The class report times the layout in a session of its own on the sign-off
run's extraction, and its figures are not sign-off's. Register-to-register
classes agree with sign-off within about 0.02 ns (the ports' update at
175 MHz reads +0.240 ns here and +0.219 ns in sign-off). Port classes count
from the register that this session's constraints take as the mean clock
arrival, which is not the one that sign-off takes, and read up to 0.08 ns
below sign-off's (``scan_out[6]`` of the base at 156.25 MHz reads +0.375 ns
here and +0.459 ns in sign-off, and +0.135 ns here at 175 MHz, where
sign-off's worst path of every kind is +0.219 ns). The derivative's table
in section 2 has the same limits.

4 Not run or not judged
=======================

The SRAMs are black boxes to DRC and LVS, and density was not checked. The
IR drop of each block is fed over all of its TopMetal1 pins. The
derivative has no production ECO of its own, because its constraints
carry the production figures from the start, and no 175 MHz grade.
