.. Written by make handoff (scripts/handoff_figures.py) from build/hts and build/hts_eco and build/hts_meco.

The figures below compare ``build/hts``, ``build/hts_eco`` and
``build/hts_meco``.

===============================================  ======================  =======  ========
Figure                                           hts                     hts_eco  hts_meco
===============================================  ======================  =======  ========
die                                              1,427.04 x 1,992.06 um  same     same
signal pins, sides and places                    174                     same     same
supply stripes                                   46                      same     same
instances                                        28,549                  28,556   28,556
delay cells                                      14                      14       14
buffers and inverters                            8,494                   8,501    8,501
flops                                            4,600                   4,600    4,600
SRAMs                                            14                      14       14
``clk`` mean arrival, slow (ns)                  1.553                   1.553    1.554
``hclk`` mean arrival, slow (ns)                 0.744                   0.744    0.744
``clk`` mean arrival, fast (ns)                  0.699                   0.699    0.700
``hclk`` mean arrival, fast (ns)                 0.328                   0.328    0.328
scheduler link input hold, fast (ns)             0.606                   0.585    0.596
scheduler link early clock to output, fast (ns)  0.902                   0.902    0.902
AHB-Lite input hold, fast (ns)                   0.126                   0.126    0.126
AHB-Lite early clock to output, fast (ns)        0.547                   0.547    0.547
===============================================  ======================  =======  ========
