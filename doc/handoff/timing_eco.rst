.. Written by make handoff (scripts/handoff_figures.py) from build/hts_eco.

The clock figures below are read from the Liberty views of ``build/hts_eco``
(slow / typ / fast: 1.08 V 125 C, 1.2 V 25 C, 1.32 V -40 C). The mean arrival
is taken over the registers' clock pins, and the tree paths are the views'
shortest and longest, at an ideal edge on the clock pin.

========  ==================  ======================
Clock     Figure              ns (slow / typ / fast)
========  ==================  ======================
``clk``   mean arrival        1.585 / 1.025 / 0.703
``clk``   shortest tree path  0.591 / 0.398 / 0.286
``clk``   longest tree path   1.955 / 1.259 / 0.866
``hclk``  mean arrival        0.726 / 0.470 / 0.323
``hclk``  shortest tree path  0.605 / 0.384 / 0.257
``hclk``  longest tree path   0.746 / 0.484 / 0.333
========  ==================  ======================

The port figures below hold for the worst bit of each group at an ideal edge
on the clock pin and, for outputs, a load of 20 fF. Setup and hold are
required at the pin, and the clock-to-output times are counted from the clock
pin.

==============  ========  ======================  ========================
Ports           Clock     Figure                  ns (slow / typ / fast)
==============  ========  ======================  ========================
scheduler link  ``clk``   setup                   -0.561 / -0.398 / -0.302
scheduler link  ``clk``   hold                    1.194 / 0.791 / 0.556
scheduler link  ``clk``   clock to output, late   2.471 / 1.571 / 1.058
scheduler link  ``clk``   clock to output, early  2.099 / 1.356 / 0.925
core reset      ``clk``   setup                   -0.982 / -0.659 / -0.465
AHB-Lite        ``hclk``  setup                   1.450 / 0.838 / 0.538
AHB-Lite        ``hclk``  hold                    0.212 / 0.139 / 0.113
AHB-Lite        ``hclk``  clock to output, late   1.521 / 0.951 / 0.628
AHB-Lite        ``hclk``  clock to output, early  1.261 / 0.784 / 0.519
fabric reset    ``hclk``  setup                   1.144 / 0.682 / 0.430
fabric reset    ``hclk``  hold                    0.299 / 0.215 / 0.154
test            ``clk``   setup                   -0.136 / -0.098 / -0.082
test            ``clk``   hold                    1.144 / 0.770 / 0.549
test            ``clk``   clock to output, late   3.109 / 1.968 / 1.321
test            ``clk``   clock to output, early  1.244 / 0.774 / 0.511
==============  ========  ======================  ========================
