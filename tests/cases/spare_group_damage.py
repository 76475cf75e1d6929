#!/usr/bin/env python3
# ============================================================================
# spare_group_damage.py  Placed DEF with one spare group removed
# ============================================================================

import re
import sys

source, target = sys.argv[1:3]
group = "spare_bank_01_3_"

text = open(source).read()

# Cells of the group, and the tie nets that join only them
for section in ("COMPONENTS", "NETS"):
    match = re.search(rf"^{section} (\d+) ;\n(.*?)^END {section}", text, re.M | re.S)
    body, removed = re.subn(rf"^\s+- {group}[^;]*;\n", "", match.group(2), flags=re.M)
    if not removed:
        sys.exit(f"spare_group_damage: no {group}* in {section}")
    text = (text[:match.start()] + f"{section} {int(match.group(1)) - removed} ;\n" + body
            + text[match.end(2):])

if re.search(rf"\( {group}\S+ \S+ \)", text):
    sys.exit(f"spare_group_damage: a net outside the group reaches {group}*")

open(target, "w").write(text)
