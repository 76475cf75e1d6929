#!/usr/bin/env python3
# ============================================================================
# eqcheck_job.py  Candidate netlist and job file of eqcheck
# ============================================================================

import argparse
import re
import sys
from pathlib import Path


def remove_ports(text, ports):
    header_end = text.index(");")
    header = text[:header_end]
    body = text[header_end:]

    for port in ports:
        header, listed = re.subn(rf"\s*\b{re.escape(port)}\s*,|,\s*{re.escape(port)}\b(?=\s*$)", "", header)
        # The declaration becomes a wire, so the chain's last buffer still
        # has a net to drive.
        body, declared = re.subn(rf"^(\s*)output(\s+\[\d+:\d+\])?\s+{re.escape(port)}\s*;",
                                 rf"\1wire\2 {port};", body, count=1, flags=re.M)
        if listed != 1 or declared != 1:
            sys.exit(f"eqcheck_job: output {port} not found in the netlist header")

    return header + body


def yaml_list(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--golden", type=Path, help="a netlist in place of the RTL reference")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--constants", nargs="*", default=[])
    parser.add_argument("--remove-port", nargs="*", default=[])
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--budget", type=int, required=True)
    args = parser.parse_args()

    # Candidate copy without the scan outputs
    netlist = remove_ports(args.netlist.read_text(), args.remove_port)
    (args.work / "in" / "netlist.v").write_text(netlist)

    # Netlist against netlist, register by register
    if args.golden:
        (args.work / "in" / "golden.v").write_text(args.golden.read_text())
        job = [
            "input_paths: ['in/golden.v', 'in/netlist.v']",
            f"verilog_design1_top: '{args.top}'",
            f"verilog_design2_top: '{args.top}'",
            f"liberty_files: {yaml_list(args.liberty)}",
            "registers: paired",
            f"clock: {yaml_list(args.clocks)}",
            "control_rule: off",
            f"threads: {args.threads}",
            f"budget_wall_s: {args.budget}",
            "report_json: report.json",
            "log_file: eqcheck.log",
        ]
        (args.work / "job.yaml").write_text("\n".join(job) + "\n")
        return

    # Job file
    constants = ", ".join(f"{name}: {value}" for name, value in
                          (item.split("=") for item in args.constants))
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/netlist.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {yaml_list(args.liberty)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {yaml_list(args.clocks)}",
        "control_rule: off",
        f"constants: {{{constants}}}",
        "hints: ['in/stages']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    (args.work / "job.yaml").write_text("\n".join(job) + "\n")


if __name__ == "__main__":
    main()
