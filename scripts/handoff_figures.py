#!/usr/bin/env python3
# ============================================================================
# handoff_figures.py  Layout and view figures of the integration notes
# ============================================================================

import argparse
import hashlib
import json
import re
import sys
import textwrap
from pathlib import Path

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

INTERFACES = [
    ("scheduler link", "clk", ["chg_valid", "chg_queue", "chg_evc", "chg_port", "chg_len",
                               "chg_ready", "sts_valid", "sts_word"]),
    ("core reset", "clk", ["rst_n"]),
    ("AHB-Lite", "hclk", ["hsel", "haddr", "htrans", "hwrite", "hsize", "hburst", "hprot",
                          "hwdata", "hready", "hreadyout", "hresp", "hrdata"]),
    ("fabric reset", "hclk", ["hresetn"]),
    ("test", "clk", ["test_mode", "scan_en", "scan_in", "scan_out"]),
]
CLOCKS = ["clk", "hclk"]
CORNERS = ["slow", "typ", "fast"]
OUTPUT_LOAD_PF = 0.020


def base_name(pin):
    return pin.split("[")[0]


def bit_index(pin):
    match = re.search(r"\[(\d+)\]$", pin)
    return int(match.group(1)) if match else None


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        sys.exit(f"{path}: no PINS section")
    pins, supplies = [], {}
    for entry in section.group(1).split("\n    - ")[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry).group(1)
        use = re.search(r"\+ USE (\w+)", entry).group(1)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not place:
            sys.exit(f"{path}: pin {name} is not placed")
        x, y = int(place.group(1)) / units, int(place.group(2)) / units
        shapes = [(layer, [int(v) / units for v in box])
                  for layer, *box in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)]
        if use in ("POWER", "GROUND"):
            supplies[name] = {"use": use.lower(),
                              "shapes": [(layer, [x + box[0], y + box[1], x + box[2], y + box[3]]) for layer, box in shapes]}
        else:
            pins.append({"name": name, "direction": direction.lower(), "x": x, "y": y, "layer": shapes[0][0]})

    # TopMetal2 belongs to the chip, so every shape of the block on it is counted.
    wiring = "".join(re.findall(r"^(?:PINS|SPECIALNETS|NETS) \d+ ;.*?^END (?:PINS|SPECIALNETS|NETS)", text, re.S | re.M))
    topmetal2 = len(re.findall(r"\bTopMetal2\b", wiring))
    return {"die_um": die, "pins": pins, "supplies": supplies, "topmetal2_shapes": topmetal2}


def pin_side(pin, die):
    x0, y0, x1, y1 = die
    gaps = {"west": pin["x"] - x0, "east": x1 - pin["x"], "south": pin["y"] - y0, "north": y1 - pin["y"]}
    return min(gaps, key=gaps.get)


def pin_groups(layout):
    groups = {}
    for pin in layout["pins"]:
        side = pin_side(pin, layout["die_um"])
        key = (base_name(pin["name"]), side, pin["layer"], pin["direction"])
        along = pin["y"] if side in ("west", "east") else pin["x"]
        groups.setdefault(key, []).append((bit_index(pin["name"]), along))
    rows = []
    for (name, side, layer, direction), bits in groups.items():
        indices = sorted(i for i, _ in bits if i is not None)
        if indices and indices == list(range(indices[0], indices[-1] + 1)):
            label = f"{name}[{indices[-1]}:{indices[0]}]" if len(indices) > 1 else f"{name}[{indices[0]}]"
        elif indices:
            label = f"{name}[{','.join(str(i) for i in indices)}]"
        else:
            label = name
        places = [a for _, a in bits]
        rows.append({"pins": label, "direction": direction, "side": side, "layer": layer,
                     "count": len(bits), "from_um": min(places), "to_um": max(places)})
    order = {"west": 0, "north": 1, "south": 2, "east": 3}
    return sorted(rows, key=lambda r: (order[r["side"]], r["from_um"]))


