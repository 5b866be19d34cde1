#!/usr/bin/env python3
# Forwarding pairs from a bank grant log

import argparse
import collections
import re
import sys

GROUPS = 24
PATHS = (("WR", 1), ("RT", 2), ("LT", 3))
BURST_GAP = 1000
FORWARDING_LINE = re.compile(r"forwarding: WR (\d+) RT (\d+) LT (\d+) groups (\d+)")


def drain_groups(quad, parity):
    return [g for g in range(GROUPS) if g % 2 == parity and g // 8 == quad]


def read_log(path):
    """Requests per group and cycle as (kind, lane, epoch, bank, address), and the cycles of the drain's stripe ends."""
    groups = collections.defaultdict(dict)
    stripe_ends = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                continue
            fields = line.split()
            try:
                cycle, kind, values = int(fields[0]), fields[1], [int(value) for value in fields[2:]]
                if kind == "L" and len(values) == 7:
                    lane, epoch, group, bank, address, _, _ = values
                    targets = [(group, ("L", lane, epoch, bank, address))]
                elif kind == "D" and len(values) == 6:
                    epoch, quad, parity, bank, address, last = values
                    targets = [(g, ("D", None, epoch, bank, address)) for g in drain_groups(quad, parity)]
                    if last:
                        stripe_ends.append(cycle)
                elif kind == "C" and len(values) == 1:
                    targets = [(g, ("C", None, None, None, values[0])) for g in range(GROUPS)]
                else:
                    raise ValueError(kind)
            except (ValueError, IndexError):
                raise SystemExit(f"forward_pairs: {path} line {number} cannot be parsed: {line.strip()}")
            for group, request in targets:
                if cycle in groups[group]:
                    raise SystemExit(f"forward_pairs: {path} line {number}: two requests for group {group} in cycle {cycle}")
                groups[group][cycle] = request
    return groups, stripe_ends


def matches(older, younger):
    if older[0] == "C":
        return older[4] == younger[4]
    return older[3] == younger[3] and older[4] == younger[4]


def kind_name(request):
    return {"L": "lane", "D": "drain", "C": "clear"}[request[0]]


def main():
    parser = argparse.ArgumentParser(description="Find the requests that take their operand from WR, RT or LT in a "
                                                 "grant log of tb/grant_log.sv, and compare the totals with the "
                                                 "testbench's forwarding line.")
    parser.add_argument("--log", required=True, help="grant log")
    parser.add_argument("--sim-log", required=True, help="sim.log of the same run")
    options = parser.parse_args()

    try:
        groups, stripe_ends = read_log(options.log)
        with open(options.sim_log) as handle:
            found = [FORWARDING_LINE.search(line) for line in handle]
    except OSError as error:
        print(f"forward_pairs: {error}")
        return 1
    found = [match for match in found if match]
    if len(found) != 1:
        print(f"forward_pairs: {options.sim_log} has {len(found)} forwarding lines, expected one")
        return 1
    reported = dict(zip(("WR", "RT", "LT"), (int(found[0].group(i)) for i in (1, 2, 3))))

    # Apply the group's rule, the youngest matching write first
    totals = collections.Counter()
    kinds = collections.Counter()
    events = []
    for group in range(GROUPS):
        requests = groups.get(group, {})
        for cycle, request in requests.items():
            if request[0] == "C":
                continue
            for path, distance in PATHS:
                older = requests.get(cycle - distance)
                if older is not None and matches(older, request):
                    totals[path] += 1
                    same_set = "same set" if older[2] == request[2] else "other set"
                    if older[0] == "C":
                        same_set = "-"
                    kinds[(path, kind_name(older), kind_name(request), same_set)] += 1
                    events.append((cycle, path, older[1], request[1]))
                    break

    print(f"{'path':<5} {'older':<6} {'younger':<8} {'sets':<10} {'operands':>9}")
    for (path, older, younger, same_set), count in sorted(kinds.items()):
        print(f"{path:<5} {older:<6} {younger:<8} {same_set:<10} {count:>9}")

    # Bursts of forwarded operands, apart by more than BURST_GAP cycles, against the drain's stripe ends
    events.sort()
    bursts = []
    for event in events:
        if not bursts or event[0] - bursts[-1][-1][0] > BURST_GAP:
            bursts.append([])
        bursts[-1].append(event)
    for burst in bursts:
        first = burst[0][0]
        ends = [end for end in stripe_ends if end <= first]
        after = f"{first - ends[-1]} cycles after the last stripe end of the drain" if ends else "before any stripe end"
        paths = collections.Counter(event[1] for event in burst)
        lanes = sorted({lane for event in burst for lane in event[2:] if lane is not None})
        print(f"burst from cycle {first} to {burst[-1][0]}, first operand {after}: WR {paths['WR']} RT {paths['RT']} "
              f"LT {paths['LT']}, lanes {lanes}")
    print(f"grant log: WR {totals['WR']} RT {totals['RT']} LT {totals['LT']}; "
          f"testbench: WR {reported['WR']} RT {reported['RT']} LT {reported['LT']}")
    if any(totals[path] != reported[path] for path, _ in PATHS):
        print("forward_pairs: the grant log and the testbench's counters differ")
        return 1
    print("forward_pairs: the grant log gives the testbench's counts")
    return 0


if __name__ == "__main__":
    sys.exit(main())
