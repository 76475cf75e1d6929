#!/usr/bin/env python3
# ============================================================================
# counterexample.py  Failing group, cycle and registers of a proof
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path


def read_vcd(path):
    names = {}
    widths = {}
    changes = {}
    scopes = []
    time = 0
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scopes.append(words[2].replace("<", "[").replace(">", "]"))
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var":
            name = ".".join(scopes[1:] + [words[4]])
            names.setdefault(words[3], []).append(name)
            widths[words[3]] = int(words[2])
        elif words[0].startswith("#"):
            time = int(words[0][1:])
        elif words[0].startswith("b"):
            bits = words[0][1:]
            fill = bits[0] if bits[0] in "xz" else "0"
            changes.setdefault(words[1], []).append((time, bits.rjust(widths[words[1]], fill)))
        elif words[0][0] in "01xz":
            changes.setdefault(words[0][1:], []).append((time, words[0][0]))
    values = {}
    for code, aliases in names.items():
        for name in aliases:
            values[name] = changes.get(code, [])
    return values, time


def value_at(values, name, time):
    result = None
    for change_time, value in values.get(name, []):
        if change_time <= time:
            result = value
    return result


def hexadecimal(bits):
    if bits is None or re.search(r"[xz]", bits):
        return str(bits)
    return format(int(bits, 2), "x")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=Path)
    args = parser.parse_args()

    log = (args.run / "logfile.txt").read_text()
    failed = sorted(set(re.findall(r"failed assertion \w+\.(\w+)", log)))
    traces = sorted(args.run.glob("engine_*/trace*.vcd"))
    if not failed or not traces:
        sys.exit(f"{args.run}: no failed assertion with a trace")

    groups_file = args.run / "src" / "groups.json"
    groups = json.loads(groups_file.read_text()) if groups_file.exists() else {}
    values, end = read_vcd(traces[0])

    # Steps are 10 ns apart, with the clock edge between them.
    step = end // 10
    for name in failed:
        kind, _, key = name.partition("_")
        if name.startswith("loaded_before_valid_"):
            key = name[len("loaded_before_valid_"):]
            group = groups[key]["group"]
            print(f"{name}: step {step}, stage valid of group {group} set before its first load after reset")
            continue
        if kind != "hold" or key not in groups:
            print(f"{name}: step {step}")
            continue

        group = groups[key]["group"]
        enable = value_at(values, f"gating.{group}.enable", end)
        present = value_at(values, f"gating.{group}.present", end)
        following = value_at(values, f"gating.{group}.next", end)
        print(f"{name}: step {step}, group {group}, enable {enable}, registers that would load:")
        low = 0
        for register, width in groups[key]["registers"]:
            high = len(present) - low
            now = present[high - width:high]
            then = following[high - width:high]
            if now != then:
                print(f"  {register:<32} {hexadecimal(now):>18} -> {hexadecimal(then)}")
            low += width


if __name__ == "__main__":
    main()
