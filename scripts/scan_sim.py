#!/usr/bin/env python3
# ============================================================================
# scan_sim.py  Scan shift simulation through every chain
# ============================================================================

import argparse
import os
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from scan_chains import Netlist, NetlistError, trace_all
from simulation import CheckError, cell_models, run

CHAINS = 8
TESTBENCH = Path(__file__).resolve().parent / "scan_shift_tb.sv"
RESULT = re.compile(r"^chain (\d+)  length (\d+)  arrival (-?\d+)  mismatches (\d+)  unknown (\d+)  moves (\d+)$")


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a layout.")
    parser.add_argument("--def", dest="layout", required=True, help="placed or routed DEF")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--netlist-cmd", required=True, help="writes NETLIST_OUT from NETLIST_DEF")
    parser.add_argument("--sim-cmd", required=True, help="simulates the file list FILES.f in the work folder")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macro-models", nargs="*", default=[])
    parser.add_argument("--edit", help="command run as EDIT IN OUT on the netlist before the check")
    args = parser.parse_args()

    start = time.monotonic()
    try:
        verdict = check(args)
    except (CheckError, NetlistError, OSError, ValueError) as error:
        print(f"scan-sim: {error}")
        verdict = False
    print(f"scan-sim: {time.monotonic() - start:.1f} s")
    print("scan-sim: PASS" if verdict else "scan-sim: FAIL")
    return 0 if verdict else 1


def check(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Netlist
    layout = Path(args.layout)
    if not layout.is_file():
        raise CheckError(f"layout {layout} is missing")
    netlist = out / "netlist.v"
    netlist.unlink(missing_ok=True)
    environment = dict(os.environ, NETLIST_DEF=str(layout), NETLIST_OUT=str(netlist))
    if run(args.netlist_cmd, out / "netlist.log", 45, environment) != 0 or not netlist.is_file():
        raise CheckError(f"no netlist written from {layout}")

    if args.edit:
        edited = out / "netlist_edited.v"
        if run(f"{args.edit} {netlist} {edited}", out / "edit.log", 30) != 0:
            raise CheckError("the netlist edit failed")
        netlist = edited

    # Chains
    chains = trace_all(Netlist(netlist), CHAINS)
    for chain, (flops, inverted) in enumerate(chains):
        print(f"traced: chain {chain}  {len(flops)} flops{'  inverted' if inverted else ''}")

    # Simulation
    models, delayed = cell_models(args.cells, out / "cells")
    print(f"models: {delayed} flop and latch outputs delayed in {models[1]}")
    files = out / "files.f"
    with open(files, "w") as listing:
        for chain, (flops, inverted) in enumerate(chains):
            listing.write(f"+length{chain}={len(flops)}\n+inverted{chain}={int(inverted)}\n")
        for path in [TESTBENCH, netlist, *models, *args.macro_models]:
            listing.write(f"{Path(path).resolve()}\n")
    log = out / "sim.log"
    status = run(args.sim_cmd, log, 60)

    # Results
    results = {}
    verdict_line = None
    for line in log.read_text(errors="replace").splitlines():
        match = RESULT.match(line.strip())
        if match:
            results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
        if "SCAN SHIFT PASS" in line or "SCAN SHIFT FAIL" in line:
            verdict_line = line.strip()

    passed = status == 0 and verdict_line == "SCAN SHIFT PASS"
    print()
    print(f"{'chain':>5}  {'traced':>6}  {'arrival':>7}  {'mismatches':>10}  {'unknown':>7}  {'held moves':>10}")
    for chain, (flops, _) in enumerate(chains):
        if chain not in results:
            print(f"{chain:>5}  {len(flops):>6}  no result")
            passed = False
            continue
        length, arrival, mismatches, unknowns, moves = results[chain]
        good = length == len(flops) and arrival == len(flops) and mismatches == 0 and unknowns == 0 and moves == 0
        passed = passed and good
        print(f"{chain:>5}  {len(flops):>6}  {arrival:>7}  {mismatches:>10}  {unknowns:>7}  {moves:>10}"
              + ("" if good else "  FAIL"))
    print()
    if status != 0:
        print(f"scan-sim: the simulator exited with {status}")
    if verdict_line is None:
        print("scan-sim: the testbench gave no verdict")
        for line in log.read_text(errors="replace").splitlines()[-10:]:
            print(f"     {line}")
    return passed


if __name__ == "__main__":
    sys.exit(main())
