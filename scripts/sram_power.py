#!/usr/bin/env python3
# ============================================================================
# sram_power.py  SRAM clock energy from pin duties and from accesses
# ============================================================================

import argparse
import json
import os
import re
import sys
from pathlib import Path

ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
WHEN_POWER = re.compile(r'when\s*:\s*"([^"]*)"\s*;\s*rise_power\s*\(\s*"?scalar"?\s*\)\s*\{\s*values\s*\(\s*"?([-0-9.eE]+)"?\s*\)', re.S)


def clock_states(liberty, pin):
    """Energy in pJ of each enable state at a rising edge of a clock pin."""
    text = Path(liberty).read_text()
    start = re.search(r"pin\s*\(\s*" + pin + r"\s*\)\s*\{", text)
    if not start:
        sys.exit(f"sram_power: no pin {pin} in {liberty}")
    body = text[start.end():]
    end = re.search(r"\n\s*(pin|bus)\s*\(", body)
    body = body[:end.start()] if end else body
    states = []
    for condition, energy in WHEN_POWER.findall(body):
        terms = {}
        for term in condition.replace(" ", "").split("&"):
            terms[term.lstrip("!").strip("()")] = not term.startswith("!")
        states.append((terms, float(energy)))
    if not states:
        sys.exit(f"sram_power: no state energies on {pin} in {liberty}")
    return states


def main():
    parser = argparse.ArgumentParser(description="SRAM clock energy of a workload, from independent pin duties and from the enables' own duties.")
    parser.add_argument("run", help="sign-off output folder")
    parser.add_argument("--liberty", nargs="+", required=True, help="typical Liberty of each SRAM")
    parser.add_argument("--clock-mhz", type=float, default=156.25, help="core clock of the run's workload")
    args = parser.parse_args()
    clock_hz = args.clock_mhz * 1e6

    run = Path(args.run)
    activity = {}
    with open(run / "activity" / "activity.tcl") as handle:
        for line in handle:
            match = ACTIVITY.match(line.strip())
            if match:
                activity[match.group(1).replace("\\", "")] = float(match.group(3))
    if not activity:
        sys.exit("sram_power: no activity read")

    libraries = {}
    for liberty in args.liberty:
        cell = re.search(r"(RM_IHPSG13_\w+?)_typ", os.path.basename(liberty))
        if not cell:
            sys.exit(f"sram_power: {liberty} names no SRAM at the typical corner")
        libraries[cell.group(1)] = liberty

    macros = []
    with open(run / "power" / "instances.tsv") as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[1] in libraries:
                macros.append((fields[0], fields[1]))
    if not macros:
        sys.exit("sram_power: no SRAM in the instance table")

    # The wrappers raise a read or write enable only with the memory enable,
    # and never both, so the states are exclusive and each has the duty of
    # its enable. Independent duties multiply instead.
    total_independent = 0.0
    total_exclusive = 0.0
    print(f"{'macro':48s} {'port':4s} {'independent':>11s} {'exclusive':>9s} mW")
    for instance, cell in sorted(macros):
        for port in ("A", "B"):
            pin = f"{port}_CLK"
            if f"{instance}.{pin}" not in activity:
                continue
            duty = {}
            for enable in ("MEN", "REN", "WEN"):
                key = f"{instance}.{port}_{enable}"
                if key not in activity:
                    sys.exit(f"sram_power: no activity for {key}")
                duty[enable] = activity[key]
            for enable in ("REN", "WEN"):
                if duty[enable] > duty["MEN"] + 1e-3:
                    sys.exit(f"sram_power: {instance} {port}_{enable} is high for longer than {port}_MEN, "
                             "so its states are not exclusive and this estimate does not apply")
            independent = 0.0
            exclusive = 0.0
            for terms, energy in clock_states(libraries[cell], pin):
                state = {name[len(port) + 1:]: high for name, high in terms.items()}
                product = 1.0
                for enable, high in state.items():
                    product *= duty[enable] if high else 1.0 - duty[enable]
                independent += energy * product
                if state.get("MEN") and state.get("REN") and not state.get("WEN"):
                    exclusive += energy * duty["REN"]
                elif state.get("MEN") and state.get("WEN") and not state.get("REN"):
                    exclusive += energy * duty["WEN"]
            independent *= clock_hz * 1e-9
            exclusive *= clock_hz * 1e-9
            total_independent += independent
            total_exclusive += exclusive
            print(f"{instance:48s} {port:4s} {independent:11.2f} {exclusive:9.2f}")
    print(f"{'all SRAM clock pins':53s} {total_independent:11.2f} {total_exclusive:9.2f}")
    print(f"access power that independent duties leave out: {total_exclusive - total_independent:.2f} mW")

    # The run's own power figure, with that access power added
    report = run / "report.json"
    if not report.is_file():
        sys.exit(f"sram_power: {report} is missing")
    power = json.loads(report.read_text()).get("figures", {}).get("power_mw")
    if power is None:
        sys.exit(f"sram_power: {report} gives no power_mw")
    print(f"workload power of the run:                 {power:.1f} mW")
    print(f"workload power from the enables' duties:   {power + total_exclusive - total_independent:.1f} mW")


if __name__ == "__main__":
    main()
