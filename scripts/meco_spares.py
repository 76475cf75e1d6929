#!/usr/bin/env python3
# ============================================================================
# meco_spares.py  Spare cells used and left by a metal-only ECO
# ============================================================================

import argparse
import re
import sys
from collections import Counter

from def_compare import DefError, components, connections

# The DEF carries no pin directions, so the kit's output pin names are
# listed here. Tie cells are known by their outputs.
OUTPUT_PINS = {"X", "Y", "Z", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
TIE_PINS = {"L_HI", "L_LO"}

# Spare flops are clocked by the tree, chained and reset like the logic, and
# a fix rewires only D and Q. Their clock, scan and reset pins are not
# judged, and a Q that feeds only the next scan input drives no logic.
CONTROL_PINS = {"CLK", "SCE", "SCD", "RESET_B", "SET_B"}
SCAN_INPUT = "SCD"

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True)
parser.add_argument("--final", required=True)
parser.add_argument("--prefix", default="spare_")
parser.add_argument("--max-distance", type=float, default=150.0, help="um")
args = parser.parse_args()

try:
    start_cells, final_cells = components(args.start), components(args.final)
    start_nets, final_nets = connections(args.start), connections(args.final)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", open(args.final).read(1 << 16), re.M)
    if not units:
        raise DefError(f"{args.final}: no UNITS DISTANCE MICRONS")
except DefError as error:
    sys.exit(f"meco_spares: {error}\nmeco_spares: FAIL")
scale = int(units.group(1))

problems = []


def place(cell):
    _, _, x, y, orient = cell
    return "unplaced" if x is None else f"( {x / scale:.3f} {y / scale:.3f} ) {orient}"


# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

added = sorted(set(final_cells) - set(start_cells))
removed = sorted(set(start_cells) - set(final_cells))
kept = sorted(set(start_cells) & set(final_cells))
for name in added:
    problems.append(f"{name} ({final_cells[name][0]}) was added")
for name in removed:
    problems.append(f"{name} ({start_cells[name][0]}) was removed")
for name in kept:
    before, after = start_cells[name], final_cells[name]
    if after[0] != before[0]:
        problems.append(f"{name} changed from {before[0]} to {after[0]}")
    if after[2:] != before[2:]:
        problems.append(f"{name} moved from {place(before)} to {place(after)}")

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

def pin_nets(nets):
    pins, by_cell = {}, {}
    for net, members in nets.items():
        for cell, pin in members:
            pins[(cell, pin)] = net
            by_cell.setdefault(cell, {})[pin] = net
    return pins, by_cell


(start_pins, start_cell_pins), (final_pins, final_cell_pins) = pin_nets(start_nets), pin_nets(final_nets)
tie_nets = {net for nets in (start_nets, final_nets) for net, members in nets.items()
            if any(pin in TIE_PINS for _, pin in members)}
tie_cells = {cell for pins in (start_pins, final_pins) for cell, pin in pins if pin in TIE_PINS}
spares = sorted(name for name in final_cells if name.startswith(args.prefix))
if not spares:
    problems.append(f"no instance name starts with {args.prefix}")
spare_set = set(spares)


def drives_logic(name, pin, net, nets):
    return any((cell, other) != (name, pin) and other != SCAN_INPUT for cell, other in nets[net])


def is_free(name, pins, nets):
    for pin, net in pins.get(name, {}).items():
        if pin in OUTPUT_PINS:
            if drives_logic(name, pin, net, nets):
                return False
        elif pin not in CONTROL_PINS and net not in tie_nets:
            return False
    return True


# Tie nets lose sinks whenever a spare input is taken, so they are left out
# of the change. Otherwise every tie cell would count as a changed cell.
moved_pins = [member for member in set(start_pins) | set(final_pins)
              if start_pins.get(member) != final_pins.get(member)]
changed_nets = [net for net in set(start_nets) | set(final_nets)
                if net not in tie_nets and set(start_nets.get(net, [])) != set(final_nets.get(net, []))]
changed_cells = {cell for cell, _ in moved_pins}
for net in changed_nets:
    changed_cells.update(cell for cell, _ in start_nets.get(net, []) + final_nets.get(net, []))
changed_cells = sorted(cell for cell in changed_cells
                       if cell in final_cells and cell not in spare_set and cell not in tie_cells
                       and final_cells[cell][2] is not None)

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

def group(name):
    return name[len(args.prefix):].split("_")[0]


status = {}
for name in spares:
    before, after = start_cell_pins.get(name, {}), final_cell_pins.get(name, {})
    free_before = name in start_cells and is_free(name, start_cell_pins, start_nets)
    rewired = before != after or any(set(start_nets.get(net, [])) != set(final_nets.get(net, []))
                                     for pin, net in after.items() if pin in OUTPUT_PINS)
    if is_free(name, final_cell_pins, final_nets):
        status[name] = "free"
    elif free_before or rewired:
        status[name] = "used"
    else:
        status[name] = "taken"

# Distances run between placement origins, along x plus y.
used = [name for name in spares if status[name] == "used"]
if used and not changed_cells:
    problems.append("no changed cell was found to measure the used spares against")
print(f"{'used spare':32} {'kind':18} {'group':8} {'distance':>10}  nearest change")
for name in used:
    master, _, x, y, _ = final_cells[name]
    distance, nearest = None, "none"
    if changed_cells and x is not None:
        distance, nearest = min(
            ((abs(x - final_cells[cell][2]) + abs(y - final_cells[cell][3])) / scale, cell)
            for cell in changed_cells)
    shown = "unplaced" if x is None else "" if distance is None else f"{distance:.1f} um"
    print(f"{name:32} {master:18} {group(name):8} {shown:>10}  {nearest}")
    if distance is not None and distance > args.max_distance:
        problems.append(f"{name} is {distance:.1f} um from the change ({nearest}), over {args.max_distance:g} um")

    pins = final_cell_pins.get(name, {})
    outputs = [pin for pin in pins if pin in OUTPUT_PINS and drives_logic(name, pin, pins[pin], final_nets)]
    if not outputs:
        problems.append(f"{name} is half-wired: its inputs were rewired but its output drives no logic")
    for pin in sorted(start_cell_pins.get(name, {})):
        if pin not in OUTPUT_PINS and pin not in pins:
            problems.append(f"{name} input {pin} is left unconnected")

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

counts = Counter((group(name), final_cells[name][0], status[name]) for name in spares)
kinds = sorted({(group(name), final_cells[name][0]) for name in spares})
print()
print(f"{'group':8} {'kind':18} {'used':>6} {'free':>6} {'taken':>6} {'total':>6}")
for spare_group, master in kinds:
    row = [counts[(spare_group, master, state)] for state in ("used", "free", "taken")]
    print(f"{spare_group:8} {master:18} {row[0]:6} {row[1]:6} {row[2]:6} {sum(row):6}")
totals = Counter(status.values())
print(f"{'all':8} {'':18} {totals['used']:6} {totals['free']:6} {totals['taken']:6} {len(spares):6}")
print(f"changed cells {len(changed_cells)}, moved pins {len(moved_pins)}, changed nets {len(changed_nets)}")

for problem in problems:
    print(f"meco_spares: {problem}")
print(f"meco_spares: {'FAIL' if problems else 'PASS'}, {len(used)} spares used, {len(problems)} problems")
sys.exit(1 if problems else 0)
