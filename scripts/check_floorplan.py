#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py  Placed design against the floorplan and scan targets
# ============================================================================

import argparse
import re
import sys
import tomllib
from collections import defaultdict

ASPECT = 1.4
UTILIZATION = 0.62
START_LIMIT = 62.5
START_FLOOR = 61.5
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
CHAINS = {"clk": range(0, 7), "hclk": range(7, 8)}
LINK_DEPTH = 120.0

# Side that a macro's pins face in each orientation that the plan uses, the
# pins being on the bottom edge of the drawn macro
PIN_SIDE = {"N": "south", "FS": "north", "W": "east", "E": "west"}
UPRIGHT = {"east": "W", "west": "E"}
FLAT = {"north": "N", "south": "FS"}
MACRO_GAP = 3.0
LEAST_CHANNEL = 110.0
LEAST_ROW_BAND = 60.0

# Spare cells
SPARE_NAME = re.compile(r"spare_(.+)_([a-z0-9]+)_(\d+)$")
TIE_OUTPUTS = {"L_LO": "low", "L_HI": "high"}

# An x1 spare drives about 400 um of wire within the ECO's 1.0 ns transition
# limit, so every register must have a group within that reach.
REGISTER_REACH = 400.0
FRONT_REACH = 150.0
FRONT_LEAST = {"XOR/XNOR": (("sg13g2_xor2_", "sg13g2_xnor2_"), 8), "AND2/NOR2": (("sg13g2_and2_", "sg13g2_nor2_"), 16)}
PATCH_NETS = re.compile(r"u_front\.(cost_sum\[\d+\]|overhead_sign)$")
STRAP_BITS = 8
STRAP_REACH = 10.0


