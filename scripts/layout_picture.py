#!/usr/bin/env python3
# ============================================================================
# layout_picture.py  Routed layout picture with SRAMs, spares and straps
# ============================================================================

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lyt", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="technology and standard cell LEF")
parser.add_argument("--macro-lef", nargs="+", required=True)
parser.add_argument("--height", type=int, default=1000)
parser.add_argument("-o", "--out", required=True)
args = parser.parse_args()


def fail(message):
    sys.exit(f"layout_picture: {message}")


for path in [args.def_file, args.lyt] + args.lef + args.macro_lef:
    if not os.path.isfile(path):
        fail(f"no file {path}")

# ----------------------------------------------------------------------------
# DEF with its LEF views
# ----------------------------------------------------------------------------

# Special routing, pins, fill and obstructions are left unread, so the
# picture holds the signal wires alone.
technology = db.Technology()
technology.load(args.lyt)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in args.lef + args.macro_lef]
lefdef.map_file = os.path.join(os.path.dirname(os.path.abspath(args.lyt)), lefdef.map_file)
lefdef.read_lef_with_def = False
lefdef.produce_special_routing = False
lefdef.produce_fills = False
lefdef.produce_pins = False
lefdef.produce_lef_pins = False
lefdef.produce_labels = False
lefdef.produce_lef_labels = False
lefdef.produce_obstructions = False
lefdef.produce_blockages = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False

source = db.Layout()
source.read(args.def_file, options)
source_top = source.top_cell()
die = source_top.dbbox()

# The cells come out of the reader empty, as pins and obstructions are not
# read, so their outlines are taken from the LEF sizes.
def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = db.DBox(0, 0, float(words[1]), float(words[3]))
    return sizes


cell_sizes = lef_sizes(args.lef)
macro_sizes = lef_sizes(args.macro_lef)

# ----------------------------------------------------------------------------
# Picture layers
# ----------------------------------------------------------------------------

picture = db.Layout()
picture.dbu = source.dbu
top = picture.create_cell(source_top.name)

ROUTING = ["Metal2", "Metal3", "Metal4", "Metal5"]
routing_layers = {name: picture.layer(10 + number, 0) for number, name in enumerate(ROUTING)}
outline_layer = picture.layer(1, 0)
macro_layer = picture.layer(2, 0)
spare_layer = picture.layer(3, 0)
strap_layer = picture.layer(4, 0)
label_layer = picture.layer(5, 0)
legend_layer = picture.layer(6, 0)

top.shapes(outline_layer).insert(die)

# ----------------------------------------------------------------------------
# Signal wires
# ----------------------------------------------------------------------------

# The map file gives every routing purpose of a metal one layer, named by
# the metal and its purposes (Metal2.NET/PIN/SPNET/...).
wires = 0
for index in source.layer_indexes():
    name = source.get_info(index).name
    metal, _, purposes = name.partition(".")
    if metal in routing_layers and "NET" in purposes.split("/"):
        shapes = source_top.shapes(index)
        top.shapes(routing_layers[metal]).insert(shapes)
        wires += shapes.size()
if wires == 0:
    fail(f"no signal wires on {', '.join(ROUTING)} in {args.def_file}")

# ----------------------------------------------------------------------------
# Macros, spare groups and straps
# ----------------------------------------------------------------------------

name_key = lefdef.instance_property_name
macros = []
spare_groups = {}
straps = db.DBox()
strap_cells = 0
for instance in source_top.each_inst():
    name = instance.property(name_key)
    if name is None:
        continue
    master = instance.cell.name
    if master in macro_sizes:
        macros.append((name, instance.dcplx_trans * macro_sizes[master]))
        continue
    box = instance.dcplx_trans * cell_sizes.get(master, db.DBox())
    spare = re.fullmatch(r"spare_(.+)_([a-z][a-z0-9]*)_(\d+)", name)
    if spare:
        group = spare.group(1)
        spare_groups[group] = spare_groups.get(group, db.DBox()) + box
    elif re.match(r"u_ahb\.u_revision\.u_bit\d+\.", name):
        straps += box
        strap_cells += 1
if not macros:
    fail(f"no instance of {', '.join(sorted(macro_sizes))} in {args.def_file}")

for name, box in macros:
    top.shapes(macro_layer).insert(box)

# A spare group is about 37 by 23 um, a few pixels in the picture, so its
# marker is grown to at least 36 um each way.
MARKER = 36.0


def marker(box):
    grow_x = max(0.0, MARKER - box.width()) / 2
    grow_y = max(0.0, MARKER - box.height()) / 2
    return box.enlarged(grow_x, grow_y)


for box in spare_groups.values():
    top.shapes(spare_layer).insert(marker(box))
if not straps.empty():
    top.shapes(strap_layer).insert(marker(straps))

# ----------------------------------------------------------------------------
# Macro labels
# ----------------------------------------------------------------------------

