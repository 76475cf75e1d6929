#!/usr/bin/env python3
# ============================================================================
# eco_grid.py  Supply grid wires against the base
# ============================================================================

import argparse
import sys
from collections import Counter

from def_compare import DefError, special_wires

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True)
parser.add_argument("--eco", required=True)
args = parser.parse_args()

try:
    base, eco = special_wires(args.base), special_wires(args.eco)
except DefError as error:
    sys.exit(f"eco_grid: {error}\neco_grid: FAIL")

# Every stripe, rail and via of each supply net must stand as in the base.
problems = []
if not base:
    problems.append("the base holds no supply net")
for name in sorted(set(base) | set(eco)):
    before, after = Counter(base.get(name, [])), Counter(eco.get(name, []))
    lost = sum((before - after).values())
    gained = sum((after - before).values())
    print(f"{name:8} {sum(before.values()):8} wires in the base, {sum(after.values()):8} in the ECO")
    if name not in eco:
        problems.append(f"{name} is missing")
    elif name not in base:
        problems.append(f"{name} is a supply net that the base lacks")
    elif lost or gained:
        problems.append(f"{name} lost {lost} of {sum(before.values())} wires and gained {gained}")
        for wire in list((before - after).elements())[:5]:
            problems.append(f"{name} lost '{wire}'")

for problem in problems:
    print(f"eco_grid: {problem}")
print(f"eco_grid: {'FAIL' if problems else 'PASS'}, {len(problems)} problems")
sys.exit(1 if problems else 0)
