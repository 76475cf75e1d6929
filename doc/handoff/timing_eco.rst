.. Written by make handoff (scripts/handoff_figures.py) from build/hts_eco.

The clock figures below are read from the Liberty views of ``build/hts_eco``
(slow / typ / fast: 1.08 V 125 C, 1.2 V 25 C, 1.32 V -40 C). The mean arrival
is taken over the registers' clock pins, and the tree paths are the views'
shortest and longest, at an ideal edge on the clock pin.

========  ==================  ======================
Clock     Figure              ns (slow / typ / fast)
========  ==================  ======================
``clk``   mean arrival        1.528 / 0.989 / 0.681
``clk``   shortest tree path  0.577 / 0.393 / 0.283
``clk``   longest tree path   1.621 / 1.050 / 0.731
``hclk``  mean arrival        0.432 / 0.280 / 0.197
``hclk``  shortest tree path  0.408 / 0.269 / 0.186
``hclk``  longest tree path   0.437 / 0.283 / 0.200
========  ==================  ======================

The port figures below hold for the worst bit of each group at an ideal edge
on the clock pin and, for outputs, a load of 20 fF. Setup and hold are
required at the pin, and the clock-to-output times are counted from the clock
pin.

==============  ========  ======================  ========================
Ports           Clock     Figure                  ns (slow / typ / fast)
==============  ========  ======================  ========================
scheduler link  ``clk``   setup                   -0.807 / -0.559 / -0.394
scheduler link  ``clk``   hold                    1.297 / 0.833 / 0.575
scheduler link  ``clk``   clock to output, late   2.346 / 1.478 / 0.983
scheduler link  ``clk``   clock to output, early  2.016 / 1.260 / 0.836
core reset      ``clk``   setup                   -1.036 / -0.657 / -0.440
AHB-Lite        ``hclk``  setup                   1.830 / 1.131 / 0.711
AHB-Lite        ``hclk``  hold                    -0.021 / -0.001 / 0.005
AHB-Lite        ``hclk``  clock to output, late   1.265 / 0.780 / 0.510
AHB-Lite        ``hclk``  clock to output, early  1.004 / 0.630 / 0.424
fabric reset    ``hclk``  setup                   1.067 / 0.645 / 0.401
fabric reset    ``hclk``  hold                    -0.021 / 0.006 / 0.016
test            ``clk``   setup                   0.148 / 0.088 / 0.043
test            ``clk``   hold                    1.083 / 0.710 / 0.507
test            ``clk``   clock to output, late   2.665 / 1.740 / 1.211
test            ``clk``   clock to output, early  0.964 / 0.608 / 0.415
==============  ========  ======================  ========================
