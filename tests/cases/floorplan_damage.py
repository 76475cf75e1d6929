#!/usr/bin/env python3
# ============================================================================
# floorplan_damage.py  Placed DEF with one SRAM turned from its channel
# ============================================================================

import re
import sys

source, target = sys.argv[1:3]

text = open(source).read()

# The north peak macro of bank 0 faces west into its channel (E). Turned to
# W, its pins face the back of the next column instead.
pattern = r"(- g_bank\\\[0\\\]\.u_qbank\.u_peak_credit\.u_macro \S+ \+ \S+ \( \S+ \S+ \) )E( ;)"
text, count = re.subn(pattern, r"\1W\2", text, count=1)
if count != 1:
    sys.exit("floorplan_damage: the bank 0 peak macro does not stand E")

open(target, "w").write(text)
