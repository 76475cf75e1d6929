#!/usr/bin/env python3
# ============================================================================
# meco_damage.py  Metal ECO layouts with one fault each
# ============================================================================

import re
import sys

kind, source, target = sys.argv[1:4]

text = open(source).read()


def replace(pattern, replacement, flags=0):
    global text
    text, count = re.subn(pattern, replacement, text, count=1, flags=flags)
    if count != 1:
        sys.exit(f"meco_damage: no match for the {kind} fault in {source}")


# Held layer: the Metal5 run of out_data moves up one track.
if kind == "metal5":
    replace(r"(NEW Metal5 \( \d+ )(\d+)( \) \( \d+ \* \))", lambda match: f"{match.group(1)}{int(match.group(2)) + 840}{match.group(3)}")

# Held layer: a TopMetal1 stripe of the grid moves right by 1 um.
elif kind == "topmetal1":
    replace(r"(NEW TopMetal1 3200 \+ SHAPE STRIPE \( )300000( \d+ \) \( )300000", r"\g<1>301000\g<2>301000")

# Base layers: one fill cell moves right by one site.
elif kind == "fill":
    replace(r"(- FILLER_0_1 sg13g2_fill_2 \+ SOURCE DIST \+ PLACED \( )(\d+)", lambda match: f"{match.group(1)}{int(match.group(2)) + 480}")

# A via name that neither the DEF nor the LEF defines
elif kind == "via":
    replace(r"Via2_YX", "Via2_QQ")

# A word that is no part of a wiring statement
elif kind == "token":
    replace(r"NEW Metal2 \(", "NEW Metal2 WIDE (")

# The patch gate is a new instance, and the spare that it replaces stays tied.
elif kind == "added":
    replace(r"spare_front_xor2_1 A \) \+", "meco_patch_xor A ) +")
    replace(r"\( spare_front_xor2_1 X \)", "( meco_patch_xor X )")
    replace(r" \( spare_front_xor2_1 B \)", "")
    replace(r"(\( tie_front_lo L_LO \))", r"\1 ( spare_front_xor2_1 A ) ( spare_front_xor2_1 B )")
    replace(r"(    - spare_front_nor2_0 .*\n)", r"\1    - meco_patch_xor sg13g2_xor2_1 + PLACED ( 67200 15120 ) N ;\n")
    replace(r"^COMPONENTS (\d+) ;", lambda match: f"COMPONENTS {int(match.group(1)) + 1} ;", re.M)

# The spare takes its input but its output is left off the sink.
elif kind == "halfwired":
    replace(r"\( spare_front_xor2_1 X \) ", "")

# The used spare stands 400 um east of the sink, in both layouts.
elif kind == "far":
    replace(r"(- spare_front_xor2_1 \S+ \+ PLACED \( )\d+ \d+", r"\g<1>520000 11340")

else:
    sys.exit(f"meco_damage: unknown fault {kind}")

open(target, "w").write(text)
