#!/usr/bin/env python3
# ============================================================================
# check_timing.py : flat setup and hold over modes and corners
# ============================================================================

import argparse
import json
import os
import shlex
import subprocess
import sys
import time
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor

FIGURES = ("setup_wns", "setup_tns", "hold_wns", "hold_tns")
SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl")


def fail(message):
    print(f"flat timing: FAIL: {message}")
    return 1


def read_results(path, modes):
    """Figures by mode from a session's results file."""
    figures = {}
    header = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "corner":
                header = " ".join(words[3:])
            elif len(words) >= 2 and words[0] == "mode":
                values = dict(zip(words[2::2], words[3::2]))
                figures[words[1]] = values
    missing = [mode for mode in modes if mode not in figures or
               any(name not in figures[mode] for name in FIGURES)]
    if missing:
        raise ValueError(f"no figures for {' '.join(missing)} in {path}")
    for mode in modes:
        for name in FIGURES:
            figures[mode][name] = float(figures[mode][name])
    return header, figures


def main():
    parser = argparse.ArgumentParser(description="Times the top with its six slices flat.")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-spef", default="")
    parser.add_argument("--slice-spef", default="")
    parser.add_argument("--mode", action="append", required=True, help="NAME=SDC")
    parser.add_argument("--lib", action="append", required=True, help="CORNER:LIBERTY")
    parser.add_argument("--propagated", action="store_true", help="the netlists hold clock trees")
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script, with {script}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each session")
    parser.add_argument("--jobs", type=int, default=4, help="sessions side by side (default 4)")
    args = parser.parse_args()

    modes = [item.split("=", 1) for item in args.mode]
    libs = defaultdict(list)
    for item in args.lib:
        corner, path = item.split(":", 1)
        libs[corner].append(path)
    inputs = [args.top_netlist, args.slice_netlist] + [sdc for mode, sdc in modes]
    inputs += [path for paths in libs.values() for path in paths]
    inputs += [path for path in (args.top_spef, args.slice_spef) if path]
    missing = [path for path in inputs if not os.path.exists(path)]
    if missing:
        return fail(f"missing {' '.join(missing)}")

    summary_path = os.path.join(args.work, "summary.json")
    if os.path.exists(summary_path):
        os.remove(summary_path)

    # One session for each corner and mode, as sign-off times them: with the
    # modes as scenes of one session, each SDC picked its budgets' reference
    # register among the scenes read before it, and a scene defined after
    # the parasitics had been read timed without them (run 12).
    def session(corner, mode, sdc):
        folder = os.path.abspath(os.path.join(args.work, corner, mode))
        os.makedirs(folder, exist_ok=True)
        results = os.path.join(folder, "results.txt")
        if os.path.exists(results):
            os.remove(results)
        environment = dict(os.environ,
                           FLAT_CORNER=corner,
                           FLAT_RESULTS=results,
                           FLAT_LIBS=" ".join(os.path.abspath(path) for path in libs[corner]),
                           FLAT_TOP_NETLIST=os.path.abspath(args.top_netlist),
                           FLAT_SLICE_NETLIST=os.path.abspath(args.slice_netlist),
                           FLAT_TOP_SPEF=os.path.abspath(args.top_spef) if args.top_spef else "",
                           FLAT_SLICE_SPEF=os.path.abspath(args.slice_spef) if args.slice_spef else "",
                           FLAT_MODES=f"{mode} {os.path.abspath(sdc)}",
                           FLAT_PROPAGATED="1" if args.propagated else "0")
        command = shlex.split(args.timer.format(script=SCRIPT))
        log_path = os.path.join(folder, "session.log")
        start = time.monotonic()
        try:
            with open(log_path, "w") as log:
                result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment,
                                        cwd=folder, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            return f"{corner} {mode} session passed its time-out of {args.timeout} s, log {log_path}"
        except OSError as error:
            return f"timer did not start: {error}"
        seconds = time.monotonic() - start
        if result.returncode != 0 or not os.path.exists(results):
            with open(log_path, errors="replace") as handle:
                print("".join(handle.readlines()[-10:]), end="")
            return f"{corner} {mode} session ended with {result.returncode} and no results, log {log_path}"
        try:
            header, figures = read_results(results, [mode])
        except ValueError as error:
            return str(error)
        return header, figures[mode], seconds

    jobs = [(corner, mode, sdc) for corner in libs for mode, sdc in modes]
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        outcomes = list(pool.map(lambda job: session(*job), jobs))
    errors = [outcome for outcome in outcomes if isinstance(outcome, str)]
    if errors:
        return fail("; ".join(errors))

    summary = {}
    for (corner, mode, sdc), (header, figures, seconds) in zip(jobs, outcomes):
        entry = summary.setdefault(corner, {"parasitics": header, "seconds": {}, "modes": {}})
        entry["seconds"][mode] = round(seconds)
        entry["modes"][mode] = figures
        print(f"flat timing: {corner} {mode} in {seconds:.0f} s, parasitics {header}")

    with open(summary_path, "w") as handle:
        json.dump(summary, handle, indent=1)

    print(f"{'mode':<8} {'corner':<6} {'setup WNS':>10} {'setup TNS':>12} {'hold WNS':>10} {'hold TNS':>12}  (ps)")
    negative = []
    for corner, data in summary.items():
        for mode, values in data["modes"].items():
            print(f"{mode:<8} {corner:<6} {values['setup_wns']:>10.2f} {values['setup_tns']:>12.2f} "
                  f"{values['hold_wns']:>10.2f} {values['hold_tns']:>12.2f}")
            for check in ("setup", "hold"):
                if values[f"{check}_wns"] < 0:
                    negative.append(f"{check} in {mode} at {corner}")
    if negative:
        return fail(f"negative slack: {', '.join(negative)}")
    print(f"flat timing: PASS: {len(modes)} modes at {len(summary)} corners, no negative slack")
    return 0


if __name__ == "__main__":
    sys.exit(main())
