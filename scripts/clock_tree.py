#!/usr/bin/env python3
# ============================================================================
# clock_tree.py  Clock skew, latency, SRAM tap and slew per corner
# ============================================================================

import argparse
import sys

from figures_file import FiguresError, is_number, read

SLEW_LIMIT_NS = 1.0
CORNERS = {"slow", "fast"}
MODES = {"func", "shift"}

parser = argparse.ArgumentParser()
parser.add_argument("files", nargs="+")
args = parser.parse_args()

problems = []
seen = set()
print(f"{'corner':6} {'mode':5} {'clock':5} {'sinks':>5} {'pins':>5} {'latency':>15} {'skew':>6} "
      f"{'SRAM tap':>8} {'worst slew':>10}")
for path in args.files:
    try:
        figures = read(path)
    except FiguresError as error:
        problems.append(str(error))
        continue
    corner, mode = figures["corner"], figures["mode"]
    seen.add((corner, mode))
    for clock in ("clk", "hclk"):
        pins = [pin for pin in figures["clock_pins"] if pin["clock"] == clock]
        registers = [pin for pin in pins if pin["kind"] == "sink" and pin["pin"].endswith("/CLK")]
        macros = [pin for pin in pins if pin["kind"] == "sink" and not pin["pin"].endswith("/CLK")]
        if not registers:
            problems.append(f"{corner} {mode}: {clock} reaches no register")
            continue

        # Every pin of the tree, ports and gates included, is held to the limit.
        for pin in pins:
            if not is_number(pin["slew"]):
                problems.append(f"{corner} {mode}: {pin['pin']} has no slew")
            elif pin["slew"] > SLEW_LIMIT_NS:
                problems.append(f"{corner} {mode}: {pin['pin']} slew {pin['slew']:.3f} ns over {SLEW_LIMIT_NS} ns")
        for pin in pins:
            if pin["kind"] == "other":
                problems.append(f"{corner} {mode}: {pin['pin']} is on {clock} but is no tree cell or sink")

        timed = [pin for pin in registers if is_number(pin["early"]) and is_number(pin["late"])]
        if len(timed) < len(registers):
            problems.append(f"{corner} {mode}: {len(registers) - len(timed)} registers on {clock} have no arrival")
            continue
        means = [(pin["early"] + pin["late"]) / 2 for pin in timed]
        latency = f"{min(pin['early'] for pin in timed):.3f}-{max(pin['late'] for pin in timed):.3f}"
        tap = "--"
        if macros:
            macro_means = [(pin["early"] + pin["late"]) / 2 for pin in macros
                           if is_number(pin["early"]) and is_number(pin["late"])]
            if len(macro_means) < len(macros):
                problems.append(f"{corner} {mode}: {len(macros) - len(macro_means)} macro clock pins have no arrival")
            else:
                tap = f"{sum(means) / len(means) - sum(macro_means) / len(macro_means):.3f}"
        worst = max(pin["slew"] for pin in pins if is_number(pin["slew"]))
        print(f"{corner:6} {mode:5} {clock:5} {len(registers):5} {len(pins):5} {latency:>15} "
              f"{max(means) - min(means):6.3f} {tap:>8} {worst:10.3f}")

for corner in sorted(CORNERS):
    for mode in sorted(MODES):
        if (corner, mode) not in seen:
            problems.append(f"no figures for {corner} {mode}")

for problem in problems:
    print(f"clock_tree: {problem}")
print(f"clock_tree: {'FAIL' if problems else 'PASS'}, {len(problems)} problems")
sys.exit(1 if problems else 0)
