.. Written by make handoff (scripts/handoff_figures.py) from build/hts_eco.

The clock figures below are read from the Liberty views of ``build/hts_eco``
(slow / typ / fast: 1.08 V 125 C, 1.2 V 25 C, 1.32 V -40 C). The mean arrival
is taken over the registers' clock pins, and the tree paths are the views'
shortest and longest, at an ideal edge on the clock pin.

========  ==================  ======================
Clock     Figure              ns (slow / typ / fast)
========  ==================  ======================
``clk``   mean arrival        1.553 / 1.013 / 0.699
``clk``   shortest tree path  0.576 / 0.387 / 0.276
``clk``   longest tree path   1.893 / 1.222 / 0.841
``hclk``  mean arrival        0.744 / 0.480 / 0.328
``hclk``  shortest tree path  0.680 / 0.438 / 0.297
``hclk``  longest tree path   0.788 / 0.508 / 0.346
========  ==================  ======================

The port figures below hold for the worst bit of each group at an ideal edge
on the clock pin and, for outputs, a load of 20 fF. Setup and hold are
required at the pin, and the clock-to-output times are counted from the clock
pin.

==============  ========  ======================  ========================
Ports           Clock     Figure                  ns (slow / typ / fast)
==============  ========  ======================  ========================
scheduler link  ``clk``   setup                   -0.804 / -0.557 / -0.399
scheduler link  ``clk``   hold                    1.272 / 0.831 / 0.585
scheduler link  ``clk``   clock to output, late   2.378 / 1.506 / 1.009
scheduler link  ``clk``   clock to output, early  2.067 / 1.327 / 0.902
core reset      ``clk``   setup                   -0.925 / -0.626 / -0.442
AHB-Lite        ``hclk``  setup                   1.840 / 1.101 / 0.686
AHB-Lite        ``hclk``  hold                    0.274 / 0.190 / 0.126
AHB-Lite        ``hclk``  clock to output, late   1.527 / 0.952 / 0.626
AHB-Lite        ``hclk``  clock to output, early  1.315 / 0.824 / 0.547
fabric reset    ``hclk``  setup                   0.662 / 0.387 / 0.234
fabric reset    ``hclk``  hold                    0.249 / 0.176 / 0.127
test            ``clk``   setup                   -0.063 / -0.063 / -0.063
test            ``clk``   hold                    1.040 / 0.691 / 0.497
test            ``clk``   clock to output, late   3.130 / 2.005 / 1.373
test            ``clk``   clock to output, early  1.319 / 0.836 / 0.562
==============  ========  ======================  ========================
