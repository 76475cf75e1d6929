.. Written by make handoff (scripts/handoff_figures.py) from build/hts.

The clock figures below are read from the Liberty views of ``build/hts`` (slow
/ typ / fast: 1.08 V 125 C, 1.2 V 25 C, 1.32 V -40 C). The mean arrival is
taken over the registers' clock pins, and the tree paths are the views'
shortest and longest, at an ideal edge on the clock pin.

========  ==================  ======================
Clock     Figure              ns (slow / typ / fast)
========  ==================  ======================
``clk``   mean arrival        1.876 / 1.224 / 0.849
``clk``   shortest tree path  0.737 / 0.509 / 0.372
``clk``   longest tree path   2.010 / 1.335 / 0.943
``hclk``  mean arrival        0.605 / 0.400 / 0.286
``hclk``  shortest tree path  0.582 / 0.378 / 0.265
``hclk``  longest tree path   0.621 / 0.418 / 0.298
========  ==================  ======================

The port figures below hold for the worst bit of each group at an ideal edge
on the clock pin and, for outputs, a load of 20 fF. Setup and hold are
required at the pin, and the clock-to-output times are counted from the clock
pin.

==============  ========  ======================  ========================
Ports           Clock     Figure                  ns (slow / typ / fast)
==============  ========  ======================  ========================
scheduler link  ``clk``   setup                   -0.845 / -0.585 / -0.426
scheduler link  ``clk``   hold                    1.584 / 1.018 / 0.704
scheduler link  ``clk``   clock to output, late   2.663 / 1.676 / 1.117
scheduler link  ``clk``   clock to output, early  2.450 / 1.553 / 1.047
core reset      ``clk``   setup                   -1.290 / -0.844 / -0.587
AHB-Lite        ``hclk``  setup                   1.732 / 1.043 / 0.643
AHB-Lite        ``hclk``  hold                    0.060 / 0.052 / 0.057
AHB-Lite        ``hclk``  clock to output, late   2.182 / 1.334 / 0.857
AHB-Lite        ``hclk``  clock to output, early  1.238 / 0.784 / 0.531
fabric reset    ``hclk``  setup                   1.468 / 0.876 / 0.562
fabric reset    ``hclk``  hold                    -0.476 / -0.262 / -0.159
test            ``clk``   setup                   0.009 / -0.007 / -0.027
test            ``clk``   hold                    1.568 / 1.037 / 0.741
test            ``clk``   clock to output, late   2.943 / 1.916 / 1.326
test            ``clk``   clock to output, early  1.215 / 0.771 / 0.522
==============  ========  ======================  ========================
