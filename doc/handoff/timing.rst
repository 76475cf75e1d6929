.. Written by make handoff (scripts/handoff_figures.py) from build/hts.

The clock figures below are read from the Liberty views of ``build/hts`` (slow
/ typ / fast: 1.08 V 125 C, 1.2 V 25 C, 1.32 V -40 C). The mean arrival is
taken over the registers' clock pins, and the tree paths are the views'
shortest and longest, at an ideal edge on the clock pin.

========  ==================  ======================
Clock     Figure              ns (slow / typ / fast)
========  ==================  ======================
``clk``   mean arrival        1.510 / 0.972 / 0.665
``clk``   shortest tree path  0.573 / 0.386 / 0.277
``clk``   longest tree path   1.581 / 1.013 / 0.694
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
scheduler link  ``clk``   setup                   -0.714 / -0.490 / -0.341
scheduler link  ``clk``   hold                    1.255 / 0.793 / 0.540
scheduler link  ``clk``   clock to output, late   2.337 / 1.456 / 0.960
scheduler link  ``clk``   clock to output, early  2.018 / 1.274 / 0.851
core reset      ``clk``   setup                   -1.036 / -0.665 / -0.452
AHB-Lite        ``hclk``  setup                   2.250 / 1.304 / 0.777
AHB-Lite        ``hclk``  hold                    -0.016 / -0.008 / 0.005
AHB-Lite        ``hclk``  clock to output, late   1.201 / 0.748 / 0.492
AHB-Lite        ``hclk``  clock to output, early  1.052 / 0.659 / 0.440
fabric reset    ``hclk``  setup                   0.935 / 0.567 / 0.361
fabric reset    ``hclk``  hold                    -0.137 / -0.066 / -0.031
test            ``clk``   setup                   0.031 / 0.014 / -0.006
test            ``clk``   hold                    1.165 / 0.736 / 0.508
test            ``clk``   clock to output, late   2.967 / 1.838 / 1.198
test            ``clk``   clock to output, early  1.054 / 0.660 / 0.438
==============  ========  ======================  ========================
