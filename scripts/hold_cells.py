#!/usr/bin/env python3
# ============================================================================
# hold_cells.py  Hold-repair cell area against its budget
# ============================================================================

import argparse
import sys

from def_area import DefError, lef_sizes, read

BUDGET = 0.02

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
args = parser.parse_args()

sizes, blocks = lef_sizes(args.lef)
try:
    layout = read(args.def_file, sizes)
except DefError as error:
    sys.exit(f"hold_cells: {error}\nhold_cells: FAIL")

# Hold repair names its cells hold*, and delay cells serve hold repair
# alone, because synthesis and the other repairs may not use them.
cells = [(name, master, area) for name, master, area in layout["cells"]
         if master not in blocks and not master.startswith("sg13g2_fill")]
hold = [(name, master, area) for name, master, area in cells
        if name.startswith("hold") or master.startswith("sg13g2_dlygate")]
cell_area = sum(area for *_, area in cells)
hold_area = sum(area for *_, area in hold)
if not cells:
    sys.exit("hold_cells: the DEF holds no standard cells\nhold_cells: FAIL")

share = hold_area / cell_area
print(f"standard-cell area    {cell_area:12.0f} um2 in {len(cells)} cells")
print(f"hold cells            {hold_area:12.0f} um2 in {len(hold)} cells")
print(f"share                 {100 * share:12.2f} % of {100 * BUDGET:.0f}% allowed")
failed = share > BUDGET
if failed:
    print(f"hold_cells: hold cells take {100 * share:.2f}% of the cell area")
print(f"hold_cells: {'FAIL' if failed else 'PASS'}")
sys.exit(1 if failed else 0)
