#!/usr/bin/env python3
# ============================================================================
# power_split.py  Workload power of a sign-off run by kind and unit
# ============================================================================

import argparse
import csv
import json
import re
import sys
from pathlib import Path

from area_table import rst_table
from netlist_units import (ATTRIBUTION_RULE, NetlistError, attribute, check_cells, read_liberty, read_netlist,
                           unit_order)

# Kind of a cell, by its library name
SRAM_CELL = re.compile(r"^RM_IHPSG13_")
FLOP_CELL = re.compile(r"^sg13g2_(s?dfr|sdf|dfr)")
GATE_CELL = re.compile(r"^sg13g2_(s?lgcp)")

# Clock network cells by instance name: tree buffers, the SRAM tap and the
# delay buffers ahead of the register tree
CLOCK_NAME = re.compile(r"^(clkbuf|clkload|sram_tap|sram_leaf|clk_tap_delay)")

KINDS = ["SRAM", "flop", "clock network", "logic"]

# Sum of the instance table against the run's own figure
TOTAL_TOLERANCE_MW = 0.05


def kind_of(instance, cell):
    if SRAM_CELL.match(cell):
        return "SRAM"
    if FLOP_CELL.match(cell):
        return "flop"
    if GATE_CELL.match(cell) or CLOCK_NAME.match(instance):
        return "clock network"
    return "logic"


