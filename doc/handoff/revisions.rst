.. Written by make handoff (scripts/handoff_figures.py) from build/hts and build/hts_eco.

The figures below compare ``build/hts`` with ``build/hts_eco``.

===============================================  ======================  =======
Figure                                           hts                     hts_eco
===============================================  ======================  =======
die                                              1,424.64 x 1,988.28 um  same
signal pins, sides and places                    174                     same
supply stripes                                   46                      same
instances                                        29,829                  29,841
delay cells                                      15                      15
buffers and inverters                            7,258                   7,270
flops                                            4,583                   4,583
SRAMs                                            14                      14
``clk`` mean arrival, slow (ns)                  1.527                   1.528
``hclk`` mean arrival, slow (ns)                 0.432                   0.432
``clk`` mean arrival, fast (ns)                  0.681                   0.681
``hclk`` mean arrival, fast (ns)                 0.197                   0.197
scheduler link input hold, fast (ns)             0.579                   0.575
scheduler link early clock to output, fast (ns)  0.835                   0.836
AHB-Lite input hold, fast (ns)                   0.005                   0.005
AHB-Lite early clock to output, fast (ns)        0.424                   0.424
===============================================  ======================  =======
