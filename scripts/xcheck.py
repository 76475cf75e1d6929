#!/usr/bin/env python3
# ============================================================================
# xcheck.py  Four-state reset simulation of RTL and netlist
# ============================================================================

import argparse
import re
import shutil
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from simulation import CheckError, cell_models, run

TESTBENCH = Path(__file__).resolve().parent / "reset_x_tb.sv"
UNKNOWN = re.compile(r"^unknown (\S+)  (\d+) samples  first at ([\d.]+) ns")
SAMPLES = re.compile(r"^samples (\d+) clk (\d+) hclk  charges accepted (\d+)  status words (\d+)")


def simulate(label, command, files, sources):
    """One run of the testbench, judged from its exit and its report lines."""
    with open(files, "w") as listing:
        for path in sources:
            listing.write(f"{Path(path).resolve()}\n")
    log = files.with_suffix(".log")
    status = run(command, log, 50)

    lines = [line.strip() for line in log.read_text(errors="replace").splitlines()]
    unknown = [UNKNOWN.match(line).groups() for line in lines if UNKNOWN.match(line)]
    samples = [SAMPLES.match(line).groups() for line in lines if SAMPLES.match(line)]
    verdict = [line for line in lines if "RESET X CHECK PASS" in line or "RESET X CHECK FAIL" in line]

    if samples:
        clk_samples, hclk_samples, accepted, words = samples[0]
        print(f"{label}: {clk_samples} clk and {hclk_samples} hclk samples, "
              f"{accepted} charges accepted, {words} status words")
    for name, count, first in unknown:
        print(f"{label}: {name} unknown in {count} samples, first at {first} ns")
    for line in lines:
        if line.startswith("no "):
            print(f"{label}: {line}")

    passed = status == 0 and verdict == ["RESET X CHECK PASS"] and bool(samples) and not unknown
    if status != 0 and not verdict:
        for line in lines[-10:]:
            print(f"     {line}")
    print(f"{label}: {'pass' if passed else 'FAIL'}")
    return passed


def main():
    parser = argparse.ArgumentParser(description="Check that no output is unknown after both resets.")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL sources in compile order")
    parser.add_argument("--netlist", help="synthesized netlist")
    parser.add_argument("--rtl-sim-cmd", required=True, help="simulates the file list rtl.f in the work folder")
    parser.add_argument("--netlist-sim-cmd", help="simulates the file list netlist.f in the work folder")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macro-models", nargs="*", default=[])
    parser.add_argument("--patch", help="patch applied to a copy of the RTL, whose run alone is judged")
    args = parser.parse_args()

    start = time.monotonic()
    try:
        verdict = check(args)
    except (CheckError, OSError, ValueError) as error:
        print(f"xcheck: {error}")
        verdict = False
    print(f"xcheck: {time.monotonic() - start:.1f} s")
    print("xcheck: PASS" if verdict else "xcheck: FAIL")
    return 0 if verdict else 1


def check(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    models, _ = cell_models(args.cells, out / "cells")
    for path in args.rtl + args.macro_models:
        if not Path(path).is_file():
            raise CheckError(f"source {path} is missing")

    # RTL, or a patched copy of it
    rtl = [Path(path) for path in args.rtl]
    if args.patch:
        if any(path.is_absolute() for path in rtl):
            raise CheckError("a patched run needs RTL paths relative to the project")
        copy = out / "patched"
        shutil.rmtree(copy, ignore_errors=True)
        for path in rtl:
            (copy / path).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy(path, copy / path)
        if run(f"patch -p1 -d {copy} -i {Path(args.patch).resolve()}", out / "patch.log", 30) != 0:
            raise CheckError(f"patch {args.patch} does not apply")
        rtl = [copy / path for path in rtl]

    passed = simulate("rtl", args.rtl_sim_cmd, out / "rtl.f", [TESTBENCH, *rtl, *models, *args.macro_models])
    if args.patch:
        print("xcheck: netlist not run, because the patch changes the RTL alone")
        return passed

    # Synthesized netlist
    if not args.netlist or not args.netlist_sim_cmd:
        raise CheckError("no netlist given")
    if not Path(args.netlist).is_file():
        raise CheckError(f"netlist {args.netlist} is missing")
    passed &= simulate("netlist", args.netlist_sim_cmd, out / "netlist.f",
                       [TESTBENCH, args.netlist, *models, *args.macro_models])
    return passed


if __name__ == "__main__":
    sys.exit(main())
