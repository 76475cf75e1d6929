#!/usr/bin/env python3
# ============================================================================
# gating.py  Hold checks for every clock-gated register group
# ============================================================================

# The input is the unit's flattened netlist in Yosys JSON, with every
# hts_clock_gate instance kept as a cell and every flop in its base type
# (after dffunmap), so that a flop's D input is its ungated next state. A
# group is every flop whose clock is one gate's gated_clk. For each group an
# assertion is added that, whenever the gate's enable is low, D equals Q on
# every bit. Flops with an asynchronous reset or load are compared only
# while it is released.
#
# The harness names the rest by wire:
#   valid_<group>  stage valid flag of a copy group
#   arm_reset_n    reset that clears the arming flags (active low)
# A copy group's check is armed by a flag that arm_reset_n clears and the
# group's first open gate sets, and a second assertion requires that the
# stage valid flag is never set while the flag is clear.

import argparse
import json
import re
import sys

GATE = "hts_clock_gate"
PLAIN_FLOPS = {"$dff", "$ff"}
RESET_PORTS = {"$adff": ("ARST", "ARST_POLARITY"), "$aldff": ("ALOAD", "ALOAD_POLARITY")}


class Netlist:
    def __init__(self, module):
        self.module = module
        self.cells = module["cells"]
        self.nets = module["netnames"]
        self.next_bit = 1 + max(bit for net in self.nets.values() for bit in net["bits"] if isinstance(bit, int))

    def wire(self, name, width=1):
        bits = list(range(self.next_bit, self.next_bit + width))
        self.next_bit += width
        self.nets[name] = {"hide_name": 0, "bits": bits, "attributes": {}}
        return bits

    def cell(self, name, kind, parameters, inputs, outputs, hidden=True):
        self.cells[f"$gating${name}" if hidden else name] = {
            "hide_name": int(hidden),
            "type": kind,
            "parameters": {key: value if isinstance(value, str) else format(value, "032b") for key, value in parameters.items()},
            "attributes": {},
            "port_directions": {**{port: "input" for port in inputs}, **{port: "output" for port in outputs}},
            "connections": {**inputs, **outputs},
        }

    def unary(self, name, kind, a, width=1):
        y = self.wire(name, width)
        self.cell(name, kind, {"A_SIGNED": 0, "A_WIDTH": len(a), "Y_WIDTH": width}, {"A": a}, {"Y": y})
        return y

    def binary(self, name, kind, a, b):
        y = self.wire(name)
        parameters = {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": len(a), "B_WIDTH": len(b), "Y_WIDTH": 1}
        self.cell(name, kind, parameters, {"A": a, "B": b}, {"Y": y})
        return y

    def assertion(self, name, condition, enable):
        self.cell(name, "$assert", {}, {"A": condition, "EN": enable}, {}, hidden=False)


def register_name(netlist, cell_name, q):
    match = re.match(r"^\$(?:driver\$|memory\\)(.+?)(?:\$\d+)?$", cell_name)
    candidates = [match[1]] if match and match[1] in netlist.nets else []
    candidates += sorted((name for name, net in netlist.nets.items()
                          if not net["hide_name"] and set(q) <= set(net["bits"])), key=lambda name: len(netlist.nets[name]["bits"]))
    if not candidates:
        return cell_name
    bits = netlist.nets[candidates[0]]["bits"]
    if len(bits) == len(q):
        return candidates[0]
    low = bits.index(q[0])
    return f"{candidates[0]}[{low + len(q) - 1}:{low}]" if len(q) > 1 else f"{candidates[0]}[{low}]"


def compare(netlist, name, pairs):
    d = [bit for pair in pairs for bit in pair[0]]
    q = [bit for pair in pairs for bit in pair[1]]
    return netlist.binary(name, "$ne", d, q)


def group_name(gate):
    path = gate.split(".")
    if path[0] == "dut":
        path = path[1:]
    leaf = re.sub(r"^u_clock_gate_?", "", path[-1]) or "unit"
    return ".".join(path[:-1] + [leaf])


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def identifier(group):
    return re.sub(r"\W", "_", group)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--groups", required=True)
    args = parser.parse_args()

    design = json.load(open(args.netlist))
    netlist = Netlist(design["modules"][args.top])

    # Gates and their groups
    gates = {}
    for name, cell in netlist.cells.items():
        if cell["type"] == GATE:
            connections = cell["connections"]
            gates[name] = {
                "group": group_name(name),
                "clock": connections["clk"],
                "enable": connections["enable"],
                "gated": set(connections["gated_clk"]),
                "plain": [],
                "reset": {},
            }
    if not gates:
        sys.exit("gating: no clock gate in the unit")

    gated_clocks = {bit: gate for gate in gates.values() for bit in gate["gated"]}
    for name, cell in netlist.cells.items():
        clock = cell["connections"].get("CLK", [None])[0]
        if clock not in gated_clocks:
            continue
        gate = gated_clocks[clock]
        connections = cell["connections"]
        if int(cell["parameters"].get("CLK_POLARITY", "1"), 2) != 1:
            sys.exit(f"gating: {name} takes the falling edge of a gated clock")
        gate.setdefault("names", {})[tuple(connections["Q"])] = register_name(netlist, name, connections["Q"])
        if cell["type"] in PLAIN_FLOPS:
            gate["plain"].append((connections["D"], connections["Q"]))
        elif cell["type"] in RESET_PORTS:
            port, polarity = RESET_PORTS[cell["type"]]
            key = (connections[port][0], int(cell["parameters"][polarity], 2))
            gate["reset"].setdefault(key, []).append((connections["D"], connections["Q"]))
        else:
            sys.exit(f"gating: {name} ({cell['type']}) on a gated clock has no check")

    # Copy groups
    valids = {name[len("valid_"):]: net["bits"] for name, net in netlist.nets.items() if name.startswith("valid_")}
    copies = {}
    for gate in gates.values():
        key = identifier(gate["group"])
        if key in valids:
            copies[gate["group"]] = valids.pop(key)
    if valids:
        sys.exit(f"gating: no gate for valid_{', valid_'.join(sorted(valids))}")
    if copies and "arm_reset_n" not in netlist.nets:
        sys.exit("gating: copy groups need arm_reset_n")

    # Checks
    report = []
    trace_map = {}
    one = ["1"]
    for name, gate in sorted(gates.items(), key=lambda item: natural(item[1]["group"])):
        group = gate["group"]
        flops = len(gate["plain"]) + sum(len(pairs) for pairs in gate["reset"].values())
        if flops == 0:
            sys.exit(f"gating: gate {name} clocks no register")

        changes = []
        if gate["plain"]:
            changes.append(compare(netlist, f"gating.{group}.changed", gate["plain"]))
        for index, ((reset, polarity), pairs) in enumerate(gate["reset"].items()):
            changed = compare(netlist, f"gating.{group}.changed_reset{index}", pairs)
            released = [reset] if polarity == 0 else netlist.unary(f"gating.{group}.released{index}", "$not", [reset])
            changes.append(netlist.binary(f"gating.{group}.counted{index}", "$and", changed, released))

        pairs = gate["plain"] + [pair for pairs in gate["reset"].values() for pair in pairs]
        netlist.nets[f"gating.{group}.next"] = {"hide_name": 0, "bits": [bit for d, _ in pairs for bit in d], "attributes": {}}
        netlist.nets[f"gating.{group}.present"] = {"hide_name": 0, "bits": [bit for _, q in pairs for bit in q], "attributes": {}}
        netlist.nets[f"gating.{group}.enable"] = {"hide_name": 0, "bits": gate["enable"], "attributes": {}}
        trace_map[identifier(group)] = {
            "group": group,
            "registers": [[gate["names"][tuple(q)], len(q)] for _, q in pairs],
        }

        changed = changes[0]
        for index, other in enumerate(changes[1:], start=1):
            changed = netlist.binary(f"gating.{group}.any{index}", "$or", changed, other)
        held = netlist.unary(f"gating.{group}.held", "$not", changed)
        hold = netlist.binary(f"gating.{group}.hold", "$or", gate["enable"], held)

        if group in copies:
            armed = netlist.wire(f"gating.{group}.armed")
            armed_next = netlist.binary(f"gating.{group}.armed_next", "$or", armed, gate["enable"])
            parameters = {"WIDTH": 1, "CLK_POLARITY": 1, "ARST_POLARITY": 0, "ARST_VALUE": "0"}
            inputs = {"CLK": gate["clock"], "ARST": netlist.nets["arm_reset_n"]["bits"], "D": armed_next}
            netlist.cell(f"gating.{group}.armed", "$adff", parameters, inputs, {"Q": armed})
            netlist.assertion(f"hold_{identifier(group)}", hold, armed)
            invalid = netlist.unary(f"gating.{group}.invalid", "$not", copies[group])
            loaded = netlist.binary(f"gating.{group}.loaded", "$or", invalid, armed)
            netlist.assertion(f"loaded_before_valid_{identifier(group)}", loaded, one)
            form = "copy"
        else:
            netlist.assertion(f"hold_{identifier(group)}", hold, one)
            form = "head"

        bits = sum(len(d) for d, _ in gate["plain"]) + sum(len(d) for pairs in gate["reset"].values() for d, _ in pairs)
        report.append(f"{group:<24} {form:<5} {flops:>6} {bits:>6}")

    with open(args.report, "w") as file:
        file.write(f"{'group':<24} {'form':<5} {'flops':>6} {'bits':>6}\n")
        file.write("\n".join(report) + "\n")

    json.dump(trace_map, open(args.groups, "w"), indent=1)
    json.dump(design, open(args.output, "w"), indent=1)


if __name__ == "__main__":
    main()
