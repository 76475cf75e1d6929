#!/usr/bin/env python3
# ============================================================================
# sram_hold.py  SRAM address, data and enable hold at both corners
# ============================================================================

import argparse
import sys

from figures_file import FiguresError, is_number, read

CORNERS = {"slow", "fast"}
MODE = "func"

parser = argparse.ArgumentParser()
parser.add_argument("files", nargs="+")
args = parser.parse_args()

# The figure files time these pins with the production ECO's hold
# uncertainty of 60 ps, so any negative slack is a miss. Scan shift holds
# every SRAM disabled, so only the functional mode is judged.
problems = []
corners = set()
print(f"{'corner':6} {'mode':5} {'pins':>5} {'tied':>5} {'worst slack':>11}  worst pin")
for path in args.files:
    try:
        figures = read(path)
    except FiguresError as error:
        problems.append(str(error))
        continue
    corner, mode = figures["corner"], figures["mode"]
    if mode != MODE:
        continue
    corners.add(corner)
    timed, tied = [], 0
    for pin, slack, driver in figures["sram_hold"]:
        if is_number(slack):
            timed.append((slack, pin))
            if slack < 0:
                problems.append(f"{corner} {mode}: {pin} misses hold by {-slack:.3f} ns")
        elif driver.startswith("sg13g2_tie"):
            tied += 1
        else:
            problems.append(f"{corner} {mode}: {pin} has no hold check and no tie cell")
    if not timed:
        problems.append(f"{corner} {mode}: no SRAM input pin is timed")
        continue
    slack, pin = min(timed)
    print(f"{corner:6} {mode:5} {len(timed):5} {tied:5} {slack:11.3f}  {pin}")

for corner in sorted(CORNERS - corners):
    problems.append(f"no {MODE} figures for the {corner} corner")

for problem in problems:
    print(f"sram_hold: {problem}")
print(f"sram_hold: {'FAIL' if problems else 'PASS'}, {len(problems)} problems")
sys.exit(1 if problems else 0)
