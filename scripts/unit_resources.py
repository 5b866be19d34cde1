#!/usr/bin/env python3
# Resources per unit from a hierarchical synthesis

import argparse
import collections
import re
import sys

KINDS = ["LUT4", "CCU2C", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_DPR16X4"]
SECTION = re.compile(r"^=== (\S+) ===\n(.*?)(?=^=== |\Z)", re.S | re.M)


def units_of(text, top):
    totals = collections.defaultdict(collections.Counter)
    modules = 0
    for match in SECTION.finditer(text):
        name, body = match.group(1), match.group(2)
        if "design hierarchy" in body:
            body = body[:body.index("design hierarchy")]

        # Module names carry their instance path after the dollar sign
        path = name.split("$", 1)[1] if "$" in name else name
        parts = path.split(".")
        if parts[0] != top:
            continue
        unit = re.sub(r"\[\d+\]", "[*]", parts[1]) if len(parts) > 1 else "top level"
        modules += 1
        for kind in KINDS:
            count = re.search(r"^\s+(\d+)\s+" + kind + r"$", body, re.M)
            if count:
                totals[unit][kind] += int(count.group(1))
    return totals, modules


def main():
    parser = argparse.ArgumentParser(description="Sum the cells of a hierarchical Yosys stat per top-level unit.")
    parser.add_argument("stat", help="output of yosys stat after synth_ecp5 -noflatten")
    parser.add_argument("--top", default="straiten_top")
    args = parser.parse_args()

    try:
        text = open(args.stat).read()
    except OSError as error:
        print(f"unit_resources: {error}")
        return 1
    totals, modules = units_of(text, args.top)
    if modules == 0 or not totals:
        print(f"unit_resources: no module of {args.top} in {args.stat}")
        return 1

    # LUTs count each carry cell as two
    print(f"{'unit':20s} {'LUT4':>7s} {'CCU2C':>6s} {'LUTs':>7s} {'FF':>7s} {'EBR':>4s} {'MULT':>4s} {'DPRAM':>5s}")
    total = collections.Counter()
    for unit in sorted(totals):
        cells = totals[unit]
        total.update(cells)
        print(f"{unit:20s} {cells['LUT4']:7d} {cells['CCU2C']:6d} {cells['LUT4'] + 2 * cells['CCU2C']:7d} "
              f"{cells['TRELLIS_FF']:7d} {cells['DP16KD']:4d} {cells['MULT18X18D']:4d} {cells['TRELLIS_DPR16X4']:5d}")
    print(f"{'total':20s} {total['LUT4']:7d} {total['CCU2C']:6d} {total['LUT4'] + 2 * total['CCU2C']:7d} "
          f"{total['TRELLIS_FF']:7d} {total['DP16KD']:4d} {total['MULT18X18D']:4d} {total['TRELLIS_DPR16X4']:5d}")
    print(f"unit_resources: {modules} modules in {len(totals)} units")
    return 0


if __name__ == "__main__":
    sys.exit(main())
