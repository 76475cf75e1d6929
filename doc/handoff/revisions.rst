.. Written by make handoff (scripts/handoff_figures.py) from build/hts and build/hts_eco and build/hts_meco.

The figures below compare ``build/hts``, ``build/hts_eco`` and
``build/hts_meco``.

===============================================  ======================  =======  ========
Figure                                           hts                     hts_eco  hts_meco
===============================================  ======================  =======  ========
die                                              1,424.64 x 1,988.28 um  same     same
signal pins, sides and places                    174                     same     same
supply stripes                                   46                      same     same
instances                                        31,052                  31,075   31,075
delay cells                                      38                      42       42
buffers and inverters                            8,047                   8,066    8,066
flops                                            4,591                   4,591    4,591
SRAMs                                            14                      14       14
``clk`` mean arrival, slow (ns)                  1.461                   1.462    1.467
``hclk`` mean arrival, slow (ns)                 0.433                   0.433    0.433
``clk`` mean arrival, fast (ns)                  0.654                   0.654    0.656
``hclk`` mean arrival, fast (ns)                 0.197                   0.197    0.197
scheduler link input hold, fast (ns)             0.578                   0.541    0.553
scheduler link early clock to output, fast (ns)  0.902                   0.902    0.913
AHB-Lite input hold, fast (ns)                   -0.016                  -0.016   -0.016
AHB-Lite early clock to output, fast (ns)        0.436                   0.436    0.436
===============================================  ======================  =======  ========
