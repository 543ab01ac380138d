#!/usr/bin/env python3
# ============================================================================
# power_sources.py : bump feed points on the top's M9 straps
# ============================================================================

import argparse
import os
import re
import sys
from collections import defaultdict

WIRE = re.compile(r"(?:\+ ROUTED|NEW) (\w+) (\d+) \+ SHAPE STRIPE "
                  r"\( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)\s*$")


class SourceError(Exception):
    pass


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------

def read_straps(path, nets, layers):
    """Die outline and the stripes of each net on each layer, in microns:
    (x0, y0, x1, y1) of the wire's rectangle."""
    scale = None
    die = None
    straps = defaultdict(list)
    net = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if scale is None and line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    raise SourceError(f"die area is not a rectangle: {line.strip()}")
                die = numbers
            elif line.startswith("SPECIALNETS"):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif inside:
                text = line.strip()
                if text.startswith("- "):
                    net = text.split()[1]
                    continue
                match = WIRE.search(text)
                if net in nets and match and match.group(1) in layers:
                    layer, width, x0, y0, x1, y1 = match.groups()
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    half = int(width) / 2
                    x0, y0, x1, y1 = (int(value) for value in (x0, y0, x1, y1))
                    if x0 == x1:
                        box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
                    elif y0 == y1:
                        box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
                    else:
                        raise SourceError(f"diagonal stripe on {net}: {text}")
                    straps[(net, layer)].append(box)
    if scale is None or die is None:
        raise SourceError(f"no units or die area in {path}")
    die = [value / scale for value in die]
    for key in straps:
        straps[key] = [tuple(value / scale for value in box) for box in straps[key]]
    return die, straps


# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------

def centre_lines(boxes, vertical):
    """Centre lines of the straps that run in one direction."""
    lines = set()
    for x0, y0, x1, y1 in boxes:
        if vertical and y1 - y0 > x1 - x0:
            lines.add(round((x0 + x1) / 2, 4))
        elif not vertical and x1 - x0 > y1 - y0:
            lines.add(round((y0 + y1) / 2, 4))
    return sorted(lines)


def feed_points(net, die, straps, layer, cross_layer, pitch):
    """A bump stands where a net's strap on the feed layer crosses its own
    strap on the layer below, and those crossings form the bump grid."""
    feed = straps.get((net, layer), [])
    cross = straps.get((net, cross_layer), [])
    if not feed or not cross:
        raise SourceError(f"{net} has no straps on {layer} and {cross_layer}")
    vertical = sum(1 for x0, y0, x1, y1 in feed if y1 - y0 > x1 - x0) > len(feed) / 2
    along = centre_lines(feed, vertical)
    across = centre_lines(cross, not vertical)
    for name, values in ((layer, along), (cross_layer, across)):
        steps = {round(b - a, 3) for a, b in zip(values, values[1:])}
        if len(values) < 2 or steps != {pitch}:
            raise SourceError(f"{net} straps on {name} are not on a {pitch} um pitch: {values}")

    points = []
    for first in along:
        for second in across:
            x, y = (first, second) if vertical else (second, first)
            on_wire = any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in feed)
            in_die = die[0] <= x <= die[2] and die[1] <= y <= die[3]
            if not (on_wire and in_die):
                raise SourceError(f"{net} point ({x}, {y}) is not on its {layer} wire inside the die")
            points.append((x, y))
    return points


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def write_toml(path, def_path, layer, points):
    rule = "# " + "=" * 76
    lines = [
        rule,
        f"# {os.path.basename(path)} : supply feed points, written by scripts/power_sources.py",
        rule,
        "",
        f"# Bumps on the {layer} straps of {os.path.relpath(def_path)}",
        "",
        "[power]",
    ]
    for net, net_points in points.items():
        rows = ",\n".join(f'  ["{layer}", {x:.3f}, {y:.3f}]' for x, y in net_points)
        lines.append(f"sources.{net} = [\n{rows},\n]")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Writes the feed points of each supply for sign-off.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--net", action="append", required=True)
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--cross-layer", default="M8")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch of each rail, um")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        if not os.path.exists(args.def_path):
            raise SourceError(f"missing {args.def_path}")
        die, straps = read_straps(args.def_path, set(args.net), {args.layer, args.cross_layer})
        points = {net: feed_points(net, die, straps, args.layer, args.cross_layer, args.pitch)
                  for net in args.net}
        taken = [point for net_points in points.values() for point in net_points]
        if len(set(taken)) != len(taken):
            raise SourceError("two nets share a feed point")
    except SourceError as error:
        print(f"power sources: FAIL: {error}")
        return 1

    write_toml(args.output, args.def_path, args.layer, points)
    counts = ", ".join(f"{net} {len(net_points)}" for net, net_points in points.items())
    print(f"power sources: PASS: {counts} feed points on {args.layer} at a {args.pitch:g} um pitch, "
          f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
