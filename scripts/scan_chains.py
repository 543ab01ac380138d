#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : scan-chain definition traced from a netlist
# ============================================================================

import argparse
import fnmatch
import json
import os
import sys
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

MAX_LENGTH = 900
LENGTH_SPREAD = 0.02
SYNC_FIRST = "*.meta$*"
SLICE_CELL = "ars_slice"


class ChainError(Exception):
    pass


def is_buffer(cell):
    return cell.startswith(("BUF", "HB"))


def is_inverter(cell):
    return cell.startswith(("INV", "CKINV"))


# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

def clock_domain(module, net, roots, cache):
    """Port or root instance that clocks a net, through gates and buffers."""
    start = net
    if start in cache:
        return cache[start]
    inverted = False
    domain = None
    for _ in range(200):
        if module.ports.get(net) == "input":
            domain = net
            break
        driver = module.drivers.get(net)
        if driver is None:
            domain = "undriven"
            break
        instance, _pin = driver
        cell = module.cells[instance]
        if instance in roots:
            domain = instance
            break
        if cell.startswith("ICG"):
            net = module.pins[instance]["CLK"]
        elif is_buffer(cell) or is_inverter(cell):
            inverted ^= is_inverter(cell)
            net = module.pins[instance]["A"]
        else:
            domain = f"logic {instance}"
            break
    if inverted:
        domain += " inverted"
    cache[start] = domain
    return domain


# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

def next_element(module, net, scan_out):
    """Follows a net through buffers and inverters to the one scan input
    that it feeds. Returns (kind, instance or port, inversions)."""
    found = []
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        current, inversions = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        if current == scan_out:
            found.append(("port", current, inversions))
        for instance, pin in module.loads.get(current, []):
            cell = module.cells[instance]
            if is_buffer(cell) or is_inverter(cell):
                output = module.pins[instance].get("Y")
                if output is not None:
                    frontier.append((output, inversions + is_inverter(cell)))
            elif cell.startswith("SDFH") and pin == "SI":
                found.append(("flop", instance, inversions))
            elif cell.startswith("DLL") and pin == "D":
                found.append(("latch", instance, inversions))
            elif cell == SLICE_CELL and pin.startswith("scan_in["):
                found.append(("slice", (instance, pin), inversions))
    if len(found) != 1:
        names = ", ".join(str(item[1]) for item in found) or "nothing"
        raise ChainError(f"net {net} reaches {names}, not exactly one scan input")
    return found[0]


def trace(module, index, slices, roots):
    scan_in = f"scan_in[{index}]"
    scan_out = f"scan_out[{index}]"
    if scan_in not in module.ports or scan_out not in module.ports:
        raise ChainError(f"no ports {scan_in} and {scan_out}")
    chain = {"index": index, "scan_in": scan_in, "scan_out": scan_out,
             "flops": [], "parity": "", "latches": [], "inverters": 0, "domains": []}
    cache = {}
    net = scan_in
    last_domain = None
    latch_since = False
    for _ in range(100000):
        kind, element, inversions = next_element(module, net, scan_out)
        chain["inverters"] += inversions
        if kind == "port":
            break
        if kind == "flop":
            domain = clock_domain(module, module.pins[element]["CLK"], roots, cache)
            if last_domain is not None and domain != last_domain and not latch_since:
                raise ChainError(f"chain {index} passes from {last_domain} to {domain} "
                                 f"at {element} without a lockup latch")
            if domain not in chain["domains"]:
                chain["domains"].append(domain)
            last_domain = domain
            latch_since = False
            chain["flops"].append(element)
            chain["parity"] += str(chain["inverters"] % 2)
            net = module.pins[element].get("QN")
            chain["inverters"] += 1
        elif kind == "latch":
            chain["latches"].append(element)
            latch_since = True
            net = module.pins[element].get("Q")
        else:
            instance, pin = element
            slice_index = int(pin[len("scan_in["):-1])
            definition = slices[slice_index]
            chain["slice"] = {"instance": instance, "chain": slice_index}
            chain["flops_in_slice"] = definition["length"]
            chain["inverters"] += definition["inverters"]
            net = module.pins[instance].get(f"scan_out[{slice_index}]")
            last_domain = None
            latch_since = True
        if net is None:
            raise ChainError(f"chain {index} stops at {element}, whose output is unconnected")
    else:
        raise ChainError(f"chain {index} does not end")

    if chain["flops"] and not chain["latches"]:
        raise ChainError(f"chain {index} has no lockup latch before {scan_out}")
    if chain["flops"]:
        if chain["latches"][-1] != last_latch(module, scan_out):
            raise ChainError(f"chain {index} does not end in a lockup latch before {scan_out}")
        if fnmatch.fnmatchcase(chain["flops"][-1], SYNC_FIRST):
            raise ChainError(f"chain {index} ends on synchronizer stage {chain['flops'][-1]}")
    chain["length"] = len(chain["flops"]) + chain.get("flops_in_slice", 0)
    chain["inverted"] = chain["inverters"] % 2 == 1
    return chain