def fail(problems, text):
    problems.append(text)


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_lef_sizes(paths):
    sizes, block, inputs = {}, set(), defaultdict(set)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro, pin = words[1], None
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[:2] == ["CLASS", "BLOCK"]:
                block.add(macro)
            elif macro and words[:1] == ["PIN"]:
                pin = words[1]
            elif pin and words[:2] == ["DIRECTION", "INPUT"]:
                inputs[macro].add(pin)
            elif pin and words[:2] == ["USE", "CLOCK"]:
                inputs[macro].discard(pin)
            elif pin and words[:1] == ["END"] and words[1:] == [pin]:
                pin = None
    return sizes, block, inputs


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = [(float(x) / units, float(y) / units, int(n), float(step) / units)
            for x, y, n, step in re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\S+) 0", text, re.M)]
    section = lambda name: re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S).group(1)
    components = {}
    for name, master, x, y, orient in re.findall(r"^\s+- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)",
                                                section("COMPONENTS"), re.M):
        components[name] = (master, float(x) / units, float(y) / units, orient)
    statuses = {}
    for name, master, rest in re.findall(r"^\s+- (\S+) (\S+)([^;]*);", section("COMPONENTS"), re.M):
        status = re.search(r"\+ (PLACED|FIXED|FIRM|COVER|UNPLACED)", rest)
        statuses[name] = (master, status.group(1) if status else "UNPLACED")
    pins = {}
    for block in section("PINS").split(";\n"):
        match = re.search(r"- (\S+) \+ NET", block)
        if not match:
            continue
        layers = re.findall(r"\+ LAYER (\S+)", block)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", block)
        use = re.search(r"\+ USE (\S+)", block)
        pins[match.group(1)] = (layers, place and (float(place.group(1)) / units, float(place.group(2)) / units),
                                use.group(1) if use else "SIGNAL")
    blockages = [(kind.strip(), [float(v) / units for v in box])
                 for kind, *box in re.findall(r"- PLACEMENT ((?:\+ \S+ (?:\S+ )?)*)RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)",
                                              section("BLOCKAGES") if "BLOCKAGES" in text else "")]
    nets = {}
    for block in section("NETS").split(";\n"):
        match = re.match(r"\s*- (\S+)", block)
        if match:
            nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", block.split("\n  +")[0].split(" + ")[0])
    special_layers = {layer for layer, width in re.findall(r"(?:NEW|ROUTED) (\S+) (\d+)", section("SPECIALNETS"))
                      if int(width) > 0}
    return die, rows, components, statuses, pins, blockages, nets, special_layers


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_outline(problems, die, rows, components, sizes, limits):
    width, height = die[2] - die[0], die[3] - die[1]
    die_goal = next(goal["max"] for goal in limits.get("goal", []) if goal["figure"] == "die_area_um2")
    if width * height > die_goal:
        fail(problems, f"die of {width * height:.0f} um2 is over the {die_goal:.0f} um2 goal")
    if abs(height / width - ASPECT) > 0.01 * ASPECT:
        fail(problems, f"die is {height / width:.3f}:1, not {ASPECT}:1")
    core = [min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] * r[3] for r in rows), max(r[1] for r in rows) + 3.78]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    unknown = sorted({m for m, *_ in components.values() if m not in sizes})
    if unknown:
        fail(problems, f"masters without a LEF view: {unknown[:3]}")
    cells = sum(sizes[m][0] * sizes[m][1] for m, *_ in components.values() if m in sizes)
    utilization = cells / core_area
    print(f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, utilization {100 * utilization:.1f}% placed")
    if utilization < UTILIZATION:
        fail(problems, f"utilization {100 * utilization:.1f}% placed is under the {100 * UTILIZATION:.0f}% start, "
                       "so the core is sized for less")
    if utilization > UTILIZATION + 0.10:
        fail(problems, f"utilization {100 * utilization:.1f}% is far over the {100 * UTILIZATION:.0f}% start")
    return core


def check_start(problems, path):
    match = re.search(r"^utilization\s+([0-9.]+) %", open(path).read(), re.M)
    if not match:
        fail(problems, f"{path} has no utilization line")
        return
    start = float(match.group(1))
    print(f"start {start:.1f}% at the floorplan")
    if start > START_LIMIT:
        fail(problems, f"the start of {start:.1f}% is over the {START_LIMIT}% bound")
    # Where the die goal does not bind, the core is sized to the target and
    # the start must lie near it.
    if start < START_FLOOR:
        fail(problems, f"the start of {start:.1f}% is under the {START_FLOOR}% bound")


def macro_box(components, sizes, name):
    master, x, y, orient = components[name]
    width, height = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def find_macro(problems, components, blocks, master, pattern):
    regex = re.escape(pattern).replace(r"\?", ".").replace(r"\*", ".*")
    found = [name for name, value in components.items()
             if value[0] == master and re.fullmatch(regex, name.replace("\\", ""))]
    if len(found) != 1:
        fail(problems, f"{master} {pattern} matches {len(found)} placed macros")
        return None
    return found[0]


def check_macros(problems, core, components, sizes, blocks, plan):
    columns, flat_rows = plan
    placed = {name for name, value in components.items() if value[0] in blocks}
    planned = 2 * len(columns) + len(flat_rows)
    if len(placed) != planned:
        fail(problems, f"{len(placed)} macros placed, the plan has {planned}")
    boxes = {}
    column_boxes = []
    for name, side, band, macros in columns:
        found = []
        for master, pattern in macros:
            inst = find_macro(problems, components, blocks, master, pattern)
            if inst is None:
                continue
            orient = components[inst][3]
            label = inst.replace("\\", "")
            if PIN_SIDE.get(orient) != side:
                fail(problems, f"{label} is {orient} with pins to the {PIN_SIDE.get(orient, 'side')}, "
                               f"facing away from its channel to the {side}")
            boxes[inst] = macro_box(components, sizes, inst)
            found.append(boxes[inst])
        if len(found) == 2:
            south, north = sorted(found, key=lambda box: box[1])
            if north[1] - south[3] < MACRO_GAP - 0.001:
                fail(problems, f"the macros of column {name} stand {north[1] - south[3]:.2f} um apart")
            column_boxes.append((name, side, min(south[0], north[0]), max(south[2], north[2])))
    for (name, side, west, east), (next_name, next_side, next_west, _) in zip(column_boxes, column_boxes[1:]):
        gap = next_west - east
        if side == "east" and next_side == "west" and gap < LEAST_CHANNEL - 0.01:
            fail(problems, f"the channel between {name} and {next_name} is {gap:.2f} um wide")
        if side == "west" and next_side == "east" and gap < MACRO_GAP - 0.001:
            fail(problems, f"columns {name} and {next_name} stand {gap:.2f} um apart back to back")
        if gap < -0.001:
            fail(problems, f"columns {name} and {next_name} overlap")
    for edge, (master, pattern) in flat_rows:
        inst = find_macro(problems, components, blocks, master, pattern)
        if inst is None:
            continue
        label = inst.replace("\\", "")
        orient = components[inst][3]
        if orient != FLAT[edge]:
            fail(problems, f"{label} is {orient}, the {edge} row stands {FLAT[edge]} with its pins into the core")
        box = macro_box(components, sizes, inst)
        boxes[inst] = box
        edge_y = core[3] if edge == "north" else core[1]
        if abs((box[3] if edge == "north" else box[1]) - edge_y) > 0.01 or abs(box[2] - core[2]) > 0.01:
            fail(problems, f"{label} is not in the {edge}-east corner of the core")
        for other, other_box in boxes.items():
            if other == inst or other_box[2] <= box[0]:
                continue
            gap = other_box[1] - box[3] if edge == "south" else box[1] - other_box[3]
            if gap < LEAST_ROW_BAND - 0.01:
                fail(problems, f"{other.replace(chr(92), '')} stands {gap:.1f} um from the {edge} row")
    print(f"macros: {len(boxes)} of {planned} found as planned, in {len(column_boxes)} columns "
          f"and {len(flat_rows)} edge rows")
    for inst, box in boxes.items():
        if box[0] < core[0] - 0.01 or box[1] < core[1] - 0.01 or box[2] > core[2] + 0.01 or box[3] > core[3] + 0.01:
            fail(problems, f"{inst.replace(chr(92), '')} leaves the core")
    return list(boxes.values())


def check_keepouts(problems, components, sizes, blocks, macros):
    for name, (master, x, y, _) in components.items():
        if master in blocks or master not in sizes:
            continue
        w, h = sizes[master]
        for box in macros:
            if x < box[2] + 1.0 and x + w > box[0] - 1.0 and y < box[3] + 1.0 and y + h > box[1] - 1.0:
                fail(problems, f"cell {name} stands within 1 um of a macro")
                break


def check_hold_room(problems, components, sizes, nets, room):
    drivers, loads, port_nets = {}, defaultdict(list), {}
    for net, terms in nets.items():
        for inst, pin in terms:
            if inst == "PIN":
                port_nets[pin] = net
            else:
                loads[net].append((inst, pin))
    rows = defaultdict(list)
    for name, (master, x, y, _) in components.items():
        if master in sizes:
            rows[round(y, 3)].append((x, x + sizes[master][0], name))
    for row in rows.values():
        row.sort()
    # The link data register loads only on acceptance, so each input reaches
    # it through buffers and the two gates of its hold multiplexer.
    outputs = defaultdict(list)
    for net, terms in nets.items():
        for inst, pin in terms:
            if pin in ("X", "Y"):
                outputs[inst].append(net)
    registers = set()
    for port, net in port_nets.items():
        todo = [(net, 0)] if port.startswith("chg_") else []
        seen = set()
        while todo:
            net, gates = todo.pop()
            if (net, gates) in seen:
                continue
            seen.add((net, gates))
            for inst, pin in loads[net]:
                master = components.get(inst, ("",))[0]
                if master.startswith("sg13g2_sdf"):
                    if pin == "D":
                        registers.add(inst)
                    continue
                step = 0 if master.startswith("sg13g2_buf") else 1
                if master and gates + step <= 2:
                    todo.extend((output, gates + step) for output in outputs[inst])
    tight = 0
    for name in registers:
        master, x, y, _ = components[name]
        row = rows[round(y, 3)]
        index = next(i for i, item in enumerate(row) if item[2] == name)
        left = row[index][0] - row[index - 1][1] if index > 0 else room
        right = row[index + 1][0] - row[index][1] if index + 1 < len(row) else room
        if min(left, right) < room - 0.01:
            tight += 1
    far = [name for name in registers if components[name][1] > LINK_DEPTH]
    print(f"link registers: {len(registers)}, {tight} without room for a hold buffer on both sides, "
          f"{len(far)} over {LINK_DEPTH:.0f} um from the west edge")
    if not registers or tight:
        fail(problems, f"{tight} of {len(registers)} link registers lack {room} um free on each side")
    if far:
        fail(problems, f"{len(far)} link registers stand over {LINK_DEPTH:.0f} um from the west edge, such as {far[0]}")


def check_pins(problems, die, pins):
    width, height = die[2], die[3]
    sides = {}
    for name, (layers, place, use) in pins.items():
        if use in ("POWER", "GROUND"):
            if set(layers) != {"TopMetal1"}:
                fail(problems, f"supply pin {name} is on {sorted(set(layers))}, not TopMetal1")
            continue
        if not place:
            fail(problems, f"pin {name} is not placed")
            continue
        if not set(layers) <= SIGNAL_LAYERS:
            fail(problems, f"pin {name} is on {layers}")
        x, y = place
        side = "west" if x < 1 else "east" if x > width - 1 else "south" if y < 1 else "north"
        sides[name] = (side, x, y)
    for name, (side, x, y) in sides.items():
        base = re.sub(r"\[\d+\]$", "", name)
        if re.match(r"(chg_|sts_)|clk$|rst_n$", name):
            if side != "west" or not height / 3 <= y <= 2 * height / 3:
                fail(problems, f"pin {name} is not in the middle third of the west edge")
        elif name.startswith("h") or name in ("scan_in[7]", "scan_out[7]"):
            if side != "north" or x > width / 2:
                fail(problems, f"pin {name} is not in the west half of the north edge")
        elif base in ("scan_in", "scan_out", "scan_en", "test_mode"):
            if side != "south" or x > width / 2:
                fail(problems, f"pin {name} is not in the west half of the south edge")
        else:
            fail(problems, f"pin {name} has no side in the plan")


def clock_domain(net, drivers, inst_pins, port_nets):
    for _ in range(20):
        for clock in ("clk", "hclk"):
            if port_nets.get(clock) == net:
                return clock
        if net not in drivers:
            return None
        inst, master = drivers[net]
        net = inst_pins[inst].get("CLK" if "gcp" in master else "A")
    return None


def check_scan(problems, components, nets):
    inst_pins = defaultdict(dict)
    drivers, loads, port_nets = {}, defaultdict(list), {}
    for net, terms in nets.items():
        for inst, pin in terms:
            if inst == "PIN":
                port_nets[pin] = net
                continue
            inst_pins[inst][pin] = net
            master = components.get(inst, ("",))[0]
            if pin in ("X", "Y", "Q", "GCLK", "L_LO", "L_HI"):
                drivers[net] = (inst, master)
            else:
                loads[net].append((inst, master, pin))
    flops = {name for name, value in components.items() if value[0].startswith("sg13g2_sdf")}
    plain = [name for name, value in components.items() if re.match(r"sg13g2_df", value[0])]
    if plain:
        fail(problems, f"{len(plain)} flops are not scan flops, such as {plain[0]}")

    # Scan data reached from a net through buffers, and the ports on the way.
    def reach(net):
        found, ports, todo, seen = [], set(), [net], set()
        while todo:
            net = todo.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            ports |= {port for port, port_net in port_nets.items() if port_net == net}
            for inst, master, pin in loads[net]:
                if pin == "SCD" and inst in flops:
                    found.append(inst)
                elif pin == "A" and master.startswith("sg13g2_buf"):
                    todo.append(inst_pins[inst].get("X"))
                elif pin == "A" and master.startswith("sg13g2_inv"):
                    todo.append(inst_pins[inst].get("Y"))
        return found, ports

    on_chain = set()
    for domain, numbers in CHAINS.items():
        for chain in numbers:
            net = port_nets.get(f"scan_in[{chain}]")
            length, last = 0, None
            while length <= len(flops):
                found, ports = reach(net)
                if len(found) > 1:
                    fail(problems, f"chain {chain} forks after {last}")
                    break
                if not found:
                    if length and f"scan_out[{chain}]" not in ports:
                        fail(problems, f"chain {chain} does not end at scan_out[{chain}]")
                    break
                last = found[0]
                on_chain.add(last)
                length += 1
                clock = clock_domain(inst_pins[last].get("CLK"), drivers, inst_pins, port_nets)
                if clock != domain:
                    fail(problems, f"chain {chain} of {domain} holds {last}, clocked by {clock}")
                    break
                net = inst_pins[last].get("Q")
            if length == 0:
                fail(problems, f"chain {chain} of {domain} holds no flop")
                continue
            if "sync.first_stage" in last.replace("\\", ""):
                fail(problems, f"chain {chain} ends on the synchronizer stage {last}")
            print(f"chain {chain} ({domain}): {length} flops")
    if flops - on_chain:
        fail(problems, f"{len(flops - on_chain)} scan flops are on no chain")


def cell_centre(components, sizes, name):
    master, x, y, _ = components[name]
    width, height = sizes.get(master, (0.0, 0.0))
    return x + width / 2, y + height / 2


def mean_place(components, sizes, names):
    points = [cell_centre(components, sizes, name) for name in names]
    return sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def check_spares(problems, components, statuses, sizes, inputs, nets, plan, spare_plan):
    columns, _ = plan
    mix, spare_rows, flop_rows = spare_plan
    bands = ["west"] + [column[2] for column, following in zip(columns, columns[1:])
                        if column[1] == "east" and following[1] == "west"]

    # Planned groups and their mix
    planned = {}
    for band in bands:
        for row in range(1, spare_rows + 1):
            planned[f"{band}_{row}"] = {kind: (master, band_count) for kind, master, band_count, _ in mix
                                        if band_count and (kind != "flop" or row in flop_rows)}
    planned["front"] = {kind: (master, front_count) for kind, master, _, front_count in mix if front_count}

    groups = defaultdict(lambda: defaultdict(list))
    for name, (master, _) in statuses.items():
        match = SPARE_NAME.match(name.replace("\\", ""))
        if match:
            groups[match.group(1)][match.group(2)].append(name)
    for group in sorted(set(groups) - set(planned)):
        fail(problems, f"spare group {group} is not in the plan")
    for group, kinds in planned.items():
        if group not in groups:
            fail(problems, f"spare group {group} is missing")
            continue
        for kind, (master, count) in kinds.items():
            found = groups[group].get(kind, [])
            if len(found) != count:
                fail(problems, f"spare group {group} holds {len(found)} {kind}, the plan has {count}")
            wrong = [name for name in found if statuses[name][0] != master]
            if wrong:
                fail(problems, f"spare {wrong[0]} is {statuses[wrong[0]][0]}, the plan has {master}")
        for kind in set(groups[group]) - set(kinds) - {"tielo", "tiehi"}:
            fail(problems, f"spare group {group} holds {kind}, which its plan does not")

    spares = {name for kinds in groups.values() for names in kinds.values() for name in names}
    unplaced = sorted(name for name in spares if statuses[name][1] not in ("PLACED", "FIXED", "FIRM"))
    if unplaced:
        fail(problems, f"{len(unplaced)} spare cells are not placed, such as {unplaced[0]}")

    # Ties
    inst_pins, tied = defaultdict(dict), {}
    for net, terms in nets.items():
        for inst, pin in terms:
            inst_pins[inst][pin] = net
            if pin in TIE_OUTPUTS and statuses.get(inst, ("",))[0].startswith("sg13g2_tie"):
                tied[net] = TIE_OUTPUTS[pin]
    open_pins = []
    for name in sorted(spares):
        master = statuses[name][0]
        if SPARE_NAME.match(name.replace("\\", "")).group(2) == "flop":
            if tied.get(inst_pins[name].get("D")) != "low":
                fail(problems, f"spare flop {name} has D off a tie-low cell")
            if tied.get(inst_pins[name].get("RESET_B")) != "high":
                fail(problems, f"spare flop {name} has RESET_B off a tie-high cell")
            continue
        open_pins += [f"{name}/{pin}" for pin in sorted(inputs.get(master, ()))
                      if inst_pins[name].get(pin) not in tied]
    if open_pins:
        fail(problems, f"{len(open_pins)} spare gate inputs are not on a tie cell, such as {open_pins[0]}")

    by_kind = defaultdict(int)
    for kinds in groups.values():
        for kind, names in kinds.items():
            by_kind[kind] += len(names)
    print(f"spares: {len(spares)} cells in {len(groups)} groups of {len(planned)} planned, "
          f"{len(spares) - len(unplaced)} placed")
    print("spares by kind: " + ", ".join(f"{kind} {by_kind[kind]}" for kind, *_ in mix + [("tielo",), ("tiehi",)]))

    # Group places, each the mean of its cells
    places = {}
    for group, kinds in groups.items():
        placed = [name for names in kinds.values() for name in names if name in components]
        if placed:
            places[group] = mean_place(components, sizes, placed)
    for band in bands:
        rows = [f"{places[f'{band}_{row}'][1]:.0f}" if f"{band}_{row}" in places else "-"
                for row in range(1, spare_rows + 1)]
        print(f"spare groups of band {band} at y = {', '.join(rows)} um")
    registers = [name for name, (master, *_) in components.items()
                 if re.match(r"sg13g2_s?df", master) and name not in spares]
    worst = (0.0, None, None)
    for name in registers:
        point = cell_centre(components, sizes, name)
        group = min(places, key=lambda group: manhattan(point, places[group])) if places else None
        distance = manhattan(point, places[group]) if group else float("inf")
        if distance > worst[0]:
            worst = (distance, name, group)
    distance, name, group = worst
    print(f"registers: {len(registers)}, the farthest {distance:.1f} um from a spare group "
          f"({name.replace(chr(92), '') if name else '-'} to {group})")
    if distance > REGISTER_REACH:
        fail(problems, f"register {name.replace(chr(92), '')} stands {distance:.1f} um from the nearest spare group, "
                       f"over {REGISTER_REACH:.0f} um")

    # Front group against the cells that drive and read the patch nets
    patch = {inst for net, terms in nets.items() if PATCH_NETS.match(net.replace("\\", ""))
             for inst, _ in terms if inst in components}
    if not patch:
        fail(problems, "no placed cell on the nets u_front.cost_sum and u_front.overhead_sign")
    elif "front" in places:
        front = manhattan(places["front"], mean_place(components, sizes, patch))
        print(f"front group: {front:.1f} um from the mean place of the {len(patch)} cells on the patch nets")
        if front > FRONT_REACH:
            fail(problems, f"the front spare group stands {front:.1f} um from the front end, over {FRONT_REACH:.0f} um")
    masters = [statuses[name][0] for names in groups.get("front", {}).values() for name in names]
    for label, (prefixes, least) in FRONT_LEAST.items():
        count = sum(master.startswith(prefixes) for master in masters)
        if count < least:
            fail(problems, f"the front spare group holds {count} {label}, fewer than {least}")
    strengths = {master for master in masters if master.startswith("sg13g2_buf_")}
    if len(strengths) < 2:
        fail(problems, f"the front spare group holds buffers of {len(strengths)} strengths, not 2")

    # Revision straps
    reaches = []
    for bit in range(STRAP_BITS):
        cell = f"u_ahb.u_revision.u_bit{bit}.u_cell"
        ties = [f"u_ahb.u_revision.u_bit{bit}.{part}" for part in ("u_tie_high", "u_tie_low")]
        missing = [name for name in [cell] + ties if name not in components]
        if missing:
            fail(problems, f"strap cell {missing[0]} is not placed")
            continue
        reach = max(manhattan(cell_centre(components, sizes, cell), cell_centre(components, sizes, tie))
                    for tie in ties)
        reaches.append(reach)
        if reach > STRAP_REACH:
            fail(problems, f"strap bit {bit} has a tie cell {reach:.1f} um from its buffer, over {STRAP_REACH:.0f} um")
        if not any((tie, pin) in nets.get(inst_pins[cell].get("A"), []) for tie, pin in zip(ties, ("L_HI", "L_LO"))):
            fail(problems, f"strap bit {bit} takes its input from neither of its own tie cells")
    if reaches:
        print(f"straps: {len(reaches)} bits, ties within {max(reaches):.2f} um of each buffer")


def check_settings(problems, settings, limits, special_layers):
    floorplan = open(settings["floorplan"]).read()
    for name, want in (("utilization", UTILIZATION), ("aspect", ASPECT)):
        match = re.search(rf"^set {name}\s+(\S+)", floorplan, re.M)
        if not match or abs(float(match.group(1)) - want) > 1e-9:
            fail(problems, f"floorplan setting {name} is not {want}")
    top = limits["routing"]["top_layer"]
    for path in (settings["floorplan"], settings["place"]):
        for low, high in re.findall(r"set_routing_layers -signal (\S+)-(\S+)", open(path).read()):
            if high != top:
                fail(problems, f"{path} routes signals up to {high}, the limit is {top}")
    if not special_layers <= {"Metal1", "Metal5", limits["routing"]["top_supply_layer"]}:
        fail(problems, f"the grid uses {sorted(special_layers)}")
    commands = [line for line in open(settings["pdn"]) if not line.lstrip().startswith("#")]
    if any("TopMetal2" in line for line in commands):
        fail(problems, "the grid script puts a supply on TopMetal2")


def read_plan(path):
    text = open(path).read()
    body = re.search(r"set column_plan \{(.*?)\n\}", text, re.S).group(1)
    columns = []
    for name, side, band, master_south, pattern_south, master_north, pattern_north in re.findall(
            r"(\w+)\s+(east|west)\s+(\w+)\s+\{(RM_\S+) (\S+)\}\s+\{(RM_\S+) (\S+)\}", body):
        columns.append((name, side, band, [(master_south, pattern_south), (master_north, pattern_north)]))
    match = re.search(r"set row_plan \{(.*?)\n\}|set row_plan \{()\}", text, re.S)
    if not match:
        raise SystemExit("check_floorplan: no row plan in " + path)
    body = match.group(1) or ""
    flat_rows = [(edge, (master, pattern)) for edge, master, pattern in
                 re.findall(r"(north|south)\s+\{(RM_\S+) (\S+)\}", body)]
    if not columns:
        raise SystemExit("check_floorplan: no column plan in " + path)
    return columns, flat_rows


def read_spare_plan(path):
    text = open(path).read()
    body = re.search(r"set spare_mix \{(.*?)\n\}", text, re.S).group(1)
    mix = [(kind, master, int(band), int(front))
           for kind, master, band, front in re.findall(r"^\s*(\w+)\s+(sg13g2_\w+)\s+(\d+)\s+(\d+)", body, re.M)]
    rows = int(re.search(r"^set spare_rows\s+(\d+)", text, re.M).group(1))
    flop_rows = [int(row) for row in re.search(r"^set spare_flop_rows\s+\{([\d ]*)\}", text, re.M).group(1).split()]
    if not mix:
        raise SystemExit("check_floorplan: no spare mix in " + path)
    return mix, rows, flop_rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--floorplan", required=True, help="the floorplan stage's report")
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--plan", default="flow/blocks/hts.tcl", help="the block's floorplan settings")
    parser.add_argument("--limits", default="signoff/hts.limits.toml")
    args = parser.parse_args()

    sizes, blocks, inputs = read_lef_sizes(args.lef)
    die, rows, components, statuses, pins, blockages, nets, special_layers = read_def(args.def_file)
    limits = tomllib.load(open(args.limits, "rb"))
    plan = read_plan(args.plan)
    spare_plan = read_spare_plan(f"{args.flow}/spare_plan.tcl")
    settings = {stage: f"{args.flow}/{stage}.tcl" for stage in ("floorplan", "place", "pdn")}

    problems = []
    core = check_outline(problems, die, rows, components, sizes, limits)
    check_start(problems, args.floorplan)
    macros = check_macros(problems, core, components, sizes, blocks, plan)
    check_keepouts(problems, components, sizes, blocks, macros)
    check_hold_room(problems, components, sizes, nets, 4.32)
    check_pins(problems, die, pins)
    check_scan(problems, components, nets)
    check_spares(problems, components, statuses, sizes, inputs, nets, plan, spare_plan)
    check_settings(problems, settings, limits, special_layers)

    for problem in problems:
        print(f"FAIL {problem}")
    print(f"check_floorplan: {len(problems)} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
