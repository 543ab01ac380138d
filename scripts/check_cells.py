#!/usr/bin/env python3
# ============================================================================
# check_cells.py : threshold mix and hold-buffer area of a netlist
# ============================================================================

import argparse
import glob
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
from check_floorplan import Layout, read_lef  # noqa: E402

STANDARD_CELL = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
THRESHOLD_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
HOLD_INSERTED = re.compile(r"Inserted (\d+) hold buffers")


def read_cells(path, top):
    """Cell of each instance, from a netlist's module or a DEF's components."""
    if path.endswith(".def"):
        return {name: master for name, master, x, y, orient in Layout(path).components}
    modules = netlist.read(path)
    if top not in modules:
        return None
    return modules[top].cells


def split_cells(cells, blocks):
    """Standard cells by instance, and what is left out, by kind."""
    standard = {}
    left_out = Counter()
    unknown = Counter()
    for instance, cell in cells.items():
        if cell in blocks:
            left_out[cell] += 1
        elif cell.startswith(PHYSICAL_ONLY):
            left_out["physical"] += 1
        elif STANDARD_CELL.search(cell):
            standard[instance] = cell
        else:
            unknown[cell] += 1
    return standard, left_out, unknown


def describe(counter):
    return ", ".join(f"{count} {name}" for name, count in sorted(counter.items())) or "nothing"


# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

def check_threshold(name, standard, limit):
    counts = Counter(THRESHOLD_NAMES[STANDARD_CELL.search(cell).group(1)] for cell in standard.values())
    share = counts["SLVT"] / len(standard)
    passed = share <= limit
    print(f"{name}: {'PASS' if passed else 'FAIL'}: {counts['SLVT']} of {len(standard)} standard cells SLVT "
          f"({100 * share:.1f}%, limit {100 * limit:.0f}%), LVT {counts['LVT']}, RVT {counts['RVT']}")
    return 0 if passed else 1


# ----------------------------------------------------------------------------
# Hold-buffer area
# ----------------------------------------------------------------------------

def check_hold(name, standard, limit, lef_patterns, pattern, logs):
    lefs = sorted(set(path for item in lef_patterns for path in glob.glob(item)))
    masters = read_lef(lefs)
    missing = sorted(set(cell for cell in standard.values() if cell not in masters))
    if missing:
        print(f"{name}: FAIL: no LEF size for {len(missing)} cells, such as {missing[0]}")
        return 1

    area = {instance: masters[cell].width * masters[cell].height for instance, cell in standard.items()}
    total = sum(area.values())
    hold = [instance for instance in standard if pattern.match(instance)]
    hold_area = sum(area[instance] for instance in hold)
    share = hold_area / total

    # The flow's logs tell how many it inserted, so a change of naming shows.
    inserted = None
    for path in logs:
        if not os.path.exists(path):
            print(f"{name}: FAIL: missing log {path}")
            return 1
        with open(path, errors="replace") as handle:
            found = [int(count) for count in HOLD_INSERTED.findall(handle.read())]
        inserted = (inserted or 0) + sum(found)
    if inserted and not hold:
        print(f"{name}: FAIL: the logs report {inserted} hold buffers inserted, "
              f"but no instance matches {pattern.pattern}")
        return 1

    passed = share < limit
    logged = f", {inserted} inserted by the logs" if inserted is not None else ""
    print(f"{name}: {'PASS' if passed else 'FAIL'}: {len(hold)} hold buffers of {hold_area:.1f} um2 in "
          f"{total:.1f} um2 of standard cells ({100 * share:.2f}%, limit {100 * limit:.0f}%){logged}")
    return 0 if passed else 1


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Threshold mix or hold-buffer area of a netlist.")
    parser.add_argument("check", choices=["slvt", "hold"])
    parser.add_argument("--name", required=True, help="check name for the result line")
    parser.add_argument("--netlist", required=True, help="Verilog netlist or DEF")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[],
                        help="macro or hardened block, counted out")
    parser.add_argument("--limit", type=float, required=True, help="largest share, as a fraction")
    parser.add_argument("--lef", action="append", default=[], help="LEF files or globs for cell areas")
    parser.add_argument("--hold-pattern", default=r"hold\d+$", help="instance names of hold buffers")
    parser.add_argument("--log", action="append", default=[], help="flow logs that report hold repair")
    args = parser.parse_args()

    if not os.path.exists(args.netlist):
        print(f"{args.name}: FAIL: missing {args.netlist}")
        return 1
    cells = read_cells(args.netlist, args.top)
    if cells is None:
        print(f"{args.name}: FAIL: no module {args.top} in {args.netlist}")
        return 1
    standard, left_out, unknown = split_cells(cells, set(args.block))
    if unknown:
        print(f"{args.name}: FAIL: cells of no known kind: {describe(unknown)}")
        return 1
    if not standard:
        print(f"{args.name}: FAIL: no standard cell in {args.netlist}")
        return 1
    print(f"{args.name}: {len(standard)} standard cells in {args.netlist}, counted out: {describe(left_out)}")

    if args.check == "slvt":
        return check_threshold(args.name, standard, args.limit)
    return check_hold(args.name, standard, args.limit, args.lef, re.compile(args.hold_pattern), args.log)


if __name__ == "__main__":
    sys.exit(main())
