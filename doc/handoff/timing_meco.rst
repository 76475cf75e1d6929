.. Written by make handoff (scripts/handoff_figures.py) from build/hts_meco.

The clock figures below are read from the Liberty views of ``build/hts_meco``
(slow / typ / fast: 1.08 V 125 C, 1.2 V 25 C, 1.32 V -40 C). The mean arrival
is taken over the registers' clock pins, and the tree paths are the views'
shortest and longest, at an ideal edge on the clock pin.

========  ==================  ======================
Clock     Figure              ns (slow / typ / fast)
========  ==================  ======================
``clk``   mean arrival        1.571 / 1.032 / 0.721
``clk``   shortest tree path  0.635 / 0.430 / 0.308
``clk``   longest tree path   2.007 / 1.300 / 0.902
``hclk``  mean arrival        0.715 / 0.462 / 0.316
``hclk``  shortest tree path  0.651 / 0.410 / 0.270
``hclk``  longest tree path   0.729 / 0.475 / 0.328
========  ==================  ======================

The port figures below hold for the worst bit of each group at an ideal edge
on the clock pin and, for outputs, a load of 20 fF. Setup and hold are
required at the pin, and the clock-to-output times are counted from the clock
pin.

==============  ========  ======================  ========================
Ports           Clock     Figure                  ns (slow / typ / fast)
==============  ========  ======================  ========================
scheduler link  ``clk``   setup                   -0.792 / -0.554 / -0.408
scheduler link  ``clk``   hold                    1.310 / 0.863 / 0.613
scheduler link  ``clk``   clock to output, late   2.346 / 1.498 / 1.014
scheduler link  ``clk``   clock to output, early  2.058 / 1.340 / 0.928
core reset      ``clk``   setup                   -0.930 / -0.634 / -0.460
AHB-Lite        ``hclk``  setup                   1.836 / 1.096 / 0.669
AHB-Lite        ``hclk``  hold                    0.220 / 0.127 / 0.098
AHB-Lite        ``hclk``  clock to output, late   1.547 / 0.962 / 0.631
AHB-Lite        ``hclk``  clock to output, early  1.280 / 0.811 / 0.540
fabric reset    ``hclk``  setup                   1.089 / 0.652 / 0.409
fabric reset    ``hclk``  hold                    0.334 / 0.229 / 0.159
test            ``clk``   setup                   -0.047 / -0.044 / -0.048
test            ``clk``   hold                    1.119 / 0.758 / 0.552
test            ``clk``   clock to output, late   2.964 / 1.936 / 1.350
test            ``clk``   clock to output, early  1.309 / 0.807 / 0.523
==============  ========  ======================  ========================
