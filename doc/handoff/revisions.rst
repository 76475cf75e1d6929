.. Written by make handoff (scripts/handoff_figures.py) from build/hts.

The figures below are those of ``build/hts``. The ECO revision's column is
filled in by ``make handoff`` once its layout is built.

===============================================  ======================  =======
Figure                                           hts                     hts_eco
===============================================  ======================  =======
die                                              1,424.64 x 1,988.28 um  --
signal pins, sides and places                    174                     --
supply stripes                                   46                      --
instances                                        29,829                  --
delay cells                                      15                      --
buffers and inverters                            7,258                   --
flops                                            4,583                   --
SRAMs                                            14                      --
``clk`` mean arrival, slow (ns)                  1.527                   --
``hclk`` mean arrival, slow (ns)                 0.432                   --
``clk`` mean arrival, fast (ns)                  0.681                   --
``hclk`` mean arrival, fast (ns)                 0.197                   --
scheduler link input hold, fast (ns)             0.579                   --
scheduler link early clock to output, fast (ns)  0.835                   --
AHB-Lite input hold, fast (ns)                   0.005                   --
AHB-Lite early clock to output, fast (ns)        0.424                   --
===============================================  ======================  =======
