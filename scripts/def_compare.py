# ============================================================================
# def_compare.py  Components and supply wires of two DEFs
# ============================================================================

import re


class DefError(Exception):
    pass


def section(path, name):
    try:
        text = open(path).read()
    except OSError as error:
        raise DefError(f"{path}: {error.strerror}")
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\s*$", text, re.M | re.S)
    if not match:
        raise DefError(f"{path}: no {name} section")
    return int(match.group(1)), match.group(2)


def components(path):
    """Name to (master, status, x, y, orientation) of every component"""
    count, body = section(path, "COMPONENTS")
    cells = {}
    for statement in body.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise DefError(f"{path}: unparsed component '{statement.strip()}'")
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if place:
            status, x, y, orient = place.group(1), int(place.group(2)), int(place.group(3)), place.group(4)
        else:
            status, x, y, orient = "UNPLACED", None, None, None
        cells[words[1]] = (words[2], status, x, y, orient)
    if len(cells) != count:
        raise DefError(f"{path}: {len(cells)} components read of {count}")
    return cells


def special_wires(path):
    """Net name to the sorted list of its wire and via statements"""
    count, body = section(path, "SPECIALNETS")
    nets = {}
    for statement in body.split(";"):
        lines = [line.strip() for line in statement.strip().splitlines()]
        if not lines:
            continue
        header = lines[0].split()
        if header[:1] != ["-"] or len(header) < 2:
            raise DefError(f"{path}: unparsed special net '{lines[0]}'")
        wires = []
        for line in lines[1:]:
            line = re.sub(r"^(\+ ROUTED|\+ FIXED|\+ COVER|NEW)\s+", "", line)
            if line.startswith("+ USE") or line.startswith("+ SOURCE"):
                continue
            wires.append(" ".join(line.split()))
        nets[header[1]] = sorted(wires)
    if len(nets) != count:
        raise DefError(f"{path}: {len(nets)} special nets read of {count}")
    return nets


def connections(path):
    """Net name to the list of its (instance, pin) pairs, with ("PIN", name) for a port"""
    count, body = section(path, "NETS")
    nets = {}
    for statement in body.split(";"):
        if not statement.strip():
            continue
        header = re.match(r"\s*- (\S+)((?:\s*(?:MUSTJOIN\s*)?\([^()]*\))*)", statement)
        rest = statement[header.end():].lstrip() if header else ""
        if not header or (rest and not rest.startswith("+")):
            raise DefError(f"{path}: unparsed net '{statement.strip()[:80]}'")
        pins = []
        for connection in re.findall(r"\(([^()]*)\)", header.group(2)):
            words = connection.split()
            if len(words) < 2:
                raise DefError(f"{path}: unparsed connection '({connection})' of net {header.group(1)}")
            pins.append((words[0], words[1]))
        nets[header.group(1)] = pins
    if len(nets) != count:
        raise DefError(f"{path}: {len(nets)} nets read of {count}")
    return nets
