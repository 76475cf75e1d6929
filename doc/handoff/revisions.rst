.. Written by make handoff (scripts/handoff_figures.py) from build/hts.

The figures below are those of ``build/hts``. The ECO revision's column is
filled in by ``make handoff`` once its layout is built.

===============================================  ======================  =======
Figure                                           hts                     hts_eco
===============================================  ======================  =======
die                                              1,819.20 x 2,540.16 um  --
signal pins, sides and places                    174                     --
supply stripes                                   59                      --
instances                                        30,458                  --
delay cells                                      93                      --
buffers and inverters                            7,797                   --
flops                                            4,583                   --
SRAMs                                            14                      --
``clk`` mean arrival, slow (ns)                  1.876                   --
``hclk`` mean arrival, slow (ns)                 0.605                   --
``clk`` mean arrival, fast (ns)                  0.849                   --
``hclk`` mean arrival, fast (ns)                 0.286                   --
scheduler link input hold, fast (ns)             0.704                   --
scheduler link early clock to output, fast (ns)  1.047                   --
AHB-Lite input hold, fast (ns)                   0.057                   --
AHB-Lite early clock to output, fast (ns)        0.531                   --
===============================================  ======================  =======