def last_latch(module, scan_out):
    """The latch that drives a scan output through buffers alone."""
    net = module.net(scan_out)
    for _ in range(100):
        driver = module.drivers.get(net)
        if driver is None:
            return None
        instance, _pin = driver
        cell = module.cells[instance]
        if cell.startswith("DLL"):
            return instance
        if not (is_buffer(cell) or is_inverter(cell)):
            return None
        net = module.pins[instance]["A"]
    return None


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_lengths(chains):
    lengths = [chain["length"] for chain in chains]
    shortest, longest = min(lengths), max(lengths)
    if longest > MAX_LENGTH:
        raise ChainError(f"longest chain has {longest} flops, over {MAX_LENGTH}")
    if longest > shortest * (1 + LENGTH_SPREAD):
        raise ChainError(f"chain lengths {shortest} to {longest} differ by more than 2%")


def check_order(chains, order_path):
    """Compares the traced order with the order that the stitch wrote."""
    with open(order_path) as handle:
        planned = [line.split() for line in handle if line.strip()]
    for chain, plan in zip(chains, planned):
        names = [name.replace("\\", "") for name in plan[1:-1]]
        traced = chain["flops"] + chain["latches"]
        if sorted(names) != sorted(traced):
            raise ChainError(f"chain {chain['index']} holds other cells than the stitch placed on it")
        flops = [name for name in names if name in set(chain["flops"])]
        if flops != chain["flops"]:
            raise ChainError(f"chain {chain['index']} is in another order than the stitch wrote")


# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

