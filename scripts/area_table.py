#!/usr/bin/env python3
# ============================================================================
# area_table.py  Standard-cell area by unit and cell kind
# ============================================================================

import argparse
import re
import sys

from def_area import lef_sizes
from netlist_units import (ATTRIBUTION_RULE, NetlistError, attribute, check_cells, read_liberty, read_netlist,
                           unit_order)

KINDS = ["flops", "clock gates", "adders", "multiplexers", "buffers", "other logic"]
TWINS = "scan twins"

SUM_CELLS = {"xor2", "xnor2"}
CARRY_CELLS = {"a21o", "a21oi", "o21ai"}
SELECT_CELLS = {"mux2", "mux4", "a22oi", "a221oi"}
BUFFER_CELLS = re.compile(r"^(buf|inv|dlygate\w*)$")

KIND_RULE = (
    "Flops and clock gates are the Liberty's ff and integrated clock gate cells. Adders are every xor2 "
    "and xnor2 cell and the a21o, a21oi and o21ai cells whose output drives an xor2 or xnor2 input, "
    "directly or through other such carry cells. Multiplexers are every mux2, mux4, a22oi and a221oi "
    "cell. Buffers are the buf, inv and delay cells. The scan twin column is the twin's LEF area less "
    "the flop's for every flop, as the floorplan counts it, and is not part of the total.")


def base_name(cell):
    return re.sub(r"_\d+$", "", re.sub(r"^sg13g2_", "", cell))


def scan_twins(path):
    text = open(path).read()
    block = re.search(r"^set scan_twin \{(.*?)\}", text, re.M | re.S)
    if not block:
        raise NetlistError(f"{path}: no scan_twin list")
    words = block.group(1).split()
    if not words or len(words) % 2:
        raise NetlistError(f"{path}: scan_twin list is not in pairs")
    return dict(zip(words[0::2], words[1::2]))


def carry_cells(netlist, liberty):
    sums = set()
    carries = {}
    following = {}
    for index, instance in enumerate(netlist.instances):
        base = base_name(instance.cell)
        if base in SUM_CELLS:
            sums.add(index)
        elif base in CARRY_CELLS:
            carries[index] = instance
    loads = {}
    for index, instance in enumerate(netlist.instances):
        for pin, nets in instance.pins.items():
            if instance.cell in liberty and liberty[instance.cell].directions.get(pin) == "input":
                for net in nets:
                    if net is not None:
                        loads.setdefault(netlist.net(net), set()).add(index)
    for index, instance in carries.items():
        directions = liberty[instance.cell].directions
        following[index] = {load for pin, nets in instance.pins.items() if directions.get(pin) == "output"
                          for net in nets if net is not None for load in loads.get(netlist.net(net), ())}

    # Carry cells grow backwards from the sum cells until nothing changes.
    found = set()
    growing = True
    while growing:
        growing = False
        for index, reached in following.items():
            if index not in found and reached & (sums | found):
                found.add(index)
                growing = True
    return found


def area_split(netlist_path, liberty, sizes, blocks, twins):
    netlist = read_netlist(netlist_path)
    check_cells(netlist, liberty, blocks)
    units, _ = attribute(netlist, liberty)
    carries = carry_cells(netlist, liberty)

    table = {}
    flop_counts = {}
    macro_area = 0.0
    for index, instance in enumerate(netlist.instances):
        if instance.cell not in liberty:
            macro_area += sizes[instance.cell]
            continue
        cell = liberty[instance.cell]
        if instance.cell in blocks:
            macro_area += cell.area
            continue
        base = base_name(instance.cell)
        if cell.latch:
            raise NetlistError(f"{netlist_path}:{instance.line}: latch {instance.name} has no kind")
        if cell.flop:
            kind = "flops"
        elif cell.clock_gate:
            kind = "clock gates"
        elif base in SUM_CELLS or index in carries:
            kind = "adders"
        elif base in SELECT_CELLS:
            kind = "multiplexers"
        elif BUFFER_CELLS.match(base):
            kind = "buffers"
        else:
            kind = "other logic"
        row = table.setdefault(units[index], {})
        row[kind] = row.get(kind, 0.0) + cell.area
        if cell.flop:
            if instance.cell not in twins:
                raise NetlistError(f"{netlist_path}:{instance.line}: flop {instance.cell} has no scan twin")
            for name in (instance.cell, twins[instance.cell]):
                if name not in sizes:
                    raise NetlistError(f"no LEF size for {name}")
            row[TWINS] = row.get(TWINS, 0.0) + sizes[twins[instance.cell]] - sizes[instance.cell]
            flop_counts[units[index]] = flop_counts.get(units[index], 0) + 1
    return table, flop_counts, macro_area


