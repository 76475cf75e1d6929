#!/usr/bin/env python3
# ============================================================================
# view_corner_mix.py  Fast view that carries the slow delays
# ============================================================================

import re
import sys

slow, fast, target = sys.argv[1:4]

# The copy keeps the fast view's name and conditions but the slow view's
# arcs, as a session with both corners loaded writes it.
text = open(slow).read()
fast_text = open(fast).read()
for pattern in (r"library \(\w+\)", r"nom_voltage : [^;]+;", r"nom_temperature : [^;]+;",
                r"voltage_map\(\"VDD\", [^)]+\);"):
    text = re.sub(pattern, lambda _: re.search(pattern, fast_text).group(0), text, count=1)
if "_fast)" not in text.split("\n", 2)[1]:
    sys.exit("view_corner_mix: the second view is not a fast one")

open(target, "w").write(text)
open(target + ".arrival", "w").write(open(fast + ".arrival").read())
