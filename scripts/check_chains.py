#!/usr/bin/env python3
# ============================================================================
# check_chains.py : scan-chain lengths of a level's definition
# ============================================================================

import argparse
import json
import sys


def fail(name, message):
    print(f"{name}: FAIL: {message}")
    return 1


def main():
    parser = argparse.ArgumentParser(description="Holds a scan-chain definition to the length rules.")
    parser.add_argument("--name", required=True, help="check name for the result line")
    parser.add_argument("--chains", required=True, help="definition written by scripts/scan_chains.py")
    parser.add_argument("--max-length", type=int, default=900)
    parser.add_argument("--spread", type=float, default=0.02, help="longest over shortest, less one")
    args = parser.parse_args()

    try:
        with open(args.chains) as handle:
            chains = json.load(handle)["chains"]
        own = []
        through = []
        for chain in chains:
            length = int(chain["length"])
            counted = len(chain["flops"]) + int(chain.get("flops_in_slice", 0))
            if length != counted:
                return fail(args.name, f"chain {chain['index']} gives length {length} but holds {counted} flops")
            (through if "slice" in chain else own).append((chain["index"], length))
    except (OSError, ValueError, KeyError, TypeError) as error:
        return fail(args.name, f"cannot read {args.chains}: {error!r}")
    if not own:
        return fail(args.name, f"no chain of the level's own flops in {args.chains}")

    # A top's chains through the slices are the slices' own, judged there,
    # and are held here to the longest length only.
    lengths = [length for index, length in own]
    shortest, longest = min(lengths), max(lengths)
    spread = longest / shortest - 1
    too_long = [f"{index} ({length})" for index, length in own + through if length > args.max_length]
    passed = spread <= args.spread and not too_long
    print(f"{args.name}: {'PASS' if passed else 'FAIL'}: {len(own)} chains of {shortest} to {longest} flops, "
          f"spread {100 * spread:.2f}% (limit {100 * args.spread:.0f}%), "
          f"{len(through)} through slices, longest of all {max(length for index, length in own + through)} "
          f"(limit {args.max_length})" + (f", over the limit: {' '.join(too_long)}" if too_long else ""))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
