#!/usr/bin/env python3
# ============================================================================
# check_routed.py : routed slack and router markers against pending
# ============================================================================

import argparse
import math
import os
import re
import sys

# Misses by kind, each allowed only as far as the pending row
# <level>_routed_<kind> states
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

# TNS and WNS are printed to 0.1 ps.
ROUNDING = 0.05

SLACK_BOUND = re.compile(r"at (\w+) down to (-\d+(?:\.\d+)?) ps(?: on (\S+))?$")
COUNT_BOUND = re.compile(r"up to (\d+) (markers|nets)$")

EPILOG = "pending keys (rows without a colon in signoff/pending):\n" + "\n".join(
    f"  LEVEL_routed_{kind:<6} {text}" for kind, text in KINDS.items()) + """

LEVEL is the value of --level, as in slice_routed_setup or top_routed_drc. A
row holds its key, then its bounds, a semicolon and the reason. The bounds of
a setup or hold row are one or more clauses joined by 'and':

  at CORNER down to -0.5 ps              WNS at that corner no lower
  at CORNER down to -0.5 ps on ENDPOINT  and that endpoint the only one
                                         below 0 ps (TNS equal to WNS, and
                                         the worst path of the corner's
                                         path report ends there)

A corner without a clause must not miss. A drc or open row states 'up to N
markers' or 'up to N nets'. A row without bounds, a worse figure, a missing
or unreadable file, a missing, repeated or unparsable line, and a slack that
times no path fail. Exit 0 passes, 1 fails with one line for each miss."""


def read_summary(path, corners):
    """Required figures of the summary, and the problems found reading them."""
    wanted = [f"{kind} {figure} {corner} (ps)" for kind in ("setup", "hold") for figure in ("WNS", "TNS")
              for corner in corners]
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
    """Project rows of the pending list by key, with their line and text."""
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


def parse_bounds(kind, text, corners):
    """Bounds of a routed row: {corner: (ps, endpoint)} for slack, or a count.
    Raises ValueError where the row states none that can be read."""
    head, _, reason = text.partition(";")
    if not reason.strip():
        raise ValueError("gives no bound followed by ';' and a reason")
    if kind in ("drc", "open"):
        match = COUNT_BOUND.fullmatch(head.strip())
        if not match or match.group(2) != ("markers" if kind == "drc" else "nets"):
            raise ValueError(f"states '{head.strip()}', not 'up to N {'markers' if kind == 'drc' else 'nets'}'")
        return int(match.group(1))
    bounds = {}
    for clause in head.split(" and "):
        match = SLACK_BOUND.fullmatch(clause.strip())
        if not match:
            raise ValueError(f"states '{clause.strip()}', not 'at CORNER down to -X ps [on ENDPOINT]'")
        corner, value, endpoint = match.group(1), float(match.group(2)), match.group(3)
        if corner not in corners:
            raise ValueError(f"names corner '{corner}', which the summary does not have")
        if corner in bounds:
            raise ValueError(f"bounds corner '{corner}' twice")
        bounds[corner] = (value, endpoint)
    return bounds


def worst_endpoint(path):
    """Endpoint and slack of the worst path in a timing report."""
    worst = None
    endpoint = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^Endpoint: (\S+)", line)
            if match:
                endpoint = match.group(1)
                continue
            match = re.match(r"^\s*(-?\d+(?:\.\d+)?)\s+slack \((?:VIOLATED|MET)\)", line)
            if match:
                if endpoint is None:
                    raise ValueError(f"{path}: a slack line before any endpoint")
                slack = float(match.group(1))
                if worst is None or slack < worst[1]:
                    worst = (endpoint, slack)
                endpoint = None
    if worst is None:
        raise ValueError(f"{path}: no path with an endpoint and a slack")
    return worst


def slack_misses(kind, figures, corners, bounds, summary):
    """Lines for each corner whose slack the row's bounds do not hold."""
    misses = []
    reports = {"setup": "routed_paths_{}.txt", "hold": "routed_hold_paths_{}.txt"}
    for corner in corners:
        wns = figures.get(f"{kind} WNS {corner} (ps)")
        tns = figures.get(f"{kind} TNS {corner} (ps)")
        if wns is None or tns is None:
            continue
        if corner not in bounds:
            if wns < 0:
                misses.append(f"{kind} WNS {corner} {wns:.1f} ps, and the row bounds no miss at {corner}")
            continue
        value, endpoint = bounds[corner]
        if wns < value - ROUNDING:
            misses.append(f"{kind} WNS {corner} {wns:.1f} ps, below the row's {value:g} ps")
        if endpoint is None:
            continue
        if abs(tns - min(wns, 0.0)) > ROUNDING:
            misses.append(f"{kind} TNS {corner} {tns:.1f} ps against WNS {wns:.1f} ps, so endpoints other "
                          f"than {endpoint} miss")
        if wns < 0:
            report = os.path.join(os.path.dirname(summary), reports[kind].format(corner))
            try:
                name, slack = worst_endpoint(report)
            except OSError as error:
                misses.append(f"{error.filename}: {error.strerror}")
                continue
            except ValueError as error:
                misses.append(str(error))
                continue
            if name != endpoint:
                misses.append(f"worst {kind} endpoint at {corner} is {name} ({slack:g} ps), not the row's {endpoint}")
    return misses


def main():
    parser = argparse.ArgumentParser(
        description="Fails on negative routed slack, router markers or open nets beyond what the pending list states.",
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

    failures = [f"{name}: FAIL: {problem}" for problem in problems]
    for kind in KINDS:
        key = f"{args.level}_routed_{kind}"
        if kind in ("setup", "hold"):
            found = [label for label, value in figures.items() if label.startswith(f"{kind} WNS") and value < 0]
        else:
            label = MARKERS if kind == "drc" else OPEN_NETS
            found = [label] if figures.get(label, 0) > 0 else []
        if key not in pending:
            failures.extend(f"{name}: FAIL: {label} {figures[label]:g}, and {args.pending} has no row {key}"
                            for label in found)
            continue
        number, text = pending[key]
        try:
            bounds = parse_bounds(kind, text, corners)
        except ValueError as error:
            failures.append(f"{name}: FAIL: row {key} on line {number} of {args.pending} {error}")
            continue
        if kind in ("setup", "hold"):
            misses = slack_misses(kind, figures, corners, bounds, args.summary)
        else:
            label = MARKERS if kind == "drc" else OPEN_NETS
            count = figures.get(label)
            misses = [f"{label} {count}, above the row's {bounds}"] if count is not None and count > bounds else []
        failures.extend(f"{name}: FAIL: {miss} ({key}, line {number})" for miss in misses)
        for label in found:
            if not misses:
                print(f"{name}: pending: {label} {figures[label]:g}, within row {key}")
        if not found and not problems:
            print(f"{name}: note: {key} is pending but no longer needed")

    for line in failures:
        print(line)
    if failures:
        return 1
    print(f"{name}: pass ({', '.join(f'{label} {value}' for label, value in figures.items())})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
