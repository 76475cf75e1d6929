.. Written by make handoff (scripts/handoff_figures.py) from build/hts_b2.

The figures below are those of ``build/hts_b2`` alone.

===============================================  ======================
Figure                                           hts_b2
===============================================  ======================
die                                              1,122.24 x 1,564.92 um
signal pins, sides and places                    174
supply stripes                                   38
instances                                        20,233
delay cells                                      55
buffers and inverters                            5,989
flops                                            3,493
SRAMs                                            8
``clk`` mean arrival, slow (ns)                  1.370
``hclk`` mean arrival, slow (ns)                 0.715
``clk`` mean arrival, fast (ns)                  0.618
``hclk`` mean arrival, fast (ns)                 0.314
scheduler link input hold, fast (ns)             0.432
scheduler link early clock to output, fast (ns)  0.814
AHB-Lite input hold, fast (ns)                   0.098
AHB-Lite early clock to output, fast (ns)        0.536
===============================================  ======================

The SHA-256 of each revision's GDS is listed below, so that a rebuild of a
release can be compared with the files that were handed over.

==============  ====================================================================
Revision        GDS SHA-256
==============  ====================================================================
``hts_b2.gds``  ``02291d2105e23206de41a58d829c4df5b0e991a93bf845f355cc3fd4df8aeeba``
==============  ====================================================================
