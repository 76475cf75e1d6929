.. Written by make handoff (scripts/handoff_figures.py) from build/hts_eco.

The clock figures below are read from the Liberty views of ``build/hts_eco``
(slow / typ / fast: 1.08 V 125 C, 1.2 V 25 C, 1.32 V -40 C). The mean arrival
is taken over the registers' clock pins, and the tree paths are the views'
shortest and longest, at an ideal edge on the clock pin.

========  ==================  ======================
Clock     Figure              ns (slow / typ / fast)
========  ==================  ======================
``clk``   mean arrival        1.569 / 1.030 / 0.720
``clk``   shortest tree path  0.635 / 0.430 / 0.308
``clk``   longest tree path   1.919 / 1.249 / 0.872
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
scheduler link  ``clk``   setup                   -0.787 / -0.551 / -0.406
scheduler link  ``clk``   hold                    1.304 / 0.860 / 0.611
scheduler link  ``clk``   clock to output, late   2.341 / 1.495 / 1.012
scheduler link  ``clk``   clock to output, early  2.053 / 1.337 / 0.926
core reset      ``clk``   setup                   -0.925 / -0.631 / -0.458
AHB-Lite        ``hclk``  setup                   1.837 / 1.096 / 0.669
AHB-Lite        ``hclk``  hold                    0.220 / 0.127 / 0.098
AHB-Lite        ``hclk``  clock to output, late   1.547 / 0.962 / 0.631
AHB-Lite        ``hclk``  clock to output, early  1.280 / 0.811 / 0.540
fabric reset    ``hclk``  setup                   1.089 / 0.652 / 0.409
fabric reset    ``hclk``  hold                    0.334 / 0.229 / 0.159
test            ``clk``   setup                   -0.046 / -0.044 / -0.048
test            ``clk``   hold                    1.118 / 0.758 / 0.551
test            ``clk``   clock to output, late   2.954 / 1.933 / 1.348
test            ``clk``   clock to output, early  1.309 / 0.807 / 0.523
==============  ========  ======================  ========================
