#!/usr/bin/env python3
# ============================================================================
# netlist_damage.py  Netlist copy with one NAND2 turned into NOR2
# ============================================================================

import re
import sys

source, target = sys.argv[1:3]

text = open(source).read()

# Both cells have the pins A, B and Y, so the copy still links.
text, count = re.subn(r"^(\s*)sg13g2_nand2_1(\s+\S+\s*\()", r"\1sg13g2_nor2_1\2", text, count=1, flags=re.M)
if count != 1:
    sys.exit("netlist_damage: no sg13g2_nand2_1 in the netlist")

open(target, "w").write(text)