def write_summary(path, design, chains, source, json_path):
    level = "slice" if design == SLICE_CELL else "top"
    lines = [
        ".. " + "=" * 75,
        f".. scan_chains_{level}.rst : {level} scan chains, written by scripts/scan_chains.py",
        ".. " + "=" * 75,
        "",
    ]
    title = f"Scan chains of {design}"
    lines += ["=" * len(title), title, "=" * len(title), ""]
    own = [chain for chain in chains if "slice" not in chain]
    through = [chain for chain in chains if "slice" in chain]
    flops = sum(len(chain["flops"]) for chain in own)
    lengths = [chain["length"] for chain in own]

    lines += section(1, "Shift")
    lines += paragraph(
        f"The chains were traced from ``{source}``. They shift on core_clk with "
        "``scan_en`` and ``test_mode`` at 1. Every chain ends in a lockup latch that "
        "is transparent while its clock is low, so the bit that entered ``scan_in`` "
        "before rising edge 1 is seen at ``scan_out`` after the falling edge of "
        "cycle N, where N is the chain's flop count. The scan flops have only an "
        "inverted output, so a chain of odd length, or one with an inverter on its "
        "path, returns the bit inverted.")
    lines += paragraph(
        "The ordered flop list of every chain, with the parity before each flop, "
        f"is written to ``{json_path}``.")
    number = 2
    if own:
        lines += section(number, "Chains")
        number += 1
        lines += paragraph(
            f"The {len(own)} chains of the level's own flops hold {flops} flops, "
            f"{min(lengths)} to {max(lengths)} a chain, as listed below.")
        header = ("Chain", "Scan in", "Scan out", "Flops", "Inverted", "Latches", "First flop", "Last flop")
        rows = [(str(chain["index"]), chain["scan_in"], chain["scan_out"], str(chain["length"]),
                 "yes" if chain["inverted"] else "no", str(len(chain["latches"])),
                 chain["flops"][0], chain["flops"][-1])
                for chain in own]
        lines += table(header, rows)
    if through:
        lines += section(number, "Slice chains")
        number += 1
        lines += paragraph(
            "The chains of the slices pass through the top to ports of their own, "
            "as listed below.")
        header = ("Chain", "Scan in", "Scan out", "Slice", "Slice chain", "Flops", "Inverted")
        rows = [(str(chain["index"]), chain["scan_in"], chain["scan_out"], chain["slice"]["instance"],
                 str(chain["slice"]["chain"]), str(chain["length"]), "yes" if chain["inverted"] else "no")
                for chain in through]
        lines += table(header, rows)
    crossings = [chain for chain in own if len(chain["domains"]) > 1]
    if crossings:
        lines += section(number, "Clock crossings")
        lines += paragraph(
            "The chains below pass from one clock's registers to another's through "
            "a lockup latch clocked by the first.")
        header = ("Chain", "Clocks, in chain order")
        rows = [(str(chain["index"]), ", ".join(chain["domains"])) for chain in crossings]
        lines += table(header, rows)
    with open(path, "w") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")


def paragraph(text):
    return textwrap.wrap(text, 79) + [""]


def section(number, title):
    heading = f"{number} {title}"
    return [heading, "=" * len(heading), ""]


def table(header, rows):
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)

    def line(row):
        return " ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Traces the scan chains of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True, help="chains of the level's own flops")
    parser.add_argument("--slice-chains", help="definition of the slice, for a top")
    parser.add_argument("--clock-root", action="append", default=[],
                        help="instance that starts a clock of its own")
    parser.add_argument("--order", help="order written by the stitch, to compare")
    parser.add_argument("--json", required=True)
    parser.add_argument("--summary")
    args = parser.parse_args()

    module = netlist.read(args.netlist)[args.top]
    slices = []
    if args.slice_chains:
        with open(args.slice_chains) as handle:
            slices = json.load(handle)["chains"]

    try:
        indices = sorted(int(port[len("scan_in["):-1]) for port in module.ports
                         if port.startswith("scan_in["))
        chains = [trace(module, index, slices, args.clock_root) for index in indices]
    except ChainError as error:
        print(f"scan chains: FAIL: {error}")
        return 1

    # A definition that breaks a rule is still written, so that the chains can
    # be shifted, but the summary is left as it was.
    definition = {
        "generator": "scripts/scan_chains.py",
        "design": args.top,
        "netlist": os.path.relpath(args.netlist),
        "shift": {"clock": "core_clk", "scan_en": 1, "test_mode": 1},
        "chains": chains,
    }
    os.makedirs(os.path.dirname(os.path.abspath(args.json)), exist_ok=True)
    with open(args.json, "w") as handle:
        json.dump(definition, handle, indent=1)

    own = [chain for chain in chains if "slice" not in chain]
    lengths = [chain["length"] for chain in own]
    print(f"scan chains: {len(own)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{sum(chain['inverted'] for chain in own)} inverted, "
          f"{len(chains) - len(own)} through slices")
    try:
        if len(own) != args.chains:
            raise ChainError(f"{len(own)} chains of the level's own flops, expected {args.chains}")
        check_lengths(own)
        if args.order:
            check_order(own, args.order)
    except ChainError as error:
        print(f"scan chains: FAIL: {error}")
        return 1

    if args.summary:
        write_summary(args.summary, args.top, chains, os.path.relpath(args.netlist),
                      os.path.relpath(args.json))
    return 0

if __name__ == "__main__":
    sys.exit(main())
