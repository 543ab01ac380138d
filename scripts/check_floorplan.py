#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed slice and top against the floorplan rules
# ============================================================================

import argparse
import fnmatch
import glob
import os
import re
import sys
from collections import defaultdict

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

UTILIZATION_TARGET = 0.66
UTILIZATION_TOLERANCE = 0.06    # placed DEFs lie below the routed figure
CHANNEL_LIMIT_UM = 10.0
TAP_REACH_UM = 30.0
SLICE_TOP_LAYER = "M6"
TOP_TOP_LAYER = "M7"
SLICE_SUPPLY_LAYER = "M6"
SLICE_BLOCKED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6"]
SLICE_MACRO = "fakeregfile_128x64"
SLICE_MASTER = "ars_slice"
INGRESS = ("ing0_", "ing1_")
EGRESS = ("egr_",)
EGRESS_SPAN_UM = 200.0
SUPPLIES = ("VDD", "VSS")
EPSILON_UM = 0.001

# Slice pins: both chains in one band on the west and east edges next to the
# north edge, clear of the macro columns, each input bit level with its
# output bit on the same layer. Exchange pairs on the north edge within one
# track of each other.
SLICE_BAND_UM = 68.0
SLICE_BAND_LAYERS = ("M4",)
SLICE_CHAIN_PAIRS = (("flit_in_", "flit_out_"), ("chain_in_", "chain_out_"))
SLICE_EXCHANGE_PAIR = ("cross_out_", "cross_in_")
SLICE_EXCHANGE_LAYERS = ("M3", "M5")
TRACK_PITCH_UM = {"M3": 0.036, "M5": 0.048}


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else 0


# ----------------------------------------------------------------------------
# LEF and DEF reading
# ----------------------------------------------------------------------------

class Master:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.kind = ""
        self.pins = defaultdict(list)


def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        layer = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = Master(words[1])
                    masters[master.name] = master
                elif master is None:
                    continue
                elif words[0] == "SIZE":
                    master.width = float(words[1])
                    master.height = float(words[3])
                elif words[0] == "CLASS" and not master.kind:
                    master.kind = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "OBS":
                    pin = None
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT" and pin is not None:
                    box = [float(value) for value in words[1:5]]
                    master.pins[pin].append((layer, box))
                elif words[0] == "END" and len(words) > 1 and words[1] == master.name:
                    master = None
    return masters


def def_statements(text, section):
    match = re.search(r"^%s\b.*?;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip()]


class Layout:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [float(value) for value in re.search(
            r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
        self.die = [value / self.scale for value in die]

        self.rows = []
        for row in re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \w+ DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                              text, re.M):
            site, x, y, count_x, count_y, step_x, step_y = row
            self.rows.append((float(x) / self.scale, float(y) / self.scale,
                              int(count_x) * float(step_x) / self.scale))

        self.components = []
        for statement in def_statements(text, "COMPONENTS"):
            match = re.match(r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)",
                             statement, re.S)
            if match:
                name, master, x, y, orient = match.groups()
                self.components.append((name.replace("\\", ""), master,
                                        float(x) / self.scale, float(y) / self.scale, orient))

        self.pins = []
        for statement in def_statements(text, "PINS"):
            name = statement.split()[1]
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", statement)
            layers = re.findall(r"\+ LAYER (\S+)", statement)
            point = None
            if place:
                point = (float(place.group(1)) / self.scale, float(place.group(2)) / self.scale)
            self.pins.append((name.replace("\\", ""), point, layers))

        self.route_blockages = []
        self.place_blockages = []
        for statement in def_statements(text, "BLOCKAGES"):
            box = [float(value) / self.scale for value in
                   re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement).groups()]
            layer = re.search(r"- LAYER (\S+)", statement)
            if layer:
                self.route_blockages.append((layer.group(1), box))
            elif "- PLACEMENT" in statement and "+ SOFT" not in statement and "+ PARTIAL" not in statement:
                self.place_blockages.append(box)


def oriented_box(x, y, orient, master):
    if orient in ("E", "W", "FE", "FW"):
        return [x, y, x + master.height, y + master.width]
    return [x, y, x + master.width, y + master.height]


