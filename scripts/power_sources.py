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

def bump_array(die, origin, pitch, nets):
    """Bumps on a square grid of the given pitch from the origin, over the
    whole die, with the nets alternating along every row and column."""
    bumps = defaultdict(list)
    column = 0
    x = origin[0]
    while x <= die[2]:
        row = 0
        y = origin[1]
        while y <= die[3]:
            bumps[nets[(column + row) % len(nets)]].append((x, y))
            y += pitch
            row += 1
        x += pitch
        column += 1
    for net in nets:
        if not bumps[net]:
            raise SourceError(f"{net} has no bump inside the die")
    return bumps


def feed_points(net, bumps, die, straps, layer, pad, step):
    """Each bump's pad, a square of the given side, feeds every strap of the
    net on the feed layer that lies wholly under it, at points one step
    apart along the strap and inside the pad and the die."""
    feed = straps.get((net, layer), [])
    if not feed:
        raise SourceError(f"{net} has no straps on {layer}")
    vertical = sum(1 for x0, y0, x1, y1 in feed if y1 - y0 > x1 - x0) > len(feed) / 2
    half = pad / 2

    points = []
    for bx, by in bumps:
        fed = 0
        for x0, y0, x1, y1 in feed:
            across = (x0, x1) if vertical else (y0, y1)
            centre = bx if vertical else by
            if across[0] < centre - half or across[1] > centre + half:
                continue
            line = (across[0] + across[1]) / 2
            offset = -half + step / 2
            while offset < half:
                along = (by if vertical else bx) + offset
                px, py = (line, along) if vertical else (along, line)
                on_wire = x0 <= px <= x1 and y0 <= py <= y1
                in_die = die[0] <= px <= die[2] and die[1] <= py <= die[3]
                if on_wire and in_die:
                    points.append((round(px, 3), round(py, 3)))
                    fed += 1
                offset += step
        if fed == 0:
            raise SourceError(f"{net} bump at ({bx:.3f}, {by:.3f}) covers none of its {layer} straps")
    return points


def nearest_spacing(bumps):
    """Smallest centre distance between two bumps of any nets."""
    every = [bump for net_bumps in bumps.values() for bump in net_bumps]
    if len(every) < 2:
        raise SourceError("fewer than two bumps")
    return min(((ax - bx) ** 2 + (ay - by) ** 2) ** 0.5
               for index, (ax, ay) in enumerate(every) for bx, by in every[index + 1:])


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def write_toml(path, def_path, layer, pad, points):
    rule = "# " + "=" * 76
    lines = [
        rule,
        f"# {os.path.basename(path)} : supply feed points, written by scripts/power_sources.py",
        rule,
        "",
        f"# Bumps with {pad:g} um pads on the {layer} straps of {os.path.relpath(def_path)}",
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
    parser.add_argument("--nets", required=True,
                        help="NET,NET: the supplies in the order in which they alternate")
    parser.add_argument("--origin", required=True, help="X,Y: centre of the first bump, um")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=50.0, help="pitch of the bump array, um")
    parser.add_argument("--min-pitch", type=float, default=50.0,
                        help="required centre distance of neighbouring bumps, either net, um")
    parser.add_argument("--pad", type=float, default=16.0, help="side of a bump's pad, um")
    parser.add_argument("--step", type=float, default=2.0, help="feed points' spacing along a strap, um")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        nets = args.nets.split(",")
        if len(nets) < 2 or len(set(nets)) != len(nets) or not all(re.fullmatch(r"\w+", net) for net in nets):
            raise SourceError(f"--nets wants two or more distinct supplies: {args.nets}")
        match = re.fullmatch(r"(-?[\d.]+),(-?[\d.]+)", args.origin)
        if not match:
            raise SourceError(f"--origin wants X,Y: {args.origin}")
        origin = (float(match.group(1)), float(match.group(2)))
        if not os.path.exists(args.def_path):
            raise SourceError(f"missing {args.def_path}")
        die, straps = read_straps(args.def_path, set(nets), {args.layer})
        bumps = bump_array(die, origin, args.pitch, nets)
        spacing = nearest_spacing(bumps)
        if spacing < args.min_pitch - 1e-6:
            raise SourceError(f"bumps stand {spacing:.3f} um apart, under the {args.min_pitch:g} um pitch")
        if spacing < args.pad:
            raise SourceError(f"pads of {args.pad:g} um overlap at a {spacing:.3f} um spacing")
        points = {net: feed_points(net, bumps[net], die, straps, args.layer, args.pad, args.step)
                  for net in nets}
        taken = [point for net_points in points.values() for point in net_points]
        if len(set(taken)) != len(taken):
            raise SourceError("two nets share a feed point")
    except SourceError as error:
        print(f"power sources: FAIL: {error}")
        return 1

    write_toml(args.output, args.def_path, args.layer, args.pad, points)
    counts = ", ".join(f"{net} {len(points[net])} points under {len(bumps[net])} bumps" for net in points)
    print(f"power sources: PASS: {counts}, {args.pad:g} um pads on {args.layer}, nearest bumps "
          f"{spacing:.3f} um apart, "
          f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
