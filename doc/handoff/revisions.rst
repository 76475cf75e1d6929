.. Written by make handoff (scripts/handoff_figures.py) from build/hts and build/hts_eco and build/hts_meco.

The figures below compare ``build/hts``, ``build/hts_eco`` and
``build/hts_meco``.

===============================================  ======================  =======  ========
Figure                                           hts                     hts_eco  hts_meco
===============================================  ======================  =======  ========
die                                              1,424.64 x 1,988.28 um  same     same
signal pins, sides and places                    174                     same     same
supply stripes                                   46                      same     same
instances                                        27,532                  27,534   27,534
delay cells                                      18                      18       18
buffers and inverters                            8,285                   8,287    8,287
flops                                            4,591                   4,591    4,591
SRAMs                                            14                      14       14
``clk`` mean arrival, slow (ns)                  1.510                   1.510    1.515
``hclk`` mean arrival, slow (ns)                 0.436                   0.436    0.436
``clk`` mean arrival, fast (ns)                  0.665                   0.665    0.666
``hclk`` mean arrival, fast (ns)                 0.198                   0.198    0.198
scheduler link input hold, fast (ns)             0.540                   0.540    0.546
scheduler link early clock to output, fast (ns)  0.851                   0.851    0.857
AHB-Lite input hold, fast (ns)                   0.005                   0.005    0.005
AHB-Lite early clock to output, fast (ns)        0.440                   0.440    0.440
===============================================  ======================  =======  ========
