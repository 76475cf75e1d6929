# ============================================================================
# figures_file.py  Reader of the per-corner timing figure files
# ============================================================================

import math


class FiguresError(Exception):
    pass


def number(text, path, line):
    try:
        return float(text)
    except ValueError:
        raise FiguresError(f"{path}:{line}: '{text}' is no number")


def read(path):
    figures = {"path": path, "clock_pins": [], "hold_under_20ps": [], "slew_over_1ns": [], "sram_hold": []}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise FiguresError(f"{path}: {error.strerror}")
    ended = False
    for count, line in enumerate(lines, 1):
        words = line.split()
        if ended or not words:
            raise FiguresError(f"{path}:{count}: unexpected line '{line}'")
        key = words[0]
        if key in ("corner", "mode", "spef") and len(words) == 2:
            figures[key] = words[1]
        elif key == "instances" and len(words) == 2:
            figures["instances"] = int(number(words[1], path, count))
        elif key == "clock_pin" and len(words) == 7:
            clock, kind, pin = words[1:4]
            slew, early, late = (number(word, path, count) for word in words[4:7])
            figures["clock_pins"].append({"clock": clock, "kind": kind, "pin": pin,
                                          "slew": slew, "early": early, "late": late})
        elif key == "hold_under_20ps" and len(words) == 3:
            figures["hold_under_20ps"].append((words[1], number(words[2], path, count)))
        elif key == "slew_over_1ns" and len(words) == 4:
            figures["slew_over_1ns"].append((words[1], words[2], number(words[3], path, count)))
        elif key == "sram_hold" and len(words) == 4:
            figures["sram_hold"].append((words[1], number(words[2], path, count), words[3]))
        elif key == "end" and len(words) == 1:
            ended = True
        else:
            raise FiguresError(f"{path}:{count}: unparsed line '{line}'")
    if not ended:
        raise FiguresError(f"{path}: cut short, no 'end' line")
    for key in ("corner", "mode", "spef", "instances"):
        if key not in figures:
            raise FiguresError(f"{path}: no '{key}' line")
    return figures


def is_number(value):
    return not math.isnan(value) and not math.isinf(value)
