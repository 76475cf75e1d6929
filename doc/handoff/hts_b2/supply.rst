.. Written by make handoff (scripts/handoff_figures.py) from build/hts_b2.

The supply pins of ``build/hts_b2`` are the stripes listed below. Each stripe
is a pin over its full length, and the positions are stripe centres from the
west edge.

=======  =========  =========  =======  ==========  ==========  ==========  =========  ===========
Net      Layer      Direction  Stripes  Width (um)  Pitch (um)  First (um)  Last (um)  Length (um)
=======  =========  =========  =======  ==========  ==========  ==========  =========  ===========
``VDD``  TopMetal1  vertical   19       3.20        60.48       62.76       1,090.92   1,550.24
``VSS``  TopMetal1  vertical   19       1.64        60.48       32.68       1,060.84   1,551.06
=======  =========  =========  =======  ==========  ==========  ==========  =========  ===========

The obstructions of the LEF view cover Metal1, Metal2, Metal3, Metal4, Metal5
and TopMetal1. The layout has 0 shapes on TopMetal2.
