# ============================================================================
# def_area.py  Cell areas and core outline of a DEF
# ============================================================================

import re


class DefError(Exception):
    pass


def lef_sizes(paths):
    sizes, blocks = {}, set()
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = float(words[1]) * float(words[3])
            elif macro and words[:2] == ["CLASS", "BLOCK"]:
                blocks.add(macro)
    return sizes, blocks


def read(path, sizes):
    try:
        text = open(path).read()
    except OSError as error:
        raise DefError(f"{path}: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not rows or not section:
        raise DefError(f"{path}: no units, rows or components")
    scale = float(units.group(1))

    # The core is the outline of the rows, which span it from edge to edge.
    x_min = min(int(x) for x, *_ in rows)
    y_min = min(int(y) for _, y, *_ in rows)
    x_max = max(int(x) + (int(nx) - 1) * int(sx) for x, _, nx, _, sx, _ in rows)
    y_max = max(int(y) + (int(ny) - 1) * int(sy) for _, y, _, ny, _, sy in rows)
    site = re.search(r"^ROW \S+ (\S+)", text, re.M).group(1)
    site_width = int(rows[0][4]) / scale
    row_height = None
    heights = sorted({int(y) for _, y, *_ in rows})
    if len(heights) > 1:
        row_height = (heights[1] - heights[0]) / scale
    core = ((x_max - x_min) / scale + site_width, (y_max - y_min) / scale + (row_height or 0.0))

    cells = []
    entries = re.findall(r"^\s*- (\S+) (\S+)", section.group(2), re.M)
    if len(entries) != int(section.group(1)):
        raise DefError(f"{path}: {len(entries)} components read of {section.group(1)}")
    for name, master in entries:
        if master not in sizes:
            raise DefError(f"{path}: no LEF size for {master}")
        cells.append((name, master, sizes[master]))
    return {"core": core, "cells": cells, "site": site}
