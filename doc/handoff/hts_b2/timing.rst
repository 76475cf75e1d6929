.. Written by make handoff (scripts/handoff_figures.py) from build/hts_b2.

The clock figures below are read from the Liberty views of ``build/hts_b2``
(slow / typ / fast: 1.08 V 125 C, 1.2 V 25 C, 1.32 V -40 C). The mean arrival
is taken over the registers' clock pins, and the tree paths are the views'
shortest and longest, at an ideal edge on the clock pin.

========  ==================  ======================
Clock     Figure              ns (slow / typ / fast)
========  ==================  ======================
``clk``   mean arrival        1.370 / 0.892 / 0.618
``clk``   shortest tree path  0.557 / 0.389 / 0.289
``clk``   longest tree path   1.693 / 1.087 / 0.740
``hclk``  mean arrival        0.715 / 0.460 / 0.314
``hclk``  shortest tree path  0.611 / 0.382 / 0.252
``hclk``  longest tree path   0.734 / 0.476 / 0.327
========  ==================  ======================

The port figures below hold for the worst bit of each group at an ideal edge
on the clock pin and, for outputs, a load of 20 fF. Setup and hold are
required at the pin, and the clock-to-output times are counted from the clock
pin.

==============  ========  ======================  ========================
Ports           Clock     Figure                  ns (slow / typ / fast)
==============  ========  ======================  ========================
scheduler link  ``clk``   setup                   -0.474 / -0.345 / -0.262
scheduler link  ``clk``   hold                    0.936 / 0.613 / 0.432
scheduler link  ``clk``   clock to output, late   2.359 / 1.472 / 0.968
scheduler link  ``clk``   clock to output, early  1.910 / 1.209 / 0.814
core reset      ``clk``   setup                   -0.840 / -0.547 / -0.378
AHB-Lite        ``hclk``  setup                   1.690 / 1.021 / 0.665
AHB-Lite        ``hclk``  hold                    0.166 / 0.121 / 0.098
AHB-Lite        ``hclk``  clock to output, late   1.607 / 0.993 / 0.647
AHB-Lite        ``hclk``  clock to output, early  1.347 / 0.826 / 0.536
fabric reset    ``hclk``  setup                   0.882 / 0.533 / 0.324
fabric reset    ``hclk``  hold                    0.355 / 0.246 / 0.174
test            ``clk``   setup                   0.025 / -0.017 / -0.038
test            ``clk``   hold                    0.831 / 0.561 / 0.415
test            ``clk``   clock to output, late   2.510 / 1.653 / 1.156
test            ``clk``   clock to output, early  1.376 / 0.867 / 0.575
==============  ========  ======================  ========================
