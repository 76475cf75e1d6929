# ============================================================================
# simulation.py  Cell models and tool runs of the simulations
# ============================================================================

import re
import shlex
import subprocess
import time
from pathlib import Path

STORAGE_OUTPUT = re.compile(r"\bbuf \((Q|Q_N), (int_fwire_IQN?)\);")

# 100 ps, in the models' own time unit of 1 ns
OUTPUT_DELAY = "0.1"


def cell_models(kit_dir, out_dir):
    """Primitives and a run-time copy of the cell models with delayed outputs.

    The kit's flops and the clock buffers in front of them switch in zero
    time, and some simulators then let a flop that is late on its clock take
    its neighbour's new value. Every flop and latch output gets a small delay
    in the copy to avoid that.
    """
    kit_dir, out_dir = Path(kit_dir), Path(out_dir)
    primitives = kit_dir / "sg13g2_udp.v"
    source = kit_dir / "sg13g2_stdcell.v"
    for path in (primitives, source):
        if not path.is_file():
            raise FileNotFoundError(f"cell model {path} is missing")

    text, count = STORAGE_OUTPUT.subn(rf"buf #({OUTPUT_DELAY}) (\1, \2);", source.read_text())
    if count == 0:
        raise ValueError(f"{source} has no flop output to delay")

    out_dir.mkdir(parents=True, exist_ok=True)
    copy = out_dir / "sg13g2_stdcell_delayed.v"
    copy.write_text(text)
    return [primitives, copy], count


class CheckError(Exception):
    pass


def run(command, log, timeout, environment=None):
    """Exit status of a command, whose output goes to log."""
    print(f"run: {command}", flush=True)
    start = time.monotonic()
    try:
        with open(log, "w") as out:
            result = subprocess.run(shlex.split(command), stdout=out, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=environment)
    except subprocess.TimeoutExpired:
        raise CheckError(f"timed out after {timeout} s, log {log}")
    except OSError as error:
        raise CheckError(f"cannot start: {error}")
    print(f"     exit {result.returncode} after {time.monotonic() - start:.1f} s, log {log}", flush=True)
    return result.returncode