# Labels are drawn as polygons, because the viewer's own text does not
# scale with the picture.
font = db.TextGenerator.default_generator()


def text_region(text, height):
    return font.text(text, picture.dbu, height / font.dheight())


def short_name(instance):
    parts = [re.sub(r"^[gu]_", "", part) for part in instance.split(".")[:-1]]
    parts = [re.sub(r"\[(\d+)\]$", r"\1", part) for part in parts if part != "qbank"]
    parts[0] = re.sub(r"(?<=.)bank$", "", parts[0])
    return [parts[0], " ".join(parts[1:]).replace("_", " ")]


# One text height for every macro, the largest at which both lines of each
# label fit its box, up to LABEL_HEIGHT.
LABEL_HEIGHT = 60.0
LINE_GAP = 0.35

labels = []
text_height = LABEL_HEIGHT
for name, box in macros:
    lines = short_name(name)
    upright = box.height() > box.width()
    across, along = (box.width(), box.height()) if upright else (box.height(), box.width())
    widest = max(text_region(line, 1.0).bbox().width() for line in lines) * picture.dbu
    text_height = min(text_height, 0.8 * across / (len(lines) + LINE_GAP * (len(lines) - 1)),
                      0.9 * along / widest)
    labels.append((lines, box, upright))

for lines, box, upright in labels:
    rotation = 1 if upright else 0
    pitch = text_height * (1 + LINE_GAP)
    for number, line in enumerate(lines):
        region = text_region(line, text_height)
        text_box = region.bbox().to_dtype(picture.dbu)
        offset = (number - (len(lines) - 1) / 2) * pitch
        # Upright macros read from bottom to top, the first line on the left.
        centre = db.DPoint(box.center().x + offset, box.center().y) if upright \
            else db.DPoint(box.center().x, box.center().y - offset)
        place = db.DCplxTrans(1.0, 90.0 * rotation, False, centre - db.DPoint()) * \
            db.DCplxTrans(db.DPoint() - text_box.center())
        top.shapes(label_layer).insert(region.transformed(place.to_itrans(picture.dbu)))

# ----------------------------------------------------------------------------
# Legend
# ----------------------------------------------------------------------------

legend_height = 0.55 * LABEL_HEIGHT
legend_top = die.bottom - 1.2 * legend_height
legend_entries = [(macro_layer, f"SRAM macro ({len(macros)})")]
if spare_groups:
    legend_entries.append((spare_layer, f"spare cell group ({len(spare_groups)})"))
if strap_cells:
    legend_entries.append((strap_layer, "revision straps"))
legend_entries.append((routing_layers["Metal3"], "signal wires, Metal2 to Metal5"))
column_width = die.width() / 2
for number, (layer, text) in enumerate(legend_entries):
    x = die.left + (number % 2) * column_width
    y = legend_top - (number // 2) * 2.0 * legend_height
    swatch = db.DBox(x, y - legend_height, x + 1.6 * legend_height, y)
    top.shapes(layer).insert(swatch)
    region = text_region(text, legend_height)
    corner = region.bbox().to_dtype(picture.dbu).p1
    shift = db.DPoint(swatch.right + 0.6 * legend_height, swatch.bottom) - corner
    top.shapes(legend_layer).insert(region.transformed(db.DCplxTrans(shift).to_itrans(picture.dbu)))

# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.cellview(index).cell = view.cellview(index).layout().top_cell()

# Dither pattern 0 is solid and 1 is hollow. Layers later in the list are
# drawn over earlier ones.
STYLES = [
    (routing_layers["Metal2"], 0xb4c6dc, 0xb4c6dc, 0, 1),
    (routing_layers["Metal3"], 0xc4d6b8, 0xc4d6b8, 0, 1),
    (routing_layers["Metal4"], 0xb4c6dc, 0xb4c6dc, 0, 1),
    (routing_layers["Metal5"], 0xc4d6b8, 0xc4d6b8, 0, 1),
    (outline_layer, 0x000000, 0x000000, 1, 2),
    (macro_layer, 0xeef2f8, 0x1f3f8f, 0, 3),
    (spare_layer, 0xf07800, 0x9a4a00, 0, 1),
    (strap_layer, 0xc000c0, 0x700070, 0, 1),
    (label_layer, 0x0f1f4f, 0x0f1f4f, 0, 1),
    (legend_layer, 0x000000, 0x000000, 0, 1),
]
for layer_index, fill, frame, dither, width in STYLES:
    properties = lay.LayerPropertiesNode()
    info = picture.get_info(layer_index)
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

margin = 0.03 * die.height()
frame = (die + top.dbbox()).enlarged(margin, margin)
width = round(args.height * frame.width() / frame.height())
view.save_image_with_options(args.out, width, args.height, 0, 2, 0, frame, False)

print(f"layout_picture: {args.out} ({width} x {args.height} px) with {len(macros)} macros, "
      f"{len(spare_groups)} spare groups, {strap_cells} strap cells and {wires} wires")
