#!/usr/bin/env python3
# ============================================================================
# eco_touched.py  Instances the ECO touched against its budget
# ============================================================================

import argparse
import sys

from def_compare import DefError, components

BUDGET = 0.03

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True)
parser.add_argument("--eco", required=True)
args = parser.parse_args()

try:
    base, eco = components(args.base), components(args.eco)
except DefError as error:
    sys.exit(f"eco_touched: {error}\neco_touched: FAIL")


def is_fill(master):
    return master.startswith("sg13g2_fill")


# Fill holds no logic and is left out of both counts. A resized cell that
# also moved counts once.
base_cells = {name: cell for name, cell in base.items() if not is_fill(cell[0])}
eco_cells = {name: cell for name, cell in eco.items() if not is_fill(cell[0])}
added = sorted(set(eco_cells) - set(base_cells))
removed = sorted(set(base_cells) - set(eco_cells))
kept = sorted(set(base_cells) & set(eco_cells))
resized = [name for name in kept if eco_cells[name][0] != base_cells[name][0]]
moved = [name for name in kept if eco_cells[name][0] == base_cells[name][0]
         and eco_cells[name][2:] != base_cells[name][2:]]

problems = []
if not base_cells:
    problems.append("the base holds no cells")
else:
    touched = len(added) + len(removed) + len(resized) + len(moved)
    share = touched / len(base_cells)
    print(f"base instances   {len(base_cells):8}")
    print(f"added            {len(added):8}")
    print(f"removed          {len(removed):8}")
    print(f"resized          {len(resized):8}")
    print(f"moved            {len(moved):8}")
    print(f"touched          {touched:8}  {100 * share:.2f}% of {100 * BUDGET:.1f}% allowed")
    if share > BUDGET:
        problems.append(f"{touched} touched instances are {100 * share:.2f}% of the base, over the {100 * BUDGET:.1f}% budget")

for problem in problems:
    print(f"eco_touched: {problem}")
print(f"eco_touched: {'FAIL' if problems else 'PASS'}, {len(problems)} problems")
sys.exit(1 if problems else 0)
