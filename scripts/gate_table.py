#!/usr/bin/env python3
# ============================================================================
# gate_table.py  Clock gates, their flops and closed share
# ============================================================================

import argparse
import re
import sys
from collections import OrderedDict

GATE_CELL = "sg13g2_slgcp_1"
FLOP_CELL = re.compile(r"^sg13g2_s?dfr")

# One cell instance of a flat netlist: cell name, instance name, connections
INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]]+)\s*\)")

# One line of the sign-off activity file: pin, toggles per second, duty
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description="List each clock gate with its flops and the share of cycles it is closed.")
    parser.add_argument("netlist", help="synthesized netlist, before the clock tree")
    parser.add_argument("activity", help="activity file of a sign-off run's power check")
    parser.add_argument("--clock", default="clk", help="free-running clock port of the gates")
    args = parser.parse_args()

    text = open(args.netlist).read()
    gates = OrderedDict()
    loads = {}
    for cell, name, body in INSTANCE.findall(text):
        pins = {pin: plain(net) for pin, net in PIN.findall(body)}
        if cell == GATE_CELL:
            if "GCLK" not in pins:
                sys.exit(f"gate_table: gate {plain(name)} has no GCLK connection")
            gates[plain(name)] = pins["GCLK"]
        elif FLOP_CELL.match(cell) and "CLK" in pins:
            loads[pins["CLK"]] = loads.get(pins["CLK"], 0) + 1
    if not gates:
        sys.exit(f"gate_table: no {GATE_CELL} in {args.netlist}")

    activity = {}
    with open(args.activity) as handle:
        for number, line in enumerate(handle, start=1):
            line = line.strip()
            if not line:
                continue
            # The file ends in the loop that applies the values.
            if line.startswith("foreach "):
                break
            match = ACTIVITY.match(line)
            if not match:
                sys.exit(f"gate_table: line {number} of {args.activity} is not an activity")
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if args.clock not in activity:
        sys.exit(f"gate_table: no activity for the clock {args.clock}")
    clock_rate = activity[args.clock][0]

    print(f"{'gate':58s} {'flops':>5s} {'open':>6s} {'closed':>6s}")
    total_flops = 0
    weighted = 0.0
    for name, net in gates.items():
        pin = f"{name}.GCLK"
        if pin not in activity:
            sys.exit(f"gate_table: no activity for {pin}")
        share = activity[pin][0] / clock_rate
        flops = loads.get(net, 0)
        total_flops += flops
        weighted += flops * (1.0 - share)
        print(f"{name:58s} {flops:5d} {share:6.1%} {1.0 - share:6.1%}")
    print(f"{len(gates)} gates, {total_flops} flops behind them, {weighted / max(total_flops, 1):.1%} of their flop cycles closed")


if __name__ == "__main__":
    main()
