.. Written by make handoff (scripts/handoff_figures.py) from build/hts_meco.

The clock figures below are read from the Liberty views of ``build/hts_meco``
(slow / typ / fast: 1.08 V 125 C, 1.2 V 25 C, 1.32 V -40 C). The mean arrival
is taken over the registers' clock pins, and the tree paths are the views'
shortest and longest, at an ideal edge on the clock pin.

========  ==================  ======================
Clock     Figure              ns (slow / typ / fast)
========  ==================  ======================
``clk``   mean arrival        1.476 / 0.960 / 0.662
``clk``   shortest tree path  0.581 / 0.394 / 0.283
``clk``   longest tree path   1.573 / 1.043 / 0.729
``hclk``  mean arrival        0.433 / 0.281 / 0.197
``hclk``  shortest tree path  0.408 / 0.267 / 0.185
``hclk``  longest tree path   0.445 / 0.292 / 0.205
========  ==================  ======================

The port figures below hold for the worst bit of each group at an ideal edge
on the clock pin and, for outputs, a load of 20 fF. Setup and hold are
required at the pin, and the clock-to-output times are counted from the clock
pin.

==============  ========  ======================  ========================
Ports           Clock     Figure                  ns (slow / typ / fast)
==============  ========  ======================  ========================
scheduler link  ``clk``   setup                   -0.711 / -0.510 / -0.384
scheduler link  ``clk``   hold                    1.175 / 0.778 / 0.562
scheduler link  ``clk``   clock to output, late   2.351 / 1.496 / 1.009
scheduler link  ``clk``   clock to output, early  2.055 / 1.333 / 0.921
core reset      ``clk``   setup                   -0.912 / -0.627 / -0.456
AHB-Lite        ``hclk``  setup                   2.308 / 1.348 / 0.808
AHB-Lite        ``hclk``  hold                    -0.083 / -0.046 / -0.016
AHB-Lite        ``hclk``  clock to output, late   1.218 / 0.757 / 0.496
AHB-Lite        ``hclk``  clock to output, early  1.043 / 0.652 / 0.435
fabric reset    ``hclk``  setup                   1.303 / 0.787 / 0.493
fabric reset    ``hclk``  hold                    -0.261 / -0.139 / -0.078
test            ``clk``   setup                   0.136 / 0.057 / 0.027
test            ``clk``   hold                    1.023 / 0.682 / 0.489
test            ``clk``   clock to output, late   2.858 / 1.779 / 1.192
test            ``clk``   clock to output, early  1.053 / 0.659 / 0.439
==============  ========  ======================  ========================