def transform(point, x, y, orient, master):
    """Maps a point of the master into the die for N, S, FN and FS."""
    px, py = point
    if orient == "N":
        return x + px, y + py
    if orient == "FN":
        return x + master.width - px, y + py
    if orient == "FS":
        return x + px, y + master.height - py
    if orient == "S":
        return x + master.width - px, y + master.height - py
    raise ValueError("orientation %s" % orient)


def slice_pin_side(name):
    """Edge of the slice's own frame that must hold this signal pin."""
    if name.startswith(("flit_in_", "chain_in_")):
        return "west"
    if name.startswith(("flit_out_", "chain_out_", "out_")):
        return "east"
    return "north"


def signal_pin_edge(master):
    """Edge of the master's own frame that holds its signal pins."""
    edges = defaultdict(int)
    for name, shapes in master.pins.items():
        if name in SUPPLIES:
            continue
        for layer, (x0, y0, x1, y1) in shapes:
            if x0 <= EPSILON_UM:
                edges["west"] += 1
            elif x1 >= master.width - EPSILON_UM:
                edges["east"] += 1
            elif y0 <= EPSILON_UM:
                edges["south"] += 1
            elif y1 >= master.height - EPSILON_UM:
                edges["north"] += 1
    return max(edges, key=edges.get) if edges else None


def edge_of(point, die):
    x, y = point
    near = [(abs(x - die[0]), "west"), (abs(x - die[2]), "east"),
            (abs(y - die[1]), "south"), (abs(y - die[3]), "north")]
    distance, side = min(near)
    return side if distance <= 1.0 else "inside"


# ----------------------------------------------------------------------------
# Reporting
# ----------------------------------------------------------------------------

class Checks:
    def __init__(self, only=None):
        self.failed = 0
        self.judged = 0
        self.only = only or []

    def result(self, name, passed, detail, always=False):
        if self.only and not always and not any(fnmatch.fnmatchcase(name, pattern) for pattern in self.only):
            return
        self.judged += 1
        print("%-4s %-32s %s" % ("PASS" if passed else "FAIL", name, detail))
        if not passed:
            self.failed += 1


def read_config(path):
    values = {}
    folders = [os.path.dirname(os.path.abspath(path))]
    files = [path, os.path.join(folders[0], "..", "common.mk")]
    for name in files:
        if not os.path.exists(name):
            continue
        with open(name) as handle:
            for line in handle:
                match = re.match(r"\s*(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$", line)
                if match and match.group(1) not in values:
                    values[match.group(1)] = match.group(2)
    return values


# ----------------------------------------------------------------------------
# Shared checks
# ----------------------------------------------------------------------------

def check_taps(checks, prefix, layout):
    taps = defaultdict(list)
    for name, master, x, y, orient in layout.components:
        if master.startswith("TAPCELL"):
            taps[round(y, 3)].append(x)
    worst = 0.0
    missing = 0
    for x, y, length in layout.rows:
        inside = sorted(tap for tap in taps[round(y, 3)] if x - EPSILON_UM <= tap <= x + length)
        if not inside:
            missing += 1
            continue
        points = [x] + inside + [x + length]
        reach = max(max(inside[0] - x, x + length - inside[-1]),
                    max((b - a) / 2.0 for a, b in zip(points[1:-1], points[2:-1])) if len(inside) > 1 else 0.0)
        worst = max(worst, reach)
    checks.result(prefix + ".taps", missing == 0 and worst <= TAP_REACH_UM,
                  "%d rows, %d without a tap, farthest point %.1f um from a tap (limit %.0f)"
                  % (len(layout.rows), missing, worst, TAP_REACH_UM))


def check_scan_flops(checks, prefix, layout, config):
    exclude = config.get("SCAN_EXCLUDE", "").split()
    plain = [name for name, master, x, y, orient in layout.components
             if re.match(r"DFF[HL]Q", master) and not any(fnmatch.fnmatchcase(name, pattern) for pattern in exclude)]
    scan = sum(1 for component in layout.components if component[1].startswith("SDF"))
    checks.result(prefix + ".scan_flops", not plain, "%d scan flops, %d plain flops outside %s%s"
                  % (scan, len(plain), " ".join(exclude) or "any exclusion",
                     (", such as " + plain[0]) if plain else ""))


