#!/usr/bin/env python3
# ============================================================================
# utilization.py  Starting utilization against the floorplan
# ============================================================================

import argparse
import re
import sys

from def_area import DefError, lef_sizes, read

TARGET_PCT = 62.0
GROWTH_PCT = 3.0

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--floorplan", required=True, help="the floorplan stage's report")
parser.add_argument("--lef", nargs="+", required=True)
args = parser.parse_args()

problems = []
sizes, blocks = lef_sizes(args.lef)
try:
    layout = read(args.def_file, sizes)
except DefError as error:
    sys.exit(f"utilization: {error}\nutilization: FAIL")

report = open(args.floorplan).read()
planned = re.search(r"^utilization\s+([0-9.]+) %", report, re.M)
if not planned:
    sys.exit(f"utilization: {args.floorplan} has no utilization line\nutilization: FAIL")
planned = float(planned.group(1))

# Fill cells take no area of their own, and the start has none yet.
cells = sum(area for _, master, area in layout["cells"] if master not in blocks and not master.startswith("sg13g2_fill"))
macros = sum(area for _, master, area in layout["cells"] if master in blocks)
width, height = layout["core"]
placed = 100.0 * (cells + macros) / (width * height)

print(f"core                  {width:9.2f} x {height:.2f} um")
print(f"standard cells        {cells:12.0f} um2")
print(f"macros                {macros:12.0f} um2")
print(f"placed utilization    {placed:12.1f} %")
print(f"floorplan figure      {planned:12.1f} %")

# The core is sized to the target at the floorplan, and placement adds only
# tie cells, port buffers and the first repair.
if planned < TARGET_PCT:
    problems.append(f"the floorplan's {planned:.1f}% is under the {TARGET_PCT}% target")
if abs(placed - planned) > GROWTH_PCT:
    problems.append(f"placement moved utilization from {planned:.1f}% to {placed:.1f}%, over {GROWTH_PCT} points")

for problem in problems:
    print(f"utilization: {problem}")
print(f"utilization: {'FAIL' if problems else 'PASS'}")
sys.exit(1 if problems else 0)
