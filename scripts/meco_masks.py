#!/usr/bin/env python3
# ============================================================================
# meco_masks.py  Mask layers that a metal-only ECO changed
# ============================================================================

import argparse
import sys

from def_compare import DefError
from def_shapes import BASE, DefShapes, Technology, describe

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True)
parser.add_argument("--final", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--held", nargs="+", required=True)
args = parser.parse_args()

try:
    technology = Technology(args.lef)
    unknown = [layer for layer in args.held if layer not in technology.mask_layers]
    if unknown:
        raise DefError(f"held layer {', '.join(unknown)} is not a routing or cut layer of the LEF")
    start = DefShapes(args.start, technology)
    final = DefShapes(args.final, technology)
    if start.scale != final.scale:
        raise DefError(f"database units differ: {start.scale} against {final.scale}")
except DefError as error:
    sys.exit(f"meco_masks: {error}\nmeco_masks: FAIL")

# Shapes compare as multisets per layer, whatever net they belong to, because
# the patch nets get new names.
problems = []
print(f"{'layer':12} {'held':4} {'start':>9} {'final':>9} {'added':>8} {'removed':>8}  changed")
for layer in [BASE] + technology.mask_layers:
    before, after = start.layers[layer], final.layers[layer]
    added, removed = after - before, before - after
    held = layer == BASE or layer in args.held
    changed = bool(added or removed)
    print(f"{layer:12} {'yes' if held else 'no':4} {sum(before.values()):9} {sum(after.values()):9} "
          f"{sum(added.values()):8} {sum(removed.values()):8}  {'yes' if changed else 'no'}")
    if held and changed:
        example = next(iter(removed or added))
        problems.append(f"{'the ' + BASE if layer == BASE else 'held layer ' + layer} changed: "
                        f"{sum(added.values())} added, {sum(removed.values())} removed, "
                        f"e.g. {'removed' if removed else 'added'} {describe(example, start.scale)}")

for problem in problems:
    print(f"meco_masks: {problem}")
print(f"meco_masks: {'FAIL' if problems else 'PASS'}, {len(problems)} problems")
sys.exit(1 if problems else 0)
