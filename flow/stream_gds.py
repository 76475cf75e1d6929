# ============================================================================
# stream_gds.py  GDS of the routed DEF merged with cell layouts
# ============================================================================

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lyt", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--allow-empty", default="")
parser.add_argument("--top", default="hts")
parser.add_argument("-o", "--out", required=True)
args = parser.parse_args()

# ----------------------------------------------------------------------------
# DEF with its LEF views
# ----------------------------------------------------------------------------

# The LEF files and the layer map are given by absolute path, because the
# technology file would look for them beside the DEF and a DEF streamed from
# elsewhere then loses its vias with only a warning.
technology = db.Technology()
technology.load(args.lyt)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
lefdef.map_file = os.path.join(os.path.dirname(os.path.abspath(args.lyt)), lefdef.map_file)
lefdef.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"stream_gds: the DEF holds no cell {args.top}")

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

# Every cell but the top and the vias is emptied, so the layouts read next
# replace the LEF abstracts instead of adding to them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

for path in args.gds:
    layout.read(path)

# ----------------------------------------------------------------------------
# Top cell alone
# ----------------------------------------------------------------------------

result = db.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(args.top)
result_top.copy_tree(top)

# The SRAM layouts hold empty placeholder cells of their own, which the
# allowed pattern names.
empty = []
for cell in result.each_cell():
    if cell.cell_index() == result_top.cell_index() or not cell.is_empty():
        continue
    if args.allow_empty and re.fullmatch(args.allow_empty, cell.name):
        continue
    empty.append(cell.name)
if empty:
    sys.exit(f"stream_gds: no layout for {len(empty)} cells, e.g. {', '.join(sorted(empty)[:5])}")

# Polygons are split below 4,000 points, so no GDS record passes 32 kB,
# which some readers take as signed.
# The header's time stamps are left at zero, so that two builds of one
# commit give the same bytes.
save = db.SaveLayoutOptions()
save.gds2_max_vertex_count = 4000
save.gds2_write_timestamps = False
result.write(args.out, save)
print(f"stream_gds: {args.out} with {result.cells()} cells")
