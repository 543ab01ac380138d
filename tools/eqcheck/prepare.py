#!/usr/bin/env python3
# ============================================================================
# prepare.py : eqcheck job and netlist copy for one level
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

# Findings of the reference that leave values open in the RTL
OPEN_VALUES = {"x", "undriven", "full_case", "parallel_case"}


def strip_outputs(text, top, ports):
    """Turn the named outputs of the top module into plain wires."""
    module = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);", text, re.M | re.S)
    if not module:
        sys.exit(f"prepare.py: module {top} not found in the netlist")
    header = [name.strip() for name in module.group(1).split(",")]
    kept = [name for name in header if name not in ports]
    text = text[:module.start(1)] + ", ".join(kept) + text[module.end(1):]
    for port in ports:
        declaration = re.compile(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", re.M)
        text, count = declaration.subn(rf"\1wire\2{port};", text, count=1)
        if not count:
            sys.exit(f"prepare.py: output {port} not found in module {top}")
    return text


def job_text(arguments, open_values):
    quoted = lambda items: "[" + ", ".join(f"'{item}'" for item in items) + "]"
    lines = [
        "input_paths:",
        f"  - ['in/ref.v', 'in/ref.v.boxes']",
        f"  - ['in/{arguments.top}.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: {quoted(arguments.lib)}",
        "mode: replace",
        f"golden_x: {'dont_care' if open_values else 'free'}",
        "coarse_cells: true",
        f"clock: {quoted(arguments.clock)}",
        "hints: ['in/stages']",
        "constants: {" + ", ".join(f"{name}: {value}" for name, value in
                                   (item.split("=") for item in arguments.constant)) + "}",
        f"budget_wall_s: {arguments.wall}",
        f"threads: {arguments.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    # Several clocks leave their crossings to the crossing check of sign-off.
    if len(arguments.clock) > 1:
        lines.append("control_rule: off")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--findings", required=True, type=Path)
    parser.add_argument("--folder", required=True, type=Path)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--remove", action="append", default=[])
    parser.add_argument("--wall", type=int, default=3600)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    netlist = strip_outputs(arguments.netlist.read_text(), arguments.top, arguments.remove)
    (arguments.folder / "in" / f"{arguments.top}.v").write_text(netlist)

    kinds = {line.split()[0] for line in arguments.findings.read_text().splitlines() if line.strip()}
    open_values = sorted(kinds & OPEN_VALUES)
    if "z" in kinds or "stop" in kinds:
        sys.exit(f"prepare.py: the reference findings name {sorted(kinds & {'z', 'stop'})}")
    (arguments.folder / "job.yaml").write_text(job_text(arguments, open_values))
    if open_values:
        print(f"prepare.py: the RTL leaves values open ({', '.join(open_values)}), so golden_x is dont_care")


if __name__ == "__main__":
    main()
