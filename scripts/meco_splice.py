#!/usr/bin/env python3
# ============================================================================
# meco_splice.py  Routed patch nets back into the patched DEF
# ============================================================================

import argparse
import re
import sys


def nets_section(text, path):
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.M | re.S)
    if not match:
        sys.exit(f"meco_splice: {path} has no NETS section")
    return match


def net_entries(body, path):
    """Each net's statement, from its '- name' line to the line ending in ';'."""
    entries = {}
    order = []
    for entry in re.findall(r"^ *- .*?;\n", body, re.M | re.S):
        name = entry.split()[1]
        if name in entries:
            sys.exit(f"meco_splice: net {name} stands twice in {path}")
        entries[name] = entry
        order.append(name)
    if "".join(entries[name] for name in order) != body:
        sys.exit(f"meco_splice: the NETS section of {path} holds text outside any net statement")
    return entries, order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    touched = [name for name in open(args.nets).read().split() if name]
    if not touched:
        sys.exit("meco_splice: the list of touched nets is empty")
    patched_text = open(args.patched).read()
    routed_text = open(args.routed).read()
    patched_match = nets_section(patched_text, args.patched)
    patched, order = net_entries(patched_match.group(2), args.patched)
    routed, _ = net_entries(nets_section(routed_text, args.routed).group(2), args.routed)

    # DEF escapes brackets in names that the list holds plain.
    def_name = lambda name: re.sub(r"([\[\]])", r"\\\1", name)
    spliced = 0
    for name in touched:
        key = def_name(name) if def_name(name) in patched else name
        if key not in patched:
            sys.exit(f"meco_splice: touched net {name} is not in {args.patched}")
        if key not in routed:
            sys.exit(f"meco_splice: touched net {name} was not routed in {args.routed}")
        pins = re.findall(r"\( \S+ \S+ \)", routed[key].split("+", 1)[0])
        if "+ ROUTED" not in routed[key] and len(pins) > 1:
            sys.exit(f"meco_splice: touched net {name} has {len(pins)} pins and no wiring in {args.routed}")
        patched[key] = routed[key]
        spliced += 1
    held = set(routed) - {def_name(name) for name in touched} - set(touched)
    wired = sorted(name for name in held if "+ ROUTED" in routed[name])
    if wired:
        sys.exit(f"meco_splice: {len(wired)} nets other than the touched ones were routed, {wired[0]} first")

    body = "".join(patched[name] for name in order)
    text = patched_text[:patched_match.start(2)] + body + patched_text[patched_match.end(2):]
    open(args.output, "w").write(text)
    print(f"meco_splice: {spliced} routed nets spliced into {len(order)} nets")


if __name__ == "__main__":
    main()