def check_top_layer(checks, prefix, config, limit):
    layer = config.get("MAX_ROUTING_LAYER", "")
    checks.result(prefix + ".routing_layer", layer == limit,
                  "MAX_ROUTING_LAYER %s (required %s)" % (layer or "unset", limit))


def check_pin_layers(checks, prefix, layout, limit):
    high = [name for name, point, layers in layout.pins
            if name not in SUPPLIES and any(layer_number(layer) > layer_number(limit) for layer in layers)]
    checks.result(prefix + ".pin_layers", not high,
                  "%d signal pins above %s%s" % (len(high), limit, (", such as " + high[0]) if high else ""))


# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------

def check_slice(checks, layout, masters, config):
    die = layout.die
    core_x0 = min(x for x, y, length in layout.rows)
    core_y0 = min(y for x, y, length in layout.rows)
    core_x1 = max(x + length for x, y, length in layout.rows)
    core_y1 = max(y for x, y, length in layout.rows) + 0.27
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)

    # utilization: cells, taps and macros over the core
    area = 0.0
    unknown = set()
    for name, master, x, y, orient in layout.components:
        if master not in masters:
            unknown.add(master)
            continue
        if master.startswith("FILLER") or master.startswith("DECAP"):
            continue
        area += masters[master].width * masters[master].height
    utilization = area / core_area
    checks.result("slice.utilization",
                  not unknown and abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE,
                  "%.1f%% of the core (target %.0f%% +- %.0f points)%s"
                  % (100 * utilization, 100 * UTILIZATION_TARGET, 100 * UTILIZATION_TOLERANCE,
                     ", no LEF for " + " ".join(sorted(unknown)) if unknown else ""))

    # macros
    macros = [component for component in layout.components if component[1] == SLICE_MACRO]
    checks.result("slice.macro_count", len(macros) == 4, "%d %s macros (required 4)" % (len(macros), SLICE_MACRO))
    if not macros or SLICE_MACRO not in masters:
        checks.result("slice.macros", False, "no macro or no LEF of %s" % SLICE_MACRO, always=True)
        return
    master = masters[SLICE_MACRO]
    site, row = 0.054, 0.27
    edge = signal_pin_edge(master)
    centre = (core_x0 + core_x1) / 2.0

    outside, off_grid, facing_away, loose = [], [], [], []
    facing = {}
    for name, master_name, x, y, orient in macros:
        box = oriented_box(x, y, orient, master)
        if box[0] < die[0] - EPSILON_UM or box[2] > die[2] + EPSILON_UM or \
           box[1] < die[1] - EPSILON_UM or box[3] > die[3] + EPSILON_UM:
            outside.append(name)
        if abs(((x - core_x0) / site) - round((x - core_x0) / site)) > 0.01 or \
           abs(((y - core_y0) / row) - round((y - core_y0) / row)) > 0.01:
            off_grid.append(name)
        if edge not in ("west", "east") or orient not in ("N", "FN", "S", "FS"):
            facing_away.append(name)
            continue
        pins_west = (edge == "west") == (orient in ("N", "FS"))
        in_west_half = box[0] + box[2] < 2 * centre
        facing[name] = ("west" if pins_west else "east", round(y, 3), orient)
        if pins_west == in_west_half:
            facing_away.append(name)
        # outer edge flush with the core, closer than one site
        gap = box[0] - core_x0 if pins_west is False else core_x1 - box[2]
        if gap >= site - EPSILON_UM:
            loose.append("%s %.3f um" % (name, gap))

    checks.result("slice.macro_inside", not outside, "%d macros outside the die%s"
                  % (len(outside), (": " + " ".join(outside)) if outside else ""))
    checks.result("slice.macro_grid", not off_grid, "%d macros off the site and row grid%s"
                  % (len(off_grid), (": " + " ".join(off_grid)) if off_grid else ""))
    checks.result("slice.macro_pin_edges", not facing_away,
                  "%d macros with their pin edge away from the accumulator%s"
                  % (len(facing_away), (": " + " ".join(facing_away)) if facing_away else ""))
    checks.result("slice.macro_flush", not loose, "outer edges flush with the core%s"
                  % ((", not: " + ", ".join(loose)) if loose else ""))

    west = sorted((y, orient) for side, y, orient in facing.values() if side == "east")
    east = sorted((y, orient) for side, y, orient in facing.values() if side == "west")
    mirrored = {("FN", "N"), ("N", "FN"), ("FS", "S"), ("S", "FS")}
    pairs = len(west) == len(east) == 2 and all(
        abs(a[0] - b[0]) < EPSILON_UM and (a[1], b[1]) in mirrored for a, b in zip(west, east))
    checks.result("slice.macro_pairs", pairs,
                  "west column %s, east column %s (required two mirrored pairs at equal heights)"
                  % ([orient for y, orient in west], [orient for y, orient in east]))

    # halos: no row and no cell within the row halo of a macro
    halo_x = float(config.get("MACRO_ROWS_HALO_X", "0") or 0)
    halo_y = float(config.get("MACRO_ROWS_HALO_Y", "0") or 0)
    keep_outs = []
    for name, master_name, x, y, orient in macros:
        box = oriented_box(x, y, orient, master)
        keep_outs.append([box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y])
    intruders = []
    for name, master_name, x, y, orient in layout.components:
        if master_name == SLICE_MACRO or master_name not in masters:
            continue
        cell = oriented_box(x, y, orient, masters[master_name])
        for box in keep_outs:
            if cell[0] < box[2] - EPSILON_UM and cell[2] > box[0] + EPSILON_UM and \
               cell[1] < box[3] - EPSILON_UM and cell[3] > box[1] + EPSILON_UM:
                intruders.append(name)
                break
    checks.result("slice.macro_halos", halo_x > 0 and halo_y > 0 and not intruders,
                  "halo %.2f x %.2f um, %d cells inside%s" % (halo_x, halo_y, len(intruders),
                                                              (", such as " + intruders[0]) if intruders else ""))

    check_taps(checks, "slice", layout)
    check_scan_flops(checks, "slice", layout, config)

    # pins: both chains in on the west and out on the east with request and
    # grant, the rest north (toward the middle channel), supplies on M6
    wrong_side = []
    wrong_layer = []
    for name, point, layers in layout.pins:
        if name in SUPPLIES:
            if any(layer != SLICE_SUPPLY_LAYER for layer in layers):
                wrong_layer.append(name)
            continue
        required = slice_pin_side(name)
        if point is None or edge_of(point, die) != required:
            wrong_side.append("%s (%s)" % (name, required))
    checks.result("slice.pin_side", not wrong_side, "%d signal pins off their edge%s"
                  % (len(wrong_side), (", such as " + wrong_side[0]) if wrong_side else ""))
    checks.result("slice.supply_pins", not wrong_layer, "supply pins on %s only%s"
                  % (SLICE_SUPPLY_LAYER, (", not " + " ".join(wrong_layer)) if wrong_layer else ""))

    # band: west and east pins next to the north edge and above the macro rows
    pins = {name: (point, layers) for name, point, layers in layout.pins if name not in SUPPLIES}
    macro_top = max(oriented_box(x, y, orient, master)[3] for name, m, x, y, orient in macros) + halo_y
    band_low = max(die[3] - SLICE_BAND_UM, macro_top)
    side = [(name, point, layers) for name, (point, layers) in sorted(pins.items())
            if point is not None and edge_of(point, die) in ("west", "east")]
    outside = [name for name, point, layers in side if not band_low - EPSILON_UM <= point[1] <= die[3]]
    chain_layers = defaultdict(set)
    for name, point, layers in side:
        for prefixes in SLICE_CHAIN_PAIRS:
            if name.startswith(prefixes):
                chain_layers[prefixes[0]].update(layers)
    off_layer = ["%s on %s" % (prefix + "*", "+".join(sorted(layers))) for prefix, layers in sorted(chain_layers.items())
                 if len(layers) != 1 or not layers <= set(SLICE_BAND_LAYERS)]
    off_layer += ["no %s* pins" % west for west, east in SLICE_CHAIN_PAIRS if west not in chain_layers]
    low = min((point[1] for name, point, layers in side), default=0.0)
    high = max((point[1] for name, point, layers in side), default=0.0)
    checks.result("slice.pin_band", bool(side) and not outside and not off_layer,
                  "%d west and east pins at y %.3f to %.3f, band %.3f to %.3f on %s%s%s"
                  % (len(side), low, high, band_low, die[3], " and ".join(SLICE_BAND_LAYERS),
                     (", outside: %d such as %s" % (len(outside), outside[0])) if outside else "",
                     (", " + ", ".join(off_layer)) if off_layer else ""))

    # levels: each output bit level with its input bit, on the same layer
    level_pairs = defaultdict(int)
    unlevel = []
    for west_prefix, east_prefix in SLICE_CHAIN_PAIRS:
        for name, (point, layers) in sorted(pins.items()):
            if not name.startswith(east_prefix):
                continue
            partner = west_prefix + name[len(east_prefix):]
            partner_point, partner_layers = pins.get(partner, (None, []))
            if point is None or partner_point is None:
                unlevel.append("%s or %s unplaced" % (name, partner))
            elif abs(point[1] - partner_point[1]) > EPSILON_UM or layers != partner_layers:
                unlevel.append("%s at %.3f on %s, %s at %.3f on %s" % (
                    partner, partner_point[1], "+".join(partner_layers), name, point[1], "+".join(layers)))
            else:
                level_pairs[east_prefix] += 1
    empty = [east_prefix + "*" for west_prefix, east_prefix in SLICE_CHAIN_PAIRS if not level_pairs[east_prefix]]
    checks.result("slice.pin_levels", not unlevel and not empty,
                  "%s level with their inputs%s%s"
                  % (", ".join("%d %s*" % (level_pairs[east], east) for west, east in SLICE_CHAIN_PAIRS),
                     (", none of " + " ".join(empty)) if empty else "",
                     (", %d not, such as %s" % (len(unlevel), unlevel[0])) if unlevel else ""))

    # exchange: each cross_out bit within one track of its cross_in bit
    out_prefix, in_prefix = SLICE_EXCHANGE_PAIR
    exchange_pairs = 0
    apart = []
    for name, (point, layers) in sorted(pins.items()):
        if name.startswith(in_prefix) and out_prefix + name[len(in_prefix):] not in pins:
            apart.append("%s without %s" % (name, out_prefix + name[len(in_prefix):]))
        if not name.startswith(out_prefix):
            continue
        partner = in_prefix + name[len(out_prefix):]
        partner_point, partner_layers = pins.get(partner, (None, []))
        both = list(layers) + list(partner_layers)
        if point is None or partner_point is None:
            apart.append("%s or %s unplaced" % (name, partner))
        elif not both or any(layer not in SLICE_EXCHANGE_LAYERS for layer in both):
            apart.append("%s or %s on %s" % (name, partner, "+".join(both)))
        elif abs(point[0] - partner_point[0]) > max(TRACK_PITCH_UM[layer] for layer in both) + EPSILON_UM:
            apart.append("%s at x %.3f, %s at x %.3f" % (name, point[0], partner, partner_point[0]))
        else:
            exchange_pairs += 1
    checks.result("slice.exchange_pairs", exchange_pairs > 0 and not apart,
                  "%d %s bits within one track of their %s bits on %s%s"
                  % (exchange_pairs, out_prefix + "*", in_prefix + "*", " or ".join(SLICE_EXCHANGE_LAYERS),
                     (", %d not, such as %s" % (len(apart), apart[0])) if apart else ""))

    check_top_layer(checks, "slice", config, SLICE_TOP_LAYER)
    check_pin_layers(checks, "slice", layout, SLICE_TOP_LAYER)


# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

def check_top(checks, layout, masters, config):
    die = layout.die
    slices = sorted(component for component in layout.components if component[1] == SLICE_MASTER)
    checks.result("top.slice_count", len(slices) == 6, "%d slices (required 6)" % len(slices))
    if len(slices) != 6 or SLICE_MASTER not in masters:
        checks.result("top.slices", False, "six slices and the slice LEF are needed", always=True)
        return
    master = masters[SLICE_MASTER]
    boxes = {name: oriented_box(x, y, orient, master) for name, m, x, y, orient in slices}

    # arrangement: south row 0 to 2 west to east in R0, north row 3 to 5 in MX
    expected = {"u_slice%d" % index: ("N" if index < 3 else "FS") for index in range(6)}
    wrong = [name for name, m, x, y, orient in slices if expected.get(name) != orient]
    south = [boxes["u_slice%d" % index] for index in range(3)]
    north = [boxes["u_slice%d" % index] for index in range(3, 6)]
    ordered = all(a[0] < b[0] for a, b in zip(south, south[1:])) and \
        all(a[0] < b[0] for a, b in zip(north, north[1:])) and \
        all(s[3] < n[1] for s, n in zip(south, north))
    outside = [name for name, box in boxes.items()
               if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]]
    checks.result("top.slice_arrangement", not wrong and ordered and not outside,
                  "two rows of three, north row mirrored%s%s"
                  % ((", wrong orientation: " + " ".join(wrong)) if wrong else "",
                     (", outside the die: " + " ".join(outside)) if outside else ""))

    # chain bands and exchange pins face the middle channel: the slice frame's
    # north edge, which is the box's top in the south row and its bottom in
    # the mirrored north row
    middle = (south[0][3] + north[0][1]) / 2.0
    facing = []
    for name, m, x, y, orient in slices:
        box = boxes[name]
        inner_y = box[3] if orient in ("N", "FN") else box[1]
        if abs(inner_y - middle) > CHANNEL_LIMIT_UM / 2.0 + EPSILON_UM:
            facing.append(name)
    checks.result("top.slice_pin_edges", not facing, "slice inner edges on the middle channel%s"
                  % ((", not: " + " ".join(facing)) if facing else ""))

    # channels
    columns = sorted(set((round(box[0], 3), round(box[2], 3)) for box in boxes.values()))
    rows = sorted(set((round(box[1], 3), round(box[3], 3)) for box in boxes.values()))
    channels = [("west", columns[0][0] - die[0])]
    channels += [("column %d-%d" % (i, i + 1), columns[i + 1][0] - columns[i][1]) for i in range(len(columns) - 1)]
    channels += [("east", die[2] - columns[-1][1]), ("south", rows[0][0] - die[1])]
    channels += [("middle", rows[1][0] - rows[0][1]) if len(rows) > 1 else ("middle", -1.0)]
    channels += [("north", die[3] - rows[-1][1])]
    too_wide = [(name, width) for name, width in channels
                if width > CHANNEL_LIMIT_UM + EPSILON_UM or width <= 0]
    checks.result("top.channels", len(columns) == 3 and len(rows) == 2 and not too_wide,
                  ", ".join("%s %.3f" % (name, width) for name, width in channels)
                  + " um (limit %.0f)" % CHANNEL_LIMIT_UM)

    # keep-outs: placement and routing blockages over every slice, no cell on one
    missing = []
    for name, box in boxes.items():
        covered = [layer for layer, block in layout.route_blockages
                   if block[0] >= box[0] - EPSILON_UM and block[2] <= box[2] + EPSILON_UM and
                   block[1] >= box[1] - EPSILON_UM and block[3] <= box[3] + EPSILON_UM and
                   (block[2] - block[0]) * (block[3] - block[1]) >= 0.95 * (box[2] - box[0]) * (box[3] - box[1])]
        if sorted(set(covered)) != SLICE_BLOCKED_LAYERS:
            missing.append("%s routing" % name)
        if not any(block[0] <= box[0] + EPSILON_UM and block[2] >= box[2] - EPSILON_UM and
                   block[1] <= box[1] + EPSILON_UM and block[3] >= box[3] - EPSILON_UM
                   for block in layout.place_blockages):
            missing.append("%s placement" % name)
    checks.result("top.slice_blockages", not missing, "hard placement and %s routing blockages%s"
                  % ("-".join([SLICE_BLOCKED_LAYERS[0], SLICE_BLOCKED_LAYERS[-1]]),
                     (", missing: " + ", ".join(missing)) if missing else ""))

    intruders = []
    for name, master_name, x, y, orient in layout.components:
        if master_name == SLICE_MASTER or master_name not in masters:
            continue
        cell = oriented_box(x, y, orient, masters[master_name])
        for box in boxes.values():
            if cell[0] < box[2] - EPSILON_UM and cell[2] > box[0] + EPSILON_UM and \
               cell[1] < box[3] - EPSILON_UM and cell[3] > box[1] + EPSILON_UM:
                intruders.append(name)
                break
    checks.result("top.cells_in_channels", not intruders, "%d cells on a slice%s"
                  % (len(intruders), (", such as " + intruders[0]) if intruders else ""))

    check_taps(checks, "top", layout)
    check_scan_flops(checks, "top", layout, config)

    # pins: ingress west, egress east, the rest south
    wrong_side = []
    for name, point, layers in layout.pins:
        if name in SUPPLIES:
            continue
        required = "west" if name.startswith(INGRESS) else "east" if name.startswith(EGRESS) else "south"
        if point is None or edge_of(point, die) != required:
            wrong_side.append("%s (%s)" % (name, required))
    checks.result("top.pin_sides", not wrong_side, "%d pins on the wrong edge%s"
                  % (len(wrong_side), (", such as " + wrong_side[0]) if wrong_side else ""))

    # each ingress stream on its own row's half of the west edge, and the
    # egress pins within the middle 200 um of the east edge
    centre_y = (die[1] + die[3]) / 2.0
    misplaced = []
    for name, point, layers in layout.pins:
        if point is None:
            continue
        if name.startswith("ing0_") and point[1] > centre_y:
            misplaced.append(name)
        elif name.startswith("ing1_") and point[1] < centre_y:
            misplaced.append(name)
        elif name.startswith(EGRESS) and abs(point[1] - centre_y) > EGRESS_SPAN_UM / 2.0:
            misplaced.append(name)
    checks.result("top.pin_spans", not misplaced,
                  "ingress streams on their rows' halves of the west edge, egress within %.0f um of "
                  "the east edge's middle%s" % (EGRESS_SPAN_UM,
                                                 (", not: %d such as %s" % (len(misplaced), misplaced[0]))
                                                 if misplaced else ""))

    check_top_layer(checks, "top", config, TOP_TOP_LAYER)
    check_pin_layers(checks, "top", layout, TOP_TOP_LAYER)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-def")
    parser.add_argument("--top-def")
    parser.add_argument("--slice-config", default="flow/slice/config.mk")
    parser.add_argument("--top-config", default="flow/top/config.mk")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF files or globs; default: the platform's and the slice view's")
    parser.add_argument("--only", action="append", default=[],
                        help="checks to judge, as name patterns such as slice.utilization")
    arguments = parser.parse_args()

    if not arguments.lef:
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
        arguments.lef = [os.path.join(platform, "*.lef"), "build/slice/views/ars_slice.lef"]
    lefs = sorted(set(path for pattern in arguments.lef for path in glob.glob(pattern)))

    checks = Checks(arguments.only)
    if not arguments.slice_def and not arguments.top_def:
        checks.result("inputs", False, "no DEF given", always=True)
    masters = read_lef(lefs)

    for level, path, config_path, check in (
            ("slice", arguments.slice_def, arguments.slice_config, check_slice),
            ("top", arguments.top_def, arguments.top_config, check_top)):
        if not path:
            continue
        missing = [name for name in (path, config_path) if not os.path.exists(name)]
        if missing:
            checks.result(level + ".inputs", False, "missing " + " ".join(missing), always=True)
            continue
        check(checks, Layout(path), masters, read_config(config_path))

    if checks.judged == 0:
        checks.result("inputs", False, "no check matches %s" % " ".join(arguments.only), always=True)
    print("%d checks failed" % checks.failed if checks.failed else "all checks passed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
