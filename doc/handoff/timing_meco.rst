.. Written by make handoff (scripts/handoff_figures.py) from build/hts_meco.

The clock figures below are read from the Liberty views of ``build/hts_meco``
(slow / typ / fast: 1.08 V 125 C, 1.2 V 25 C, 1.32 V -40 C). The mean arrival
is taken over the registers' clock pins, and the tree paths are the views'
shortest and longest, at an ideal edge on the clock pin.

========  ==================  ======================
Clock     Figure              ns (slow / typ / fast)
========  ==================  ======================
``clk``   mean arrival        1.467 / 0.952 / 0.656
``clk``   shortest tree path  0.579 / 0.392 / 0.282
``clk``   longest tree path   1.551 / 1.029 / 0.720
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
scheduler link  ``clk``   setup                   -0.694 / -0.499 / -0.377
scheduler link  ``clk``   hold                    1.151 / 0.768 / 0.553
scheduler link  ``clk``   clock to output, late   2.336 / 1.486 / 1.001
scheduler link  ``clk``   clock to output, early  2.041 / 1.324 / 0.913
core reset      ``clk``   setup                   -0.899 / -0.617 / -0.449
AHB-Lite        ``hclk``  setup                   2.305 / 1.346 / 0.826
AHB-Lite        ``hclk``  hold                    -0.083 / -0.046 / -0.016
AHB-Lite        ``hclk``  clock to output, late   1.211 / 0.753 / 0.494
AHB-Lite        ``hclk``  clock to output, early  1.043 / 0.653 / 0.436
fabric reset    ``hclk``  setup                   1.293 / 0.781 / 0.491
fabric reset    ``hclk``  hold                    -0.261 / -0.139 / -0.077
test            ``clk``   setup                   0.111 / 0.044 / 0.019
test            ``clk``   hold                    1.013 / 0.674 / 0.483
test            ``clk``   clock to output, late   2.933 / 1.823 / 1.188
test            ``clk``   clock to output, early  1.053 / 0.659 / 0.439
==============  ========  ======================  ========================
