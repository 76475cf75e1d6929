.. Written by make handoff (scripts/handoff_figures.py) from build/hts and build/hts_eco and build/hts_meco.

The figures below compare ``build/hts``, ``build/hts_eco`` and
``build/hts_meco``.

===============================================  ======================  =======  ========
Figure                                           hts                     hts_eco  hts_meco
===============================================  ======================  =======  ========
die                                              1,427.04 x 1,992.06 um  same     same
signal pins, sides and places                    174                     same     same
supply stripes                                   46                      same     same
instances                                        28,110                  28,114   28,114
delay cells                                      32                      32       32
buffers and inverters                            8,528                   8,532    8,532
flops                                            4,587                   4,587    4,587
SRAMs                                            14                      14       14
``clk`` mean arrival, slow (ns)                  1.585                   1.585    1.585
``hclk`` mean arrival, slow (ns)                 0.726                   0.726    0.726
``clk`` mean arrival, fast (ns)                  0.703                   0.703    0.703
``hclk`` mean arrival, fast (ns)                 0.323                   0.323    0.323
scheduler link input hold, fast (ns)             0.556                   0.556    0.556
scheduler link early clock to output, fast (ns)  0.925                   0.925    0.925
AHB-Lite input hold, fast (ns)                   0.113                   0.113    0.113
AHB-Lite early clock to output, fast (ns)        0.519                   0.519    0.519
===============================================  ======================  =======  ========

The SHA-256 of each revision's GDS is listed below, so that a rebuild of a
release can be compared with the files that were handed over.

================  ====================================================================
Revision          GDS SHA-256
================  ====================================================================
``hts.gds``       ``e83b548086e21284c625ece2dc93a5506226804a1ce86e6ca4ab0480aea85a98``
``hts_eco.gds``   ``adc94952eb3f8151b90bd50e216ce96641d0cc819f9c8e8aee41c60b8ddc9837``
``hts_meco.gds``  ``8d97b50d7eb7cb04ff052a56da296ca88fea4af9bdfc53f231d70c122190d1fa``
================  ====================================================================