def check_report(path, cell_area, macro_area):
    text = open(path).read()
    match = re.search(r"^area\s+([0-9.]+)\s*$", text, re.M)
    if not match:
        raise NetlistError(f"{path}: no area line")
    reported = float(match.group(1)) - macro_area
    if abs(reported - cell_area) >= 0.5:
        raise NetlistError(f"standard-cell area {cell_area:.3f} um2 against {reported:.3f} um2 "
                           f"in {path}")
    return reported


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def rst_table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule,
             "  ".join(f"{cell:<{widths[0]}}" if column == 0 else f"{cell:>{widths[column]}}"
                       for column, cell in enumerate(header)).rstrip(),
             rule]
    for row in rows:
        lines.append("  ".join(f"{cell:<{widths[0]}}" if column == 0 else f"{cell:>{widths[column]}}"
                               for column, cell in enumerate(row)).rstrip())
    lines += [rule, ""]
    return "\n".join(lines)


def number(value, signed=False):
    if signed:
        return f"{value:+,.0f}" if round(value) else "0"
    return f"{value:,.0f}" if round(value) else "0"


def area_rows(table, flops, order, signed=False):
    rows = []
    totals = {kind: 0.0 for kind in KINDS + [TWINS]}
    total_flops = 0
    for unit in order + ["total"]:
        if unit == "total":
            split, count = totals, total_flops
        else:
            split, count = table.get(unit, {}), flops.get(unit, 0)
            for kind in totals:
                totals[kind] += split.get(kind, 0.0)
            total_flops += count
        cells = sum(split.get(kind, 0.0) for kind in KINDS)
        count_text = (f"{count:+,}" if count else "0") if signed else f"{count:,}"
        rows.append([unit, count_text] + [number(split.get(kind, 0.0), signed) for kind in KINDS]
                    + [number(cells, signed), number(split.get(TWINS, 0.0), signed)])
    return rows


HEADER = ["Unit", "Flops", "Flops um2", "Gates um2", "Adders um2", "Muxes um2", "Buffers um2", "Other um2",
          "Total um2", "Twins um2"]


def difference(new, old):
    result = {}
    for unit in set(new) | set(old):
        kinds = set(new.get(unit, {})) | set(old.get(unit, {}))
        result[unit] = {kind: new.get(unit, {}).get(kind, 0.0) - old.get(unit, {}).get(kind, 0.0) for kind in kinds}
    return result


def main():
    parser = argparse.ArgumentParser(description="Standard-cell area of synthesized netlists by unit and kind.")
    parser.add_argument("--run", nargs=3, action="append", required=True, metavar=("LABEL", "NETLIST", "REPORT"),
                        help="a netlist and the synthesis area report that it must match")
    parser.add_argument("--liberty", nargs="+", required=True, help="standard-cell and macro Liberty")
    parser.add_argument("--lef", nargs="+", required=True, help="standard-cell and macro LEF")
    parser.add_argument("--twins", required=True, help="flow script holding the scan_twin list")
    args = parser.parse_args()

    try:
        liberty = read_liberty(args.liberty)
        sizes, blocks = lef_sizes(args.lef)
        twins = scan_twins(args.twins)
        runs = []
        for label, netlist_path, report in args.run:
            table, flops, macro_area = area_split(netlist_path, liberty, sizes, blocks, twins)
            cell_area = sum(area for row in table.values() for kind, area in row.items() if kind != TWINS)
            reported = check_report(report, cell_area, macro_area)
            runs.append((label, netlist_path, table, flops, cell_area, reported))
    except (NetlistError, OSError) as error:
        sys.exit(f"area_table: {error}\narea_table: FAIL")

    order = unit_order([unit for _, _, table, _, _, _ in runs for unit in table])
    for label, netlist_path, table, flops, cell_area, reported in runs:
        print(f".. {label}: {netlist_path}, {cell_area:,.3f} um2 of standard cells, "
              f"{reported:,.3f} um2 by the synthesis report")
    print()
    for label, _, table, flops, _, _ in runs:
        print(rst_table(f"Standard-cell area of {label} as synthesized, in um2:", HEADER,
                        area_rows(table, flops, order)))
    for (old_label, _, old_table, old_flops, _, _), (new_label, _, new_table, new_flops, _, _) in zip(runs, runs[1:]):
        flops = {unit: new_flops.get(unit, 0) - old_flops.get(unit, 0) for unit in order}
        print(rst_table(f"Standard-cell area of {new_label} less {old_label}, in um2:", HEADER,
                        area_rows(difference(new_table, old_table), flops, order, signed=True)))
    print(f"Unit: {ATTRIBUTION_RULE}")
    print()
    print(f"Kind: {KIND_RULE}")


if __name__ == "__main__":
    main()
