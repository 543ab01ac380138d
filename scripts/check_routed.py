#!/usr/bin/env python3
# ============================================================================
# check_routed.py : routed slack and router markers against pending
# ============================================================================

import argparse
import math
import re
import sys

# Misses by kind, each waived by the pending row <level>_routed_<kind>
KINDS = {
    "setup": "a setup WNS below 0 ps at any corner",
    "hold":  "a hold WNS below 0 ps at any corner",
    "drc":   "router markers above 0",
    "open":  "nets left without wires above 0",
}

MARKERS = "router markers"
OPEN_NETS = "nets left open"
COUNTS = (MARKERS, OPEN_NETS)

# The timer reports this slack, or more, where no path is timed.
NO_PATHS = 1e20

EPILOG = "pending keys (rows without a colon in signoff/pending):\n" + "\n".join(
    f"  LEVEL_routed_{kind:<6} {text}" for kind, text in KINDS.items()) + """

LEVEL is the value of --level, as in slice_routed_setup or top_routed_drc. A
row holds its key, then the reason. A missing or unreadable file, a missing,
repeated or unparsable line, and a slack that times no path fail as well.
Exit 0 passes, 1 fails with one line for each miss."""


def read_summary(path, corners):
    """Required figures of the summary, and the problems found reading them."""
    wanted = [f"{kind} WNS {corner} (ps)" for kind in ("setup", "hold") for corner in corners]
    wanted.extend(COUNTS)
    lines = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = re.match(r"^(.*\S)\s+(\S+)\s*$", line)
            if match and match.group(1) in wanted:
                lines.setdefault(match.group(1), []).append((number, match.group(2)))

    figures = {}
    problems = []
    for label in wanted:
        found = lines.get(label, [])
        if not found:
            problems.append(f"{path}: no line '{label}'")
            continue
        if len(found) > 1:
            problems.append(f"{path}: '{label}' is given on lines {', '.join(str(n) for n, _ in found)}")
            continue
        number, text = found[0]
        try:
            value = int(text) if label in COUNTS else float(text)
        except ValueError:
            value = None
        if value is None or not math.isfinite(value) or (label in COUNTS and value < 0):
            problems.append(f"{path}:{number}: '{label}' reads '{text}', not a number")
        elif abs(value) >= NO_PATHS:
            problems.append(f"{path}:{number}: '{label}' reads {text}, so no path is timed")
        else:
            figures[label] = value
    return figures, problems


def read_pending(path):
    """Project rows of the pending list by key, with their reasons."""
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            words = text.split(None, 1)
            key, reason = words[0], words[1] if len(words) > 1 else ""
            if ":" not in key:
                rows[key] = (number, reason.strip())
    return rows


def main():
    parser = argparse.ArgumentParser(
        description="Fails on negative routed slack, router markers or open nets that the pending list does not hold.",
        epilog=EPILOG, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", required=True, choices=["slice", "top"], help="first word of the pending keys")
    parser.add_argument("--summary", required=True, help="routed summary of the level (routed.txt)")
    parser.add_argument("--pending", default="signoff/pending", help="pending list (default signoff/pending)")
    parser.add_argument("--corner", action="append", help="corner of the summary, once each (default slow, fast)")
    args = parser.parse_args()
    corners = args.corner or ["slow", "fast"]
    name = f"check_routed: {args.level}"

    try:
        figures, problems = read_summary(args.summary, corners)
        pending = read_pending(args.pending)
    except OSError as error:
        print(f"{name}: FAIL: {error.filename}: {error.strerror}")
        return 1
    except UnicodeDecodeError as error:
        print(f"{name}: FAIL: a file is not text ({error.reason})")
        return 1

    # Figures beyond their limit, by kind
    misses = {kind: [] for kind in KINDS}
    for label, value in figures.items():
        if label in COUNTS:
            if value > 0:
                misses["drc" if label == MARKERS else "open"].append(f"{label} {value}")
        elif value < 0:
            misses[label.split()[0]].append(f"{label} {value:.1f}")

    failures = [f"{name}: FAIL: {problem}" for problem in problems]
    for kind, found in misses.items():
        key = f"{args.level}_routed_{kind}"
        for item in found:
            if key not in pending:
                failures.append(f"{name}: FAIL: {item}, and {args.pending} has no row {key}")
            elif not pending[key][1]:
                failures.append(f"{name}: FAIL: {item}, and row {key} on line {pending[key][0]} "
                                f"of {args.pending} gives no reason")
            else:
                print(f"{name}: pending: {item} ({key})")
        if not found and not problems and key in pending:
            print(f"{name}: note: {key} is pending but no longer needed")

    for line in failures:
        print(line)
    if failures:
        return 1
    print(f"{name}: pass ({', '.join(f'{label} {value}' for label, value in figures.items())})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
