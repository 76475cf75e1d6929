#!/usr/bin/env python3
# ============================================================================
# eco_macros.py  SRAM places and orientations against the base
# ============================================================================

import argparse
import sys

from def_area import lef_sizes
from def_compare import DefError, components

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True)
parser.add_argument("--eco", required=True)
parser.add_argument("--lef", nargs="+", required=True)
args = parser.parse_args()

# The macros are found by their LEF class, so their count and names are
# taken from the base.
_, blocks = lef_sizes(args.lef)
try:
    base, eco = components(args.base), components(args.eco)
except DefError as error:
    sys.exit(f"eco_macros: {error}\neco_macros: FAIL")

problems = []
macros = sorted(name for name, (master, *_) in base.items() if master in blocks)
if not macros:
    problems.append("the base holds no macro")
for name, (master, *_) in eco.items():
    if master in blocks and name not in base:
        problems.append(f"{name} is a macro that the base lacks")

print(f"{'macro':48} {'status':6} {'x':>9} {'y':>9} {'orient':6}")
for name in macros:
    master, status, x, y, orient = base[name]
    print(f"{name:48} {status:6} {x:9} {y:9} {orient:6}")
    if name not in eco:
        problems.append(f"{name} is missing")
        continue
    eco_master, eco_status, eco_x, eco_y, eco_orient = eco[name]
    if eco_master != master:
        problems.append(f"{name} changed from {master} to {eco_master}")
    if (eco_x, eco_y) != (x, y):
        problems.append(f"{name} moved from ({x}, {y}) to ({eco_x}, {eco_y})")
    if eco_orient != orient:
        problems.append(f"{name} turned from {orient} to {eco_orient}")
    if eco_status != status:
        problems.append(f"{name} changed status from {status} to {eco_status}")

for problem in problems:
    print(f"eco_macros: {problem}")
print(f"eco_macros: {'FAIL' if problems else 'PASS'}, {len(macros)} macros, {len(problems)} problems")
sys.exit(1 if problems else 0)
