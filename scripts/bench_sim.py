#!/usr/bin/env python3
# ============================================================================
# bench_sim.py  Bench runs of a design description in the simulator
# ============================================================================

import argparse
import json
import shlex
import shutil
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from simulation import CheckError, cell_models, run

ROOT = Path(__file__).resolve().parent.parent

# Verilator's own run options, which name the random start of a run
RANDOM_RESET = "+verilator+rand+reset+2"
SEED_PREFIX = "+verilator+seed+"


def main():
    parser = argparse.ArgumentParser(description="Run every bench run of a design description in the simulator.")
    parser.add_argument("--design", default="design.json", help="design description of the revision")
    parser.add_argument("--revision", type=int, default=1, help="revision that the description must define")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--sim-cmd", required=True, help="simulates the file list files.f in the work folder")
    parser.add_argument("--random-start", required=True, help="options of a random start, {seed} replaced")
    parser.add_argument("--define", required=True, help="option that defines a macro, {define} replaced")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macro-models", nargs="*", default=[])
    parser.add_argument("--patch", help="patch applied to a copy of the RTL")
    parser.add_argument("--timeout", type=int, default=120, help="seconds for each run")
    args = parser.parse_args()

    start = time.monotonic()
    try:
        verdict = check(args)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"bench-sim: {error}")
        verdict = False
    print(f"bench-sim: {time.monotonic() - start:.1f} s")
    print("bench-sim: PASS" if verdict else "bench-sim: FAIL")
    return 0 if verdict else 1


def check(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    design = json.loads((ROOT / args.design).read_text())
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]

    # Defines of the RTL and the bench. A description without the revision
    # define is of revision 1, as the RTL's default is.
    defines = list(dict.fromkeys([*(design.get("defines") or []), *(bench.get("defines") or [])]))
    named = {define.split("=", 1)[1] for define in defines if define.startswith("HTS_REVISION=")} or {"1"}
    if named != {str(args.revision)}:
        raise CheckError(f"{args.design} is of revision {', '.join(sorted(named))}, not {args.revision}")
    define_options = [args.define.format(define=define) for define in defines]
    print(f"bench-sim: {args.design} at revision {args.revision}")

    # Sources
    rtl = [ROOT / path for path in design["files"]]
    if args.patch:
        rtl = patched_copy(design["files"], Path(args.patch), out / "patched")
    models, _ = cell_models(args.cells, out / "cells")
    sources = [*rtl, *models, *map(Path, args.macro_models), *(ROOT / path for path in bench["files"])]
    for path in sources:
        if not path.is_file():
            raise CheckError(f"source {path} is missing")
    with open(out / "files.f", "w") as listing:
        for folder in bench["inc"]:
            listing.write(f"+incdir+{(ROOT / folder).resolve()}\n")
        for path in sources:
            listing.write(f"{path.resolve()}\n")

    # Runs
    if not bench["plusargs"]:
        raise CheckError(f"{args.design} names no bench run")
    passed = True
    for plusargs in bench["plusargs"]:
        passed &= simulate(args, out, plusargs, period, define_options)
    return passed


def patched_copy(files, patch, copy):
    shutil.rmtree(copy, ignore_errors=True)
    for path in files:
        (copy / path).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(ROOT / path, copy / path)
    if run(f"patch -p1 -d {copy} -i {patch.resolve()}", copy.parent / "patch.log", 30) != 0:
        raise CheckError(f"patch {patch} does not apply")
    return [copy / path for path in files]


def simulate(args, out, plusargs, period, define_options):
    """One run, which passes on its last BENCH line alone."""
    words = plusargs.split()
    options = [word for word in words if not word.startswith("+verilator+")]
    if RANDOM_RESET in words:
        seeds = [word[len(SEED_PREFIX):] for word in words if word.startswith(SEED_PREFIX)]
        if len(seeds) != 1 or not seeds[0].isdigit():
            raise CheckError(f"run '{plusargs}' starts from a random state without one seed")
        options = shlex.split(args.random_start.format(seed=seeds[0])) + options
    name = "_".join(word.lstrip("+").removeprefix("test=").replace("=", "") for word in options if word.startswith("+"))
    log = out / f"{name}.log"
    command = " ".join([args.sim_cmd, *define_options, *options, f"+period_ns={period}"])
    status = run(command, log, args.timeout)

    lines = log.read_text(errors="replace").splitlines()
    verdicts = [line.strip() for line in lines if line.startswith("BENCH ")]
    failures = [line.strip() for line in lines if line.startswith("BENCH FAIL")]
    passed = status == 0 and bool(verdicts) and verdicts[-1] == "BENCH PASS" and not failures
    for line in failures[:3]:
        print(f"     {line}")
    print(f"bench-sim: {plusargs}: {'pass' if passed else 'FAIL'}")
    return passed


if __name__ == "__main__":
    sys.exit(main())
