#!/usr/bin/env python3
# ============================================================================
# layout_figures.py  Timing figures of the final layout per corner and mode
# ============================================================================

import argparse
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

MODES = {"func": "constraints/hts_func.sdc", "shift": "constraints/hts_shift.sdc"}
LIBRARIES = {"slow": ("LIB_SLOW", "MACRO_LIBS_SLOW"), "fast": ("LIB_FAST", "MACRO_LIBS_FAST")}

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--spef", action="append", required=True, help="CORNER=FILE, for slow and fast")
parser.add_argument("--sdc", action="append", default=[], help="MODE=FILE, in place of the base constraints")
parser.add_argument("--out", required=True)
parser.add_argument("--timeout", type=int, default=900)
args = parser.parse_args()

spefs = dict(item.split("=", 1) for item in args.spef)
for item in args.sdc:
    mode, path = item.split("=", 1)
    if mode not in MODES:
        sys.exit(f"layout_figures: no mode {mode}")
    MODES[mode] = path
missing = [corner for corner in LIBRARIES if corner not in spefs]
if missing:
    sys.exit(f"layout_figures: no SPEF for {', '.join(missing)}")
for path in [args.def_file, *spefs.values(), *MODES.values()]:
    if not os.path.isfile(path):
        sys.exit(f"layout_figures: {path} is missing")

os.makedirs(args.out, exist_ok=True)


def session(corner, mode):
    out = os.path.join(args.out, f"{corner}_{mode}.txt")
    if os.path.exists(out):
        os.remove(out)
    cell_lib, macro_libs = LIBRARIES[corner]
    env = dict(os.environ,
               MEASURE_CORNER=corner, MEASURE_MODE=mode, MEASURE_DEF=args.def_file,
               MEASURE_SDC=MODES[mode], MEASURE_SPEF=spefs[corner], MEASURE_OUT=out,
               MEASURE_LIBS=" ".join([os.environ[cell_lib], os.environ[macro_libs]]))
    log = os.path.join(args.out, f"{corner}_{mode}.log")
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_init", "-exit", "scripts/layout_timing.tcl"],
                                env=env, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
    if result.returncode != 0 or not os.path.exists(out):
        return f"{corner} {mode}: the timing session failed, see {log}"
    return None


# Each session holds one corner and one mode, as sign-off does.
with ThreadPoolExecutor(max_workers=4) as pool:
    errors = [error for error in pool.map(lambda job: session(*job),
                                          [(corner, mode) for corner in LIBRARIES for mode in MODES]) if error]
for error in errors:
    print(f"layout_figures: {error}")
sys.exit(1 if errors else 0)
