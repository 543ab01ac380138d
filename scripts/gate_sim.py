#!/usr/bin/env python3
# ============================================================================
# gate_sim.py : runs the gate bench on RTL or netlists
# ============================================================================

import argparse
import glob
import os
import re
import shlex
import subprocess
import sys
import time

THRESHOLDS = ("R", "L", "SL")
RESULT = re.compile(r"gate bench: (PASS|FAIL)\b.*")


def fail(name, message):
    print(f"{name}: FAIL: {message}")
    return 1


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

def cell_models(models_dir, work):
    """The kit's behavioural models are RVT only, so each file is copied once
    for every threshold with its module names changed to match."""
    sources = sorted(glob.glob(os.path.join(models_dir, "asap7sc7p5t_*_RVT_*.v")))
    if not sources:
        return []
    folder = os.path.join(work, "cells")
    os.makedirs(folder, exist_ok=True)
    written = []
    for source in sources:
        with open(source) as handle:
            text = handle.read()
        for threshold in THRESHOLDS:
            target = os.path.join(folder, os.path.basename(source).replace("_RVT_", f"_{threshold}VT_"))
            with open(target, "w") as handle:
                handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", text))
            written.append(target)
    return written


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Runs tb/gate/ars_gate_tb.sv in the simulator.")
    parser.add_argument("--name", required=True, help="check name for the result line")
    parser.add_argument("--test", required=True, choices=["reset", "bist"])
    parser.add_argument("--rtl", action="append", default=[], help="RTL files or globs")
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("--model", action="append", default=[], help="macro models")
    parser.add_argument("--cell-models", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--bench", default="tb/gate/ars_gate_tb.sv")
    parser.add_argument("--top", default="ars_gate_tb")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True,
                        help="command with {files} for the file list and {top} for the bench")
    parser.add_argument("--plusarg", action="append", default=[])
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    args = parser.parse_args()

    sources = [path for pattern in args.rtl for path in sorted(glob.glob(pattern))]
    if args.rtl and not sources:
        return fail(args.name, f"no RTL in {' '.join(args.rtl)}")
    inputs = args.netlist + args.model + [args.bench]
    missing = [path for path in inputs if not os.path.exists(path)]
    if missing:
        return fail(args.name, f"missing {' '.join(missing)}")

    os.makedirs(args.work, exist_ok=True)
    cells = cell_models(args.cell_models, args.work)
    if not cells:
        return fail(args.name, f"no cell models in {args.cell_models}")

    file_list = os.path.abspath(os.path.join(args.work, "files.f"))
    with open(file_list, "w") as handle:
        for path in cells + args.model + sources + args.netlist + [args.bench]:
            handle.write(os.path.abspath(path) + "\n")

    command = shlex.split(args.simulator.format(files=file_list, top=args.top))
    command += [f"+test={args.test}"] + [f"+{plusarg.lstrip('+')}" for plusarg in args.plusarg]
    log_path = os.path.join(args.work, "simulation.log")
    start = time.monotonic()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout, cwd=args.work)
    except subprocess.TimeoutExpired:
        return fail(args.name, f"simulation passed its time-out of {args.timeout} s, log {log_path}")
    except OSError as error:
        return fail(args.name, f"simulator did not start: {error}")
    seconds = time.monotonic() - start

    with open(log_path) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if line.startswith("gate bench:") and not RESULT.match(line):
            print(line)
    results = [match.group(1) for match in map(RESULT.match, lines) if match]
    for line in [line for line in lines if line.startswith("gate bench: FAIL")][:10]:
        print(line)
    if result.returncode != 0 or results != ["PASS"]:
        if not results:
            print("\n".join(lines[-15:]))
        return fail(args.name, f"simulator exit {result.returncode}, bench result "
                    f"{results[-1] if results else 'missing'}, {seconds:.0f} s, log {log_path}")
    print(f"{args.name}: PASS: {args.test} bench on {len(args.netlist)} netlists and {len(sources)} RTL files, "
          f"{seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
