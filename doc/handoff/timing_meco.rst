.. Written by make handoff (scripts/handoff_figures.py) from build/hts_meco.

The clock figures below are read from the Liberty views of ``build/hts_meco``
(slow / typ / fast: 1.08 V 125 C, 1.2 V 25 C, 1.32 V -40 C). The mean arrival
is taken over the registers' clock pins, and the tree paths are the views'
shortest and longest, at an ideal edge on the clock pin.

========  ==================  ======================
Clock     Figure              ns (slow / typ / fast)
========  ==================  ======================
``clk``   mean arrival        1.515 / 0.975 / 0.666
``clk``   shortest tree path  0.577 / 0.389 / 0.279
``clk``   longest tree path   1.603 / 1.019 / 0.695
``hclk``  mean arrival        0.436 / 0.283 / 0.198
``hclk``  shortest tree path  0.414 / 0.273 / 0.191
``hclk``  longest tree path   0.446 / 0.293 / 0.206
========  ==================  ======================

The port figures below hold for the worst bit of each group at an ideal edge
on the clock pin and, for outputs, a load of 20 fF. Setup and hold are
required at the pin, and the clock-to-output times are counted from the clock
pin.

==============  ========  ======================  ========================
Ports           Clock     Figure                  ns (slow / typ / fast)
==============  ========  ======================  ========================
scheduler link  ``clk``   setup                   -0.730 / -0.500 / -0.346
scheduler link  ``clk``   hold                    1.273 / 0.803 / 0.546
scheduler link  ``clk``   clock to output, late   2.353 / 1.468 / 0.966
scheduler link  ``clk``   clock to output, early  2.035 / 1.284 / 0.857
core reset      ``clk``   setup                   -1.052 / -0.675 / -0.458
AHB-Lite        ``hclk``  setup                   2.248 / 1.302 / 0.775
AHB-Lite        ``hclk``  hold                    -0.016 / -0.008 / 0.005
AHB-Lite        ``hclk``  clock to output, late   1.200 / 0.748 / 0.493
AHB-Lite        ``hclk``  clock to output, early  1.052 / 0.659 / 0.440
fabric reset    ``hclk``  setup                   0.935 / 0.567 / 0.361
fabric reset    ``hclk``  hold                    -0.137 / -0.066 / -0.031
test            ``clk``   setup                   0.031 / 0.014 / -0.006
test            ``clk``   hold                    1.176 / 0.743 / 0.508
test            ``clk``   clock to output, late   2.977 / 1.846 / 1.203
test            ``clk``   clock to output, early  1.054 / 0.660 / 0.438
==============  ========  ======================  ========================
