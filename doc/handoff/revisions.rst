.. Written by make handoff (scripts/handoff_figures.py) from build/hts and build/hts_eco and build/hts_meco.

The figures below compare ``build/hts``, ``build/hts_eco`` and
``build/hts_meco``.

===============================================  ======================  =======  ========
Figure                                           hts                     hts_eco  hts_meco
===============================================  ======================  =======  ========
die                                              1,424.64 x 1,988.28 um  same     same
signal pins, sides and places                    174                     same     same
supply stripes                                   46                      same     same
instances                                        31,063                  31,090   31,090
delay cells                                      38                      41       41
buffers and inverters                            8,058                   8,082    8,082
flops                                            4,591                   4,591    4,591
SRAMs                                            14                      14       14
``clk`` mean arrival, slow (ns)                  1.468                   1.468    1.476
``hclk`` mean arrival, slow (ns)                 0.433                   0.433    0.433
``clk`` mean arrival, fast (ns)                  0.658                   0.658    0.662
``hclk`` mean arrival, fast (ns)                 0.197                   0.197    0.197
scheduler link input hold, fast (ns)             0.584                   0.547    0.562
scheduler link early clock to output, fast (ns)  0.908                   0.908    0.921
AHB-Lite input hold, fast (ns)                   -0.016                  -0.016   -0.016
AHB-Lite early clock to output, fast (ns)        0.435                   0.435    0.435
===============================================  ======================  =======  ========
