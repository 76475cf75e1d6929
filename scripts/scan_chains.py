#!/usr/bin/env python3
# ============================================================================
# scan_chains.py  Scan chains traced through a flat gate netlist
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{},;.=:#])
""", re.X | re.S)

# Cells that a scan path may pass through on pin A, and whether they invert
FOLLOWED = (
    ("sg13g2_buf_", False),
    ("sg13g2_dlygate", False),
    ("sg13g2_inv_", True),
)


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------------
# Reader
# ----------------------------------------------------------------------------

def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"line {line}: cannot read '{text[position:position + 20]}'")
        position = match.end()
        if match.lastgroup != "space":
            yield match.group()


class Netlist:
    """One flat module: its ports, its cell instances and its net aliases."""

    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.instances = {}
        self.loads = defaultdict(list)
        self.alias = {}
        self._read(list(tokens(Path(path).read_text())))

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def _read(self, words):
        modules = [i for i, word in enumerate(words) if word == "module"]
        if len(modules) != 1:
            raise NetlistError(f"{self.path}: {len(modules)} modules, one flat module expected")
        statements, current = [], []
        for word in words[modules[0]:]:
            current.append(word)
            if word == ";":
                statements.append(current)
                current = []
        if current[:1] != ["endmodule"]:
            raise NetlistError(f"{self.path}: module has no end")
        self.top = statements[0][1]

        assigns = []
        for statement in statements[1:]:
            head = statement[0]
            if head in ("input", "output", "inout"):
                self._declare(statement)
            elif head in ("wire", "supply0", "supply1", "tri"):
                continue
            elif head == "assign":
                assigns.append(statement)
            else:
                self._instance(statement)

        # An assign only renames a net, and every name points at the driver's.
        for statement in assigns:
            equal = statement.index("=")
            left = self._bits(statement[1:equal])
            right = self._bits(statement[equal + 1:-1])
            if len(left) != len(right):
                raise NetlistError(f"{self.path}: assign of unequal widths at {' '.join(statement[:4])}")
            for target, source in zip(left, right):
                if self.net(source) != target:
                    self.alias[target] = self.net(source)

        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                self.loads[self.net(net)].append((name, pin))
        self.outputs = defaultdict(list)
        for port, direction in self.ports.items():
            if direction == "output":
                self.outputs[self.net(port)].append(port)

    def _declare(self, statement):
        direction, rest = statement[0], statement[1:-1]
        width = None
        if rest[:1] == ["["]:
            width = (int(rest[1]), int(rest[3]))
            rest = rest[5:]
        for name in rest:
            if name == ",":
                continue
            if width:
                high, low = width
                step = 1 if high >= low else -1
                for bit in range(low, high + step, step):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction

    def _bits(self, words):
        words = [word for word in words if word not in "{}"]
        bits, index = [], 0
        while index < len(words):
            word = words[index]
            if word == ",":
                index += 1
                continue
            if index + 3 < len(words) and words[index + 1] == "[" and words[index + 3] == "]":
                bits.append(f"{word}[{words[index + 2]}]")
                index += 4
            else:
                bits.append(word)
                index += 1
        return bits

    def _instance(self, statement):
        cell, name = statement[0], statement[1]
        if statement[2] != "(":
            raise NetlistError(f"{self.path}: cannot read statement '{' '.join(statement[:6])}'")
        pins = {}
        index = 3
        while index < len(statement) - 2:
            if statement[index] == ",":
                index += 1
                continue
            if statement[index] != "." or statement[index + 2] != "(":
                raise NetlistError(f"{self.path}: instance {name} has a connection by order")
            pin = statement[index + 1]
            depth, end = 1, index + 3
            while depth:
                depth += {"(": 1, ")": -1}.get(statement[end], 0)
                end += 1
            bits = self._bits(statement[index + 3:end - 1])
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{offset}]"] = bit
            index = end
        self.instances[name] = (cell, pins)


# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

def followed(cell):
    for prefix, inverts in FOLLOWED:
        if cell.startswith(prefix):
            return inverts
    return None


def is_scan_flop(pins):
    return "SCD" in pins and "SCE" in pins and "Q" in pins


def output_pin(cell, pins):
    outputs = [pin for pin in ("X", "Y") if pin in pins]
    if len(outputs) != 1:
        raise NetlistError(f"cell {cell} has no single output")
    return outputs[0]


def next_stops(netlist, net, inverted):
    """Scan inputs and output ports that a net reaches through buffers."""
    stops, todo, seen = [], [(net, inverted)], set()
    while todo:
        net, inverted = todo.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in netlist.outputs[net]:
            stops.append(("port", port, inverted))
        for name, pin in netlist.loads[net]:
            cell, pins = netlist.instances[name]
            if pin == "SCD" and is_scan_flop(pins):
                stops.append(("flop", name, inverted))
                continue
            inverts = followed(cell)
            if inverts is not None and pin == "A":
                output = netlist.net(pins[output_pin(cell, pins)])
                todo.append((output, inverted ^ inverts))
    return stops


def trace(netlist, chain):
    """Flops of one chain in shift order, and whether its output is inverted."""
    scan_in, scan_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
    if scan_in not in netlist.ports or scan_out not in netlist.ports:
        raise NetlistError(f"chain {chain}: the netlist has no port {scan_in} or {scan_out}")
    flops, member = [], set()
    net, inverted = netlist.net(scan_in), False
    while True:
        stops = [stop for stop in next_stops(netlist, net, inverted)
                 if stop[0] == "flop" or stop[1].startswith("scan_out[")]
        if not stops:
            raise NetlistError(f"chain {chain}: broken after {len(flops)} flops, net {net} reaches no scan input")
        if len(stops) > 1:
            names = ", ".join(stop[1] for stop in stops[:4])
            raise NetlistError(f"chain {chain}: forks after {len(flops)} flops, net {net} reaches {names}")
        kind, name, inverted = stops[0]
        if kind == "port":
            if name != scan_out:
                raise NetlistError(f"chain {chain}: ends at {name} after {len(flops)} flops")
            return flops, inverted
        if name in member:
            raise NetlistError(f"chain {chain}: loops back to {name} after {len(flops)} flops")
        flops.append(name)
        member.add(name)
        net = netlist.net(netlist.instances[name][1]["Q"])


def trace_all(netlist, count):
    chains = [trace(netlist, chain) for chain in range(count)]
    stitched = set()
    for flops, _ in chains:
        stitched.update(flops)
    loose = [name for name, (cell, pins) in netlist.instances.items() if is_scan_flop(pins) and name not in stitched]
    if loose:
        raise NetlistError(f"{len(loose)} scan flops are on no chain, first {loose[0]}")
    return chains


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a flat netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--list", action="store_true", help="print every flop in shift order")
    args = parser.parse_args()

    try:
        chains = trace_all(Netlist(args.netlist), args.chains)
    except (NetlistError, OSError) as error:
        print(f"scan_chains: {error}")
        return 1
    for chain, (flops, inverted) in enumerate(chains):
        print(f"chain {chain}  {len(flops)} flops  {'inverted' if inverted else 'true'}")
        if args.list:
            for position, name in enumerate(flops):
                print(f"  {position:5d}  {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
