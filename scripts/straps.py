#!/usr/bin/env python3
# ============================================================================
# straps.py  Revision straps of a Verilog netlist
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

BITS = 8

STRAP = re.compile(r"^\s*(\w+)\s+\\?((?:\S*\.)?u_revision\.u_bit(\d)\.(u_cell|u_tie_high|u_tie_low))\s*\((.*?)\);",
                   re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def fail(message):
    sys.exit(f"straps: {message}")


def find_straps(text):
    straps = {}
    for match in STRAP.finditer(text):
        bit = int(match.group(3))
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(5))}
        straps.setdefault(bit, {})[match.group(4)] = {"match": match, "pins": pins}

    for bit in range(BITS):
        cells = straps.get(bit, {})
        for cell in ("u_cell", "u_tie_high", "u_tie_low"):
            if cell not in cells:
                fail(f"bit {bit} has no {cell}")
    return straps


def tie_net(strap, bit, value):
    cell, pin = ("u_tie_high", "L_HI") if value else ("u_tie_low", "L_LO")
    net = strap[cell]["pins"].get(pin, "")
    if not net:
        fail(f"bit {bit}: {cell}/{pin} drives no net")
    return net


def read_revision(straps):
    revision = 0
    for bit in range(BITS):
        strap = straps[bit]
        source = strap["u_cell"]["pins"].get("A", "")
        if source == tie_net(strap, bit, 1):
            revision |= 1 << bit
        elif source != tie_net(strap, bit, 0):
            fail(f"bit {bit}: u_cell/A is on {source or 'no net'}, from neither tie")
    return revision


# Buffer inputs are replaced from the end of the text, so that the offsets
# of the straps still to be edited stay valid.
def set_revision(text, straps, revision):
    edits = []
    for bit in range(BITS):
        strap = straps[bit]
        net = tie_net(strap, bit, (revision >> bit) & 1)
        match = strap["u_cell"]["match"]
        # An escaped name ends at white space, so one is kept before the
        # closing parenthesis.
        if net.startswith("\\"):
            net += " "
        body, count = re.subn(r"\.A\(\s*(\\\S+\s|[^()\s]*)\s*\)", lambda _: f".A({net})", match.group(5), count=1)
        if count != 1:
            fail(f"bit {bit}: u_cell has no A pin")
        edits.append((match.start(5), match.end(5), body))

    for start, end, body in sorted(edits, reverse=True):
        text = text[:start] + body + text[end:]
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--set", type=lambda value: int(value, 0), metavar="REVISION")
    parser.add_argument("-o", "--output", type=Path)
    args = parser.parse_args()

    text = args.netlist.read_text()
    straps = find_straps(text)
    revision = read_revision(straps)
    print(f"{args.netlist}: revision 0x{revision:02x}")

    if args.set is None:
        return
    if not 0 <= args.set < 1 << BITS or args.output is None:
        fail("--set takes a revision from 0 to 0xff and needs -o")

    text = set_revision(text, straps, args.set)
    written = read_revision(find_straps(text))
    if written != args.set:
        fail(f"{args.output} reads 0x{written:02x} after the edit")
    args.output.write_text(text)
    print(f"{args.output}: revision 0x{written:02x}")


if __name__ == "__main__":
    main()
