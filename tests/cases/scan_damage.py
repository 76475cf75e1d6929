#!/usr/bin/env python3
# ============================================================================
# scan_damage.py  Damaged copies of a stitched netlist for scan-sim
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))

from scan_chains import Netlist, trace_all

INSTANCE = re.compile(r"(\n\s*\S+\s+)(\S+)(\s*\()([^;]*)(;)")


def reconnect(text, edits):
    """Text with the given pins of the given instances moved to other nets."""
    done = set()

    def edit(match):
        name = match.group(2)
        if name not in edits:
            return match.group(0)
        body = match.group(4)
        for pin, net in edits[name].items():
            body, count = re.subn(r"\." + pin + r"\([^()]*\)", lambda _: f".{pin}({net} )", body)
            if count != 1:
                sys.exit(f"scan_damage: pin {pin} of {name} not found")
        done.add(name)
        return match.group(1) + name + match.group(3) + body + match.group(5)

    text = INSTANCE.sub(edit, text)
    if done != set(edits):
        sys.exit(f"scan_damage: instances not found: {', '.join(sorted(set(edits) - done)[:3])}")
    return text


def direct_position(netlist, flops, start):
    """First position from start whose flop drives the next scan input unbuffered."""
    for position in range(start, len(flops) - 1):
        here, after = netlist.instances[flops[position]][1], netlist.instances[flops[position + 1]][1]
        if netlist.net(after["SCD"]) == netlist.net(here["Q"]):
            return position
    sys.exit("scan_damage: no unbuffered link found")


def main():
    parser = argparse.ArgumentParser(description="Write a netlist with one scan fault.")
    parser.add_argument("case", choices=["cut", "swap", "enable", "clock"])
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    netlist = Netlist(args.source)
    chains = [flops for flops, _ in trace_all(netlist, 8)]
    pins = lambda name: netlist.instances[name][1]
    edits = {}

    # Chain 3 loses the link into its middle flop.
    if args.case == "cut":
        victim = chains[3][len(chains[3]) // 2]
        edits[victim] = {"SCD": "1'b0"}
        print(f"cut: scan input of {victim} tied low")

    # A core flop and a fabric flop trade places between chains 0 and 7, so
    # both chains keep their lengths but each crosses a clock domain.
    elif args.case == "swap":
        first = direct_position(netlist, chains[0], 100)
        second = direct_position(netlist, chains[7], 100)
        core, core_next = chains[0][first], chains[0][first + 1]
        fabric, fabric_next = chains[7][second], chains[7][second + 1]
        edits[core] = {"SCD": pins(fabric)["SCD"]}
        edits[fabric] = {"SCD": pins(core)["SCD"]}
        edits[core_next] = {"SCD": pins(fabric)["Q"]}
        edits[fabric_next] = {"SCD": pins(core)["Q"]}
        print(f"swap: {core} (chain 0, position {first}) and {fabric} (chain 7, position {second})")

    # One flop of chain 5 stays in capture while the others shift. Where
    # the stitch put a pipeline stage behind its own source, D equals the
    # scan input, so such a flop is passed over.
    elif args.case == "enable":
        victim = next(name for name in chains[5][len(chains[5]) // 2:]
                      if netlist.net(pins(name)["D"]) != netlist.net(pins(name)["SCD"]))
        edits[victim] = {"SCE": "1'b0"}
        print(f"enable: scan enable of {victim} tied low")

    # Every flop of chain 7 is clocked by clk in place of hclk.
    elif args.case == "clock":
        for name in chains[7]:
            edits[name] = {"CLK": "clk"}
        print(f"clock: {len(chains[7])} flops of chain 7 moved to clk")

    text = reconnect(Path(args.source).read_text(), edits)
    Path(args.target).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
