#!/usr/bin/env python3
# ============================================================================
# check_clock_slew.py : clock-path transition limit of the SDC
# ============================================================================

import argparse
import glob
import json
import re
import sys

LIMIT = re.compile(r"^\s*set_max_transition\b[^#\n]*-clock_path\b", re.M)


def fail(message):
    print(f"clock slew: FAIL: {message}")
    return 1


def main():
    parser = argparse.ArgumentParser(description="Clock-path slew in the flat timing sessions.")
    parser.add_argument("--constraints", action="append", required=True, help="SDC files or globs")
    parser.add_argument("--summary", required=True, help="summary.json of the flat timing sessions")
    args = parser.parse_args()

    files = sorted(set(path for pattern in args.constraints for path in glob.glob(pattern)))
    if not files:
        return fail(f"no SDC in {' '.join(args.constraints)}")
    limited = []
    for path in files:
        with open(path) as handle:
            if LIMIT.search(handle.read()):
                limited.append(path)

    # The requirement holds only where the SDC sets such a limit.
    if not limited:
        print(f"clock slew: PASS: the SDC sets no clock-path transition limit "
              f"(set_max_transition -clock_path) in {len(files)} files, so there is nothing to hold")
        return 0

    try:
        with open(args.summary) as handle:
            summary = json.load(handle)
        rows = [(corner, mode, int(values["clock_slew_violators"]), values["clock_slew_worst"])
                for corner, data in summary.items() for mode, values in data["modes"].items()]
    except (OSError, ValueError, KeyError, TypeError) as error:
        return fail(f"cannot read the flat timing summary {args.summary}: {error!r}")
    if not rows:
        return fail(f"no mode in {args.summary}")

    print(f"clock slew: limit set in {' '.join(limited)}")
    for corner, mode, count, worst in rows:
        print(f"clock slew: {mode:<8} {corner:<6} {count} clock pins over the limit, worst slack {worst}")
    failing = [f"{mode} at {corner}" for corner, mode, count, worst in rows if count > 0]
    if failing:
        return fail(f"clock pins over the limit in {', '.join(failing)}")
    print(f"clock slew: PASS: no clock pin over the limit in {len(rows)} modes and corners")
    return 0


if __name__ == "__main__":
    sys.exit(main())
