.. Written by make handoff (scripts/handoff_figures.py) from build/hts and build/hts_eco and build/hts_meco.

The figures below compare ``build/hts``, ``build/hts_eco`` and
``build/hts_meco``.

===============================================  ======================  =======  ========
Figure                                           hts                     hts_eco  hts_meco
===============================================  ======================  =======  ========
die                                              1,427.04 x 1,992.06 um  same     same
signal pins, sides and places                    174                     same     same
supply stripes                                   46                      same     same
instances                                        29,442                  29,462   29,462
delay cells                                      15                      15       15
buffers and inverters                            8,939                   8,959    8,959
flops                                            4,971                   4,971    4,971
SRAMs                                            14                      14       14
``clk`` mean arrival, slow (ns)                  1.569                   1.569    1.571
``hclk`` mean arrival, slow (ns)                 0.715                   0.715    0.715
``clk`` mean arrival, fast (ns)                  0.720                   0.720    0.721
``hclk`` mean arrival, fast (ns)                 0.316                   0.316    0.316
scheduler link input hold, fast (ns)             0.631                   0.611    0.613
scheduler link early clock to output, fast (ns)  0.926                   0.926    0.928
AHB-Lite input hold, fast (ns)                   0.098                   0.098    0.098
AHB-Lite early clock to output, fast (ns)        0.540                   0.540    0.540
===============================================  ======================  =======  ========
