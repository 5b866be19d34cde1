#!/usr/bin/env python3
# Placement spread per instance

import argparse
import collections
import json
import re
import statistics
import sys


def main():
    parser = argparse.ArgumentParser(description="Print the centre and spread in tiles of every top-level instance "
                                                 "(and of each bank group) in a routed nextpnr-ecp5 design.")
    parser.add_argument("routed", help="routed JSON written by nextpnr-ecp5 --write")
    parser.add_argument("--top", type=int, default=20, help="instances to print, largest first")
    args = parser.parse_args()

    # Read the cells with a placement
    design = json.load(open(args.routed))
    modules = [module for module in design["modules"].values() if len(module.get("cells", {})) > 1000]
    if len(modules) != 1:
        sys.exit(f"spread: expected one placed top module in {args.routed}, found {len(modules)}")
    positions = collections.defaultdict(list)
    hard = collections.defaultdict(collections.Counter)
    for name, cell in modules[0]["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            sys.exit(f"spread: unparsed placement {bel} of {name}")
        parts = name.split(".")
        key = ".".join(parts[:2]) if parts[0] == "banks" and len(parts) > 1 else parts[0]
        positions[key].append((int(match.group(1)), int(match.group(2))))
        if cell["type"] in ("DP16KD", "MULT18X18D"):
            hard[key][cell["type"]] += 1

    # Largest instances first
    print(f"{'instance':32} {'cells':>6} {'x':>6} {'y':>6} {'sd x':>6} {'sd y':>6}  hard blocks")
    for key, cells in sorted(positions.items(), key=lambda item: -len(item[1]))[:args.top]:
        xs = [x for x, _ in cells]
        ys = [y for _, y in cells]
        blocks = ", ".join(f"{count} {kind}" for kind, count in sorted(hard[key].items()))
        print(f"{key[:32]:32} {len(cells):6d} {statistics.mean(xs):6.1f} {statistics.mean(ys):6.1f} "
              f"{statistics.pstdev(xs):6.1f} {statistics.pstdev(ys):6.1f}  {blocks}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
