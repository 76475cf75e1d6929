#!/usr/bin/env python3
# ============================================================================
# eco_forecast.py  Cells the production ECO is expected to touch
# ============================================================================

import argparse
import sys

from figures_file import FiguresError, read

BUDGET = 0.015
CORNERS = {"slow", "fast"}

parser = argparse.ArgumentParser()
parser.add_argument("files", nargs="+")
args = parser.parse_args()

# Each hold endpoint under 20 ps and each net over 1.0 ns is counted once,
# whatever the corners and modes that show it, as one cell of the ECO.
problems = []
corners = set()
holds, slews, instances = {}, {}, set()
for path in args.files:
    try:
        figures = read(path)
    except FiguresError as error:
        problems.append(str(error))
        continue
    corners.add(figures["corner"])
    instances.add(figures["instances"])
    for pin, slack in figures["hold_under_20ps"]:
        holds[pin] = min(slack, holds.get(pin, slack))
    for net, pin, slew in figures["slew_over_1ns"]:
        slews[net] = max(slew, slews.get(net, slew))
for corner in sorted(CORNERS - corners):
    problems.append(f"no figures for the {corner} corner")
if len(instances) > 1:
    problems.append(f"the figure files disagree on the instance count: {sorted(instances)}")

if instances:
    total = max(instances)
    count = len(holds) + len(slews)
    share = count / total
    print(f"hold endpoints under 20 ps   {len(holds):6}")
    print(f"nets over 1.0 ns             {len(slews):6}")
    print(f"cells to touch               {count:6} of {total} instances, {100 * share:.2f}%")
    for pin, slack in sorted(holds.items(), key=lambda item: item[1])[:10]:
        print(f"  hold {slack:7.3f}  {pin}")
    for net, slew in sorted(slews.items(), key=lambda item: -item[1])[:10]:
        print(f"  slew {slew:7.3f}  {net}")
    if share > BUDGET:
        problems.append(f"{count} cells are {100 * share:.2f}% of instances, over the {100 * BUDGET:.1f}% budget")

for problem in problems:
    print(f"eco_forecast: {problem}")
print(f"eco_forecast: {'FAIL' if problems else 'PASS'}, {len(problems)} problems")
sys.exit(1 if problems else 0)
