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

# Kind of a cell, by its library name
SRAM_CELL = re.compile(r"^RM_IHPSG13_")
FLOP_CELL = re.compile(r"^sg13g2_(s?dfr|sdf|dfr)")
GATE_CELL = re.compile(r"^sg13g2_(s?lgcp)")

# Clock network cells by instance name: tree buffers, the SRAM tap and the
# delay buffers ahead of the register tree
CLOCK_NAME = re.compile(r"^(clkbuf|clkload|sram_tap|sram_leaf|clk_tap_delay)")

UNITS = ["g_bank[0]", "g_bank[1]", "g_bank[2]", "g_bank[3]", "u_evcbank", "u_ports", "u_status",
         "u_front", "u_cfg", "u_cfg_cdc", "u_ahb", "u_sweep", "u_init", "u_reset_sync"]


def unit_of(instance):
    head = instance.split(".", 1)[0]
    if "." in instance and head in UNITS:
        return head
    if CLOCK_NAME.match(instance):
        return "clock tree"
    return "logic outside units"


def kind_of(instance, cell):
    if SRAM_CELL.match(cell):
        return "SRAM"
    if FLOP_CELL.match(cell):
        return "flop"
    if GATE_CELL.match(cell) or CLOCK_NAME.match(instance):
        return "clock network"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description="Split a sign-off run's workload power by kind and unit.")
    parser.add_argument("run", help="sign-off output folder (holds report.json and power/instances.tsv)")
    parser.add_argument("--csv", help="write the unit table here as well")
    args = parser.parse_args()

    run = Path(args.run)
    report_path = run / "report.json"
    table_path = run / "power" / "instances.tsv"
    for path in (report_path, table_path):
        if not path.is_file():
            sys.exit(f"power_split: {path} is missing")

    figures = json.loads(report_path.read_text()).get("figures", {})
    if "power_mw" not in figures:
        sys.exit(f"power_split: {report_path} has no power figure")

    units = {}
    kinds = {}
    flops = {}
    gates = 0
    sram_rows = []
    total = 0.0
    with table_path.open() as handle:
        reader = csv.reader(handle, delimiter="\t")
        head = next(reader)
        if head[:2] != ["instance", "cell"] or head[-1] != "total_w":
            sys.exit(f"power_split: unexpected columns in {table_path}: {head}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(head):
                sys.exit(f"power_split: line {number} of {table_path} has {len(row)} fields")
            instance, cell = row[0], row[1]
            try:
                watts = float(row[-1])
            except ValueError:
                sys.exit(f"power_split: line {number} of {table_path}: no power figure")
            milliwatts = watts * 1e3
            total += milliwatts
            unit = unit_of(instance)
            kind = kind_of(instance, cell)
            units.setdefault(unit, {})
            units[unit][kind] = units[unit].get(kind, 0.0) + milliwatts
            kinds[kind] = kinds.get(kind, 0.0) + milliwatts
            if kind == "flop":
                flops[unit] = flops.get(unit, 0) + 1
            if GATE_CELL.match(cell):
                gates += 1
            if kind == "SRAM":
                sram_rows.append((instance, cell, milliwatts))

    print(f"run {run}")
    print(f"power_mw {figures['power_mw']:.2f} (sum of instances {total:.2f})")
    for key in ("macro_power_mw", "sequential_power_mw", "clock_power_mw", "combinational_power_mw"):
        print(f"{key:24s} {figures.get(key, float('nan')):8.2f}")
    print(f"clock gates {gates}")
    print()
    print(f"{'unit':22s} {'total':>8s} {'SRAM':>8s} {'flops':>8s} {'count':>6s} {'clock':>8s} {'logic':>8s}")
    order = [unit for unit in UNITS if unit in units] + [unit for unit in ("clock tree", "logic outside units") if unit in units]
    rows = []
    for unit in order:
        split = units[unit]
        row = [unit, sum(split.values()), split.get("SRAM", 0.0), split.get("flop", 0.0), flops.get(unit, 0),
               split.get("clock network", 0.0), split.get("logic", 0.0)]
        rows.append(row)
        print(f"{row[0]:22s} {row[1]:8.2f} {row[2]:8.2f} {row[3]:8.2f} {row[4]:6d} {row[5]:8.2f} {row[6]:8.2f}")
    print()
    print(f"{'kind':22s} {'mW':>8s}")
    for kind in ("SRAM", "flop", "clock network", "logic"):
        print(f"{kind:22s} {kinds.get(kind, 0.0):8.2f}")
    print()
    for instance, cell, milliwatts in sorted(sram_rows):
        print(f"{instance:48s} {cell:34s} {milliwatts:6.2f}")

    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["unit", "total_mw", "sram_mw", "flop_mw", "flops", "clock_mw", "logic_mw"])
            for row in rows:
                writer.writerow([row[0]] + [f"{value:.3f}" if isinstance(value, float) else value for value in row[1:]])


if __name__ == "__main__":
    main()
