#!/usr/bin/env python3
# ============================================================================
# congestion_map.py  Picture of global-route congestion over the macros
# ============================================================================

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="LEF views of the macros")
parser.add_argument("--report", required=True, help="congestion report of the global router")
parser.add_argument("--width", type=int, default=480)
parser.add_argument("-o", dest="output", required=True)
args = parser.parse_args()

sizes = {}
for path in args.lef:
    macro = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif macro and words[:1] == ["SIZE"]:
            sizes[macro] = (float(words[1]), float(words[3]))

text = open(args.def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
outline_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
levels = [(1, layout.layer(10, 0)), (3, layout.layer(11, 0)), (6, layout.layer(12, 0))]

top.shapes(outline_layer).insert(db.DBox(*die))

macros = 0
for name, master, x, y, orient in re.findall(r"^\s+- (\S+) (\S+) \+ (?:FIXED|FIRM|PLACED) \( (\S+) (\S+) \) (\S+)", text, re.M):
    if master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = float(x) / units, float(y) / units
    top.shapes(macro_layer).insert(db.DBox(x, y, x + width, y + height))
    macros += 1
if macros == 0:
    sys.exit("congestion_map: no macro of the given views in the DEF")

# Each entry of the report is one gcell edge over its capacity, with the
# usage above capacity as its congestion.
entries = re.findall(r"congestion:(\d+)\s*\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)",
                     open(args.report).read())
for congestion, *box in entries:
    layer = [index for least, index in levels if int(congestion) >= least][-1]
    top.shapes(layer).insert(db.DBox(*[float(value) for value in box]))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
for layer_index, colour, dither in ((outline_layer, 0x000000, 1), (macro_layer, 0x808080, 2),
                                    (levels[0][1], 0xf0c000, 0), (levels[1][1], 0xff6000, 0),
                                    (levels[2][1], 0xd00000, 0)):
    properties = lay.LayerPropertiesNode()
    info = view.cellview(index).layout().get_info(layer_index)
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
height = int(args.width * (die[3] - die[1]) / (die[2] - die[0]))
view.save_image(args.output, args.width, height)
print(f"congestion_map: {len(entries)} gcell edges over capacity, {macros} macros, written to {args.output}")