def supply_stripes(layout):
    rows = []
    for net, supply in sorted(layout["supplies"].items()):
        by_layer = {}
        for layer, box in supply["shapes"]:
            by_layer.setdefault(layer, []).append(box)
        for layer, boxes in sorted(by_layer.items()):
            upright = all(b[3] - b[1] > b[2] - b[0] for b in boxes)
            width = min(min(b[2] - b[0], b[3] - b[1]) for b in boxes)
            length = max(max(b[2] - b[0], b[3] - b[1]) for b in boxes)
            centres = sorted((b[0] + b[2]) / 2 if upright else (b[1] + b[3]) / 2 for b in boxes)
            steps = sorted(round(b - a, 3) for a, b in zip(centres, centres[1:]))
            rows.append({"net": net, "use": supply["use"], "layer": layer,
                         "direction": "vertical" if upright else "horizontal",
                         "stripes": len(boxes), "width_um": width, "length_um": length,
                         "pitch_um": steps[len(steps) // 2] if steps else None,
                         "first_um": centres[0], "last_um": centres[-1]})
    return rows


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def read_lef(path):
    text = Path(path).read_text()
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", text)
    if not size:
        sys.exit(f"{path}: no SIZE")
    pins = re.findall(r"^\s*PIN (\S+)", text, re.M)
    obstruction = re.search(r"^\s*OBS(.*?)^\s*END\s*$", text, re.S | re.M)
    layers = sorted(set(re.findall(r"LAYER (\S+) ;", obstruction.group(1)))) if obstruction else []
    return {"size_um": [float(size.group(1)), float(size.group(2))], "pins": pins, "obstruction_layers": layers}


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def groups_of(text, keyword):
    """Bodies of the groups that open with keyword, by brace matching."""
    found = []
    for match in re.finditer(keyword, text):
        start = text.index("{", match.end() - 1)
        depth, at = 0, start
        while True:
            if text[at] == "{":
                depth += 1
            elif text[at] == "}":
                depth -= 1
                if depth == 0:
                    break
            at += 1
        found.append((match, text[start + 1:at]))
    return found


def numbers(text):
    return [float(v) for v in re.split(r"[,\s\\\"]+", text) if v]


def read_liberty(path):
    text = Path(path).read_text()
    templates = {}
    for match, body in groups_of(text, r"lu_table_template\((\w+)\)\s*\{"):
        index = {k: numbers(v) for k, v in re.findall(r"index_(\d)\(\"([^\"]+)\"\)", body)}
        variables = dict(re.findall(r"variable_(\d) : (\w+);", body))
        templates[match.group(1)] = (variables, index)

    def value(table, template):
        rows = [numbers(row) for row in re.findall(r"\"([^\"]+)\"", table)]
        if template == "scalar":
            return rows[0][0]
        variables, index = templates[template]
        if variables.get("2") == "total_output_net_capacitance":
            loads, row = index["2"], rows[0]
            for i in range(len(loads) - 1):
                if loads[i] <= OUTPUT_LOAD_PF <= loads[i + 1]:
                    share = (OUTPUT_LOAD_PF - loads[i]) / (loads[i + 1] - loads[i])
                    return row[i] + share * (row[i + 1] - row[i])
            return row[0] if OUTPUT_LOAD_PF < loads[0] else row[-1]
        return rows[0][0]

    pins = {}
    for match, body in groups_of(text, r"\bpin\(\"([^\"]+)\"\)\s*\{"):
        arcs = []
        for _, timing in groups_of(body, r"timing\(\)\s*\{"):
            kind = re.search(r"timing_type : (\w+);", timing).group(1)
            related = re.search(r"related_pin : \"([^\"]+)\";", timing)
            tables = [value(table_body, table.group(1)) for table, table_body in
                      groups_of(timing, r"(?:cell_rise|cell_fall|rise_constraint|fall_constraint)\((\w+)\)\s*\{")]
            arcs.append({"type": kind, "related": related.group(1) if related else None,
                         "early": "sdf_cond" in timing, "values": tables})
        direction = re.search(r"direction : (\w+);", body).group(1)
        pins[match.group(1)] = {"direction": direction, "arcs": arcs}
    voltage = float(re.search(r"nom_voltage : ([\d.]+);", text).group(1))
    temperature = float(re.search(r"nom_temperature : (-?[\d.]+);", text).group(1))
    return {"voltage": voltage, "temperature": temperature, "pins": pins}


def port_timing(liberty, names):
    setup, hold, late, early = [], [], [], []
    for pin, view in liberty["pins"].items():
        if base_name(pin) not in names:
            continue
        for arc in view["arcs"]:
            if not arc["values"]:
                continue
            if arc["type"] in ("setup_rising", "recovery_rising"):
                setup.append(max(arc["values"]))
            elif arc["type"] in ("hold_rising", "removal_rising"):
                hold.append(max(arc["values"]))
            elif arc["type"] in ("rising_edge", "combinational"):
                (early if arc["early"] else late).append(arc["values"])
    if late and not early:
        early = late
    return {"setup_ns": max(setup) if setup else None, "hold_ns": max(hold) if hold else None,
            "output_late_ns": max(max(v) for v in late) if late else None,
            "output_early_ns": min(min(v) for v in early) if early else None}


def clock_paths(liberty, clock):
    arcs = liberty["pins"][clock]["arcs"]
    low = [min(a["values"]) for a in arcs if a["type"] == "min_clock_tree_path"]
    high = [max(a["values"]) for a in arcs if a["type"] == "max_clock_tree_path"]
    return {"tree_min_ns": min(low) if low else None, "tree_max_ns": max(high) if high else None}


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def cell_counts(path):
    cells = re.findall(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\S+\s*\(", Path(path).read_text(), re.M)
    count = lambda pattern: sum(1 for c in cells if re.match(pattern, c))
    return {"instances": len(cells), "srams": count(r"RM_IHPSG13_"), "delay_cells": count(r"sg13g2_dlygate"),
            "buffers": count(r"sg13g2_(buf|inv)_"), "flops": count(r"sg13g2_s?dfrbp"),
            "antenna_cells": count(r"sg13g2_antennanp"), "tie_cells": count(r"sg13g2_tie")}


# ----------------------------------------------------------------------------
# Measure
# ----------------------------------------------------------------------------

def measure(args):
    layout = read_def(args.def_file)
    lef = read_lef(args.lef)
    libs = dict(item.split("=", 1) for item in args.lib)
    if sorted(libs) != sorted(CORNERS):
        sys.exit(f"need a Liberty view for each of {CORNERS}, got {sorted(libs)}")

    def_names = sorted(p["name"] for p in layout["pins"]) + sorted(layout["supplies"])
    if sorted(def_names) != sorted(lef["pins"]):
        sys.exit(f"{args.lef}: pins differ from {args.def_file}: "
                 f"{sorted(set(def_names) ^ set(lef['pins']))}")

    inputs = {base_name(p["name"]) for p in layout["pins"] if p["direction"] == "input"}
    outputs = {base_name(p["name"]) for p in layout["pins"] if p["direction"] == "output"}
    corners = {}
    for corner in CORNERS:
        liberty = read_liberty(libs[corner])
        signal = sorted(p["name"] for p in layout["pins"])
        if sorted(liberty["pins"]) != signal:
            sys.exit(f"{libs[corner]}: pins differ from {args.def_file}: {sorted(set(signal) ^ set(liberty['pins']))}")
        arrival = dict(line.split() for line in Path(libs[corner] + ".arrival").read_text().splitlines())
        corners[corner] = {
            "library": Path(libs[corner]).name, "voltage": liberty["voltage"], "temperature": liberty["temperature"],
            "clocks": {c: {**clock_paths(liberty, c), "mean_arrival_ns": float(arrival[c])} for c in CLOCKS},
            "ports": {name: {"clock": clock, "inputs": port_timing(liberty, [p for p in ports if p in inputs]),
                             "outputs": port_timing(liberty, [p for p in ports if p in outputs])}
                      for name, clock, ports in INTERFACES},
        }

    # A view written with several corners loaded takes the slow clock-to-output
    # and clock tree, which hides hold misses at the top, so each figure must
    # fall from slow through typical to fast.
    order = []
    for clock in CLOCKS:
        order.append((f"{clock} mean arrival", [corners[c]["clocks"][clock]["mean_arrival_ns"] for c in CORNERS]))
    for name, _, _ in INTERFACES:
        order.append((f"{name} early clock to output",
                      [corners[c]["ports"][name]["outputs"]["output_early_ns"] for c in CORNERS]))
    for label, values in order:
        if None not in values and not values[0] > values[1] > values[2]:
            sys.exit(f"{label}: the fast view is not faster than the slow one "
                     f"({' / '.join(f'{v:.3f}' for v in values)} ns at {' / '.join(CORNERS)})")

    gds = Path(args.gds)
    if not gds.is_file():
        sys.exit(f"{gds}: no GDS")
    figures = {"layout": str(Path(args.def_file).parent), "gds_sha256": hashlib.sha256(gds.read_bytes()).hexdigest(),
               "die_um": layout["die_um"], "lef_size_um": lef["size_um"],
               "obstruction_layers": lef["obstruction_layers"], "topmetal2_shapes": layout["topmetal2_shapes"],
               "pin_groups": pin_groups(layout), "signal_pins": len(layout["pins"]),
               "supplies": supply_stripes(layout), "cells": cell_counts(args.netlist), "corners": corners}
    Path(args.output).write_text(json.dumps(figures, indent=1) + "\n")


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def ns(value):
    return "--" if value is None else f"{value:.3f}"


def um(value):
    return f"{value:,.2f}"


def table(header, rows):
    widths = [max(len(str(c)) for c in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * w for w in widths)
    line = lambda cells: "  ".join(str(c).ljust(w) for c, w in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(r) for r in rows] + [rule]) + "\n"


def stamp(*layouts):
    return f".. Written by make handoff (scripts/handoff_figures.py) from {' and '.join(layouts)}.\n\n"


def paragraph(text):
    return textwrap.fill(text, 78) + "\n\n"


def pins_rst(figures):
    x0, y0, x1, y1 = figures["die_um"]
    text = stamp(figures["layout"])
    text += paragraph(f"The layout in ``{figures['layout']}`` is {um(x1 - x0)} um wide and {um(y1 - y0)} um tall "
             f"({(x1 - x0) * (y1 - y0) / 1e6:.3f} mm2), and its LEF view gives {um(figures['lef_size_um'][0])} "
             f"by {um(figures['lef_size_um'][1])} um. It has {figures['signal_pins']} signal pins, placed as "
             f"listed below. Positions are pin centres along the edge, from the west end of the north and "
             f"south edges and from the south end of the west and east edges.")
    rows = [[f"``{r['pins']}``", r["direction"], r["side"], r["layer"], r["count"], um(r["from_um"]), um(r["to_um"])]
            for r in figures["pin_groups"]]
    return text + table(["Pins", "Dir", "Side", "Layer", "Count", "From (um)", "To (um)"], rows)


def supply_rst(figures):
    text = stamp(figures["layout"])
    text += paragraph(f"The supply pins of ``{figures['layout']}`` are the stripes listed below. Each stripe is a pin "
             f"over its full length, and the positions are stripe centres from the west edge.")
    rows = [[f"``{r['net']}``", r["layer"], r["direction"], r["stripes"], um(r["width_um"]),
             um(r["pitch_um"]) if r["pitch_um"] else "--", um(r["first_um"]), um(r["last_um"]), um(r["length_um"])]
            for r in figures["supplies"]]
    text += table(["Net", "Layer", "Direction", "Stripes", "Width (um)", "Pitch (um)", "First (um)", "Last (um)",
                   "Length (um)"], rows)
    layers = figures["obstruction_layers"]
    return text + "\n" + paragraph(f"The obstructions of the LEF view cover {', '.join(layers[:-1])} and {layers[-1]}. "
                                    f"The layout has {figures['topmetal2_shapes']} shapes on TopMetal2.").rstrip() + "\n"



def timing_rst(figures):
    corners = figures["corners"]
    names = " / ".join(CORNERS)
    text = stamp(figures["layout"])
    text += paragraph(f"The clock figures below are read from the Liberty views of ``{figures['layout']}`` "
             f"({names}: " + ", ".join(f"{corners[c]['voltage']:g} V {corners[c]['temperature']:g} C" for c in CORNERS)
             + "). The mean arrival is taken over the registers' clock pins, and the tree paths are the views' "
             "shortest and longest, at an ideal edge on the clock pin.")
    rows = []
    for clock in CLOCKS:
        for label, key in (("mean arrival", "mean_arrival_ns"), ("shortest tree path", "tree_min_ns"),
                           ("longest tree path", "tree_max_ns")):
            rows.append([f"``{clock}``", label, " / ".join(ns(corners[c]["clocks"][clock][key]) for c in CORNERS)])
    text += table(["Clock", "Figure", f"ns ({names})"], rows)

    text += "\n" + paragraph("The port figures below hold for the worst bit of each group at an ideal edge on the clock pin and, "
             f"for outputs, a load of {OUTPUT_LOAD_PF * 1000:g} fF. Setup and hold are required at the pin, and "
             "the clock-to-output times are counted from the clock pin.")
    rows = []
    for name, clock, _ in INTERFACES:
        fig = lambda c, side, key: corners[c]["ports"][name][side][key]
        for label, side, key in (("setup", "inputs", "setup_ns"), ("hold", "inputs", "hold_ns"),
                                 ("clock to output, late", "outputs", "output_late_ns"),
                                 ("clock to output, early", "outputs", "output_early_ns")):
            values = [fig(c, side, key) for c in CORNERS]
            if all(v is None for v in values):
                continue
            rows.append([name, f"``{clock}``", label, " / ".join(ns(v) for v in values)])
    return text + table(["Ports", "Clock", "Figure", f"ns ({names})"], rows)


def revisions_rst(base, later, block):
    text = stamp(base["layout"], *[f["layout"] for f in later])
    names = [base["layout"]] + [f["layout"] for f in later]
    text += paragraph("The figures below compare " + ", ".join(f"``{n}``" for n in names[:-1])
                      + f" and ``{names[-1]}``." if later else
                      f"The figures below are those of ``{base['layout']}`` alone.")

    def same(key):
        return ["same" if f[key] == base[key] else "differs" for f in later]

    rows = [["die", f"{um(base['die_um'][2])} x {um(base['die_um'][3])} um", *same("die_um")],
            ["signal pins, sides and places", f"{base['signal_pins']}", *same("pin_groups")],
            ["supply stripes", f"{sum(r['stripes'] for r in base['supplies'])}", *same("supplies")]]
    for key, label in (("instances", "instances"), ("delay_cells", "delay cells"), ("buffers", "buffers and inverters"),
                       ("flops", "flops"), ("srams", "SRAMs")):
        rows.append([label, *[f"{f['cells'][key]:,}" for f in [base, *later]]])
    for corner in ("slow", "fast"):
        for clock in CLOCKS:
            key = lambda f: f["corners"][corner]["clocks"][clock]["mean_arrival_ns"]
            rows.append([f"``{clock}`` mean arrival, {corner} (ns)", *[ns(key(f)) for f in [base, *later]]])
    for name in ("scheduler link", "AHB-Lite"):
        key = lambda f: f["corners"]["fast"]["ports"][name]["inputs"]["hold_ns"]
        rows.append([f"{name} input hold, fast (ns)", *[ns(key(f)) for f in [base, *later]]])
        key = lambda f: f["corners"]["fast"]["ports"][name]["outputs"]["output_early_ns"]
        rows.append([f"{name} early clock to output, fast (ns)", *[ns(key(f)) for f in [base, *later]]])
    names = [block, *[r for r in ("hts_eco", "hts_meco")][:len(later)]]
    text += table(["Figure", *names], rows) + "\n"
    text += paragraph("The SHA-256 of each revision's GDS is listed below, so that a rebuild of a release can be "
                      "compared with the files that were handed over.")
    return text + table(["Revision", "GDS SHA-256"], [[f"``{n}.gds``", f"``{f['gds_sha256']}``"]
                                                    for n, f in zip(names, [base, *later])])


def tables(args):
    base = json.loads(Path(args.base).read_text())
    later = [json.loads(Path(path).read_text()) for path in (args.eco, args.meco) if path]
    if args.meco and not args.eco:
        raise SystemExit("handoff_figures: --meco needs --eco")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "pins.rst").write_text(pins_rst(base))
    (out / "supply.rst").write_text(supply_rst(base))
    (out / "timing.rst").write_text(timing_rst(base))
    # A block without later revisions gets no pages for them.
    pages = zip(("timing_eco.rst", "timing_meco.rst"), later + [None, None]) if args.name == "hts" else []
    for name, figures in pages:
        if figures:
            (out / name).write_text(timing_rst(figures))
        else:
            (out / name).write_text(stamp(base["layout"]) + paragraph(
                f"The clock and port figures of this revision are written here by ``make handoff`` once its "
                "layout is built.").rstrip() + "\n")
    (out / "revisions.rst").write_text(revisions_rst(base, later, args.name))


# ----------------------------------------------------------------------------
# Wrapper
# ----------------------------------------------------------------------------

def wrapper(args):
    """A flop on every signal pin of the block, for timing its views alone."""
    lef = Path(args.lef).read_text()
    pins = re.findall(r"^\s*PIN (\S+)\s+DIRECTION (\w+) ;\s+USE SIGNAL", lef, re.M)
    clocks = {f"{clock}" for clock in CLOCKS}
    fabric = {p for _, clock, ports in INTERFACES if clock == "hclk" for p in ports} | {"scan_in[7]", "scan_out[7]"}
    buses = {}
    for name, _ in pins:
        buses.setdefault(base_name(name), []).append(bit_index(name))
    wire = lambda pin: "w_" + re.sub(r"\W", "_", pin)
    lines = ["module hts_wrapper (clk, hclk, d, q);", "  input clk, hclk;",
             f"  input [{len(pins) - 1}:0] d;", f"  output [{len(pins) - 1}:0] q;"]
    lines += [f"  wire {wire(name)};" for name, _ in pins if name not in clocks]
    for number, (name, direction) in enumerate(pins):
        if name in clocks:
            continue
        clock = "hclk" if name in fabric or base_name(name) in fabric else "clk"
        if direction == "INPUT":
            lines.append(f"  sg13g2_dfrbpq_1 launch_{clock}_{number} (.CLK({clock}), .D(d[{number}]), .RESET_B(1'b1), .Q({wire(name)}));")
        else:
            lines.append(f"  sg13g2_dfrbpq_1 capture_{clock}_{number} (.CLK({clock}), .D({wire(name)}), .RESET_B(1'b1), .Q(q[{number}]));")
    connections = []
    for bus, bits in buses.items():
        if bus in clocks:
            connections.append(f".{bus}({bus})")
        elif bits == [None]:
            connections.append(f".{bus}({wire(bus)})")
        else:
            connections.append(f".{bus}({{" + ", ".join(wire(f"{bus}[{i}]") for i in sorted(bits, reverse=True)) + "})")
    macro = re.search(r"^MACRO (\S+)", lef, re.M).group(1)
    lines.append(f"  {macro} u_block (" + ",\n    ".join(connections) + ");")
    lines.append("endmodule")
    Path(args.output).write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
measuring = commands.add_parser("measure")
measuring.add_argument("--def", dest="def_file", required=True)
measuring.add_argument("--lef", required=True)
measuring.add_argument("--netlist", required=True)
measuring.add_argument("--gds", required=True)
measuring.add_argument("--lib", action="append", required=True, help="CORNER=FILE")
measuring.add_argument("-o", "--output", required=True)
tabling = commands.add_parser("tables")
tabling.add_argument("--base", required=True)
tabling.add_argument("--name", default="hts", help="the base layout's block")
tabling.add_argument("--eco")
tabling.add_argument("--meco")
tabling.add_argument("--out", required=True)
wrapping = commands.add_parser("wrapper")
wrapping.add_argument("--lef", required=True)
wrapping.add_argument("-o", "--output", required=True)
args = parser.parse_args()

if args.command == "measure":
    measure(args)
elif args.command == "wrapper":
    wrapper(args)
else:
    tables(args)