def split_run(run, liberty):
    report_path = run / "report.json"
    table_path = run / "power" / "instances.tsv"
    netlist_path = run / "layout" / "final.v"
    for path in (report_path, table_path, netlist_path):
        if not path.is_file():
            raise NetlistError(f"{path} is missing")

    figures = json.loads(report_path.read_text()).get("figures", {})
    if "power_mw" not in figures:
        raise NetlistError(f"{report_path} has no power figure")

    netlist = read_netlist(netlist_path)
    check_cells(netlist, liberty, {instance.cell for instance in netlist.instances if SRAM_CELL.match(instance.cell)})
    units, _ = attribute(netlist, liberty)
    unit_by_name = {instance.name: unit for instance, unit in zip(netlist.instances, units)}

    split = {}
    flops = {}
    gates = 0
    sram_rows = []
    total = 0.0
    with table_path.open() as handle:
        reader = csv.reader(handle, delimiter="\t")
        head = next(reader)
        if head[:2] != ["instance", "cell"] or head[-1] != "total_w":
            raise NetlistError(f"unexpected columns in {table_path}: {head}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(head):
                raise NetlistError(f"line {number} of {table_path} has {len(row)} fields")
            instance, cell = row[0], row[1]
            try:
                milliwatts = float(row[-1]) * 1e3
            except ValueError:
                raise NetlistError(f"line {number} of {table_path}: no power figure")
            total += milliwatts

            # Fill cells are left out of the netlist and draw nothing.
            if instance not in unit_by_name:
                if milliwatts != 0.0:
                    raise NetlistError(f"line {number} of {table_path}: {instance} draws power but is not "
                                       f"in {netlist_path}")
                continue
            unit = unit_by_name[instance]
            kind = kind_of(instance, cell)
            split.setdefault(unit, {})
            split[unit][kind] = split[unit].get(kind, 0.0) + milliwatts
            if kind == "flop":
                flops[unit] = flops.get(unit, 0) + 1
            if GATE_CELL.match(cell):
                gates += 1
            if kind == "SRAM":
                sram_rows.append((instance, cell, milliwatts))

    if abs(total - figures["power_mw"]) > TOTAL_TOLERANCE_MW:
        raise NetlistError(f"{table_path} adds up to {total:.3f} mW against {figures['power_mw']:.3f} mW "
                           f"in {report_path}")
    return {"figures": figures, "split": split, "flops": flops, "gates": gates, "sram": sram_rows, "total": total}


def print_run(label, run, result):
    figures = result["figures"]
    split, flops = result["split"], result["flops"]
    print(f"run {label} ({run})")
    print(f"power_mw {figures['power_mw']:.2f} (sum of instances {result['total']:.2f})")
    for key in ("macro_power_mw", "sequential_power_mw", "clock_power_mw", "combinational_power_mw"):
        print(f"{key:24s} {figures.get(key, float('nan')):8.2f}")
    print(f"clock gates {result['gates']}")
    print()
    print(f"{'unit':22s} {'total':>8s} {'SRAM':>8s} {'flops':>8s} {'count':>6s} {'clock':>8s} {'logic':>8s}")
    for unit in unit_order(split):
        row = split[unit]
        print(f"{unit:22s} {sum(row.values()):8.2f} {row.get('SRAM', 0.0):8.2f} {row.get('flop', 0.0):8.2f} "
              f"{flops.get(unit, 0):6d} {row.get('clock network', 0.0):8.2f} {row.get('logic', 0.0):8.2f}")
    print()
    for instance, cell, milliwatts in sorted(result["sram"]):
        print(f"{instance:48s} {cell:34s} {milliwatts:6.2f}")
    print()


# ----------------------------------------------------------------------------
# Comparison tables
# ----------------------------------------------------------------------------

def milliwatts(value, signed=False):
    if signed:
        return f"{value:+.2f}" if abs(value) >= 0.005 else "0.00"
    return f"{value:.2f}"


def print_comparison(results):
    labels = [label for label, _ in results]
    pairs = list(zip(results, results[1:]))
    order = unit_order([unit for _, result in results for unit in result["split"]])

    def unit_total(result, unit):
        return sum(result["split"].get(unit, {}).values())

    def kind_total(result, kind):
        return sum(row.get(kind, 0.0) for row in result["split"].values())

    difference_heads = [f"{new} - {old}" for (old, _), (new, _) in pairs]
    header = ["Unit"] + [f"{label} mW" for label in labels] + [f"{head} mW" for head in difference_heads]
    rows = []
    for unit in order + ["total"]:
        values = [result["total"] if unit == "total" else unit_total(result, unit) for _, result in results]
        rows.append([unit] + [milliwatts(value) for value in values]
                    + [milliwatts(new - old, True) for old, new in zip(values, values[1:])])
    print(rst_table("Workload power by unit:", header, rows))

    header = ["Kind"] + header[1:]
    rows = []
    for kind in KINDS + ["total"]:
        values = [result["total"] if kind == "total" else kind_total(result, kind) for _, result in results]
        rows.append([kind] + [milliwatts(value) for value in values]
                    + [milliwatts(new - old, True) for old, new in zip(values, values[1:])])
    print(rst_table("Workload power by kind:", header, rows))

    for (old_label, old), (new_label, new) in pairs:
        header = ["Unit"] + [f"{kind} mW" for kind in KINDS] + ["total mW", "flops"]
        rows = []
        for unit in order + ["total"]:
            if unit == "total":
                values = [kind_total(new, kind) - kind_total(old, kind) for kind in KINDS]
                count = sum(new["flops"].values()) - sum(old["flops"].values())
            else:
                values = [new["split"].get(unit, {}).get(kind, 0.0) - old["split"].get(unit, {}).get(kind, 0.0)
                          for kind in KINDS]
                count = new["flops"].get(unit, 0) - old["flops"].get(unit, 0)
            rows.append([unit] + [milliwatts(value, True) for value in values]
                        + [milliwatts(sum(values), True), f"{count:+d}" if count else "0"])
        print(rst_table(f"Change of workload power from {old_label} to {new_label} by unit and kind:", header, rows))
    print(f"Unit: {ATTRIBUTION_RULE}")
    print()


def main():
    parser = argparse.ArgumentParser(description="Split a sign-off run's workload power by kind and unit.")
    parser.add_argument("runs", nargs="+", metavar="[LABEL=]RUN",
                        help="sign-off output folder (holds report.json, power/instances.tsv and layout/final.v)")
    parser.add_argument("--liberty", required=True, help="standard-cell Liberty, for pin directions")
    parser.add_argument("--csv", help="write the unit table of the first run here as well")
    parser.add_argument("--rst", action="store_true", help="print tables comparing the runs in order")
    args = parser.parse_args()

    try:
        liberty = read_liberty([args.liberty])
        results = []
        for argument in args.runs:
            label, _, folder = argument.rpartition("=")
            run = Path(folder)
            results.append((label or folder, run, split_run(run, liberty)))
    except (NetlistError, OSError) as error:
        sys.exit(f"power_split: {error}\npower_split: FAIL")

    if args.rst:
        print_comparison([(label, result) for label, _, result in results])
    else:
        for label, run, result in results:
            print_run(label, run, result)

    if args.csv:
        label, run, result = results[0]
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["unit", "total_mw", "sram_mw", "flop_mw", "flops", "clock_mw", "logic_mw"])
            for unit in unit_order(result["split"]):
                row = result["split"][unit]
                writer.writerow([unit, f"{sum(row.values()):.3f}", f"{row.get('SRAM', 0.0):.3f}",
                                 f"{row.get('flop', 0.0):.3f}", result["flops"].get(unit, 0),
                                 f"{row.get('clock network', 0.0):.3f}", f"{row.get('logic', 0.0):.3f}"])


if __name__ == "__main__":
    main()
