#!/usr/bin/env python3
# Seed verdict

import argparse
import re
import sys

VERDICT = re.compile(r"^check_timing: (\d+) passed, (\d+) failed", re.MULTILINE)
HOLD = re.compile(r"^check_timing: hold violations in the log after routing: (\d+)$", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser(description="Judge the place-and-route seeds: the committed seed and one other must meet every clock.")
    parser.add_argument("--committed", required=True)
    parser.add_argument("--run", action="append", default=[], help="SEED=FILE with the check_timing output of that seed")
    args = parser.parse_args()

    results = {}
    for item in args.run:
        seed, path = item.split("=", 1)
        try:
            text = open(path).read()
        except OSError:
            print(f"seeds: seed {seed}: no timing output at {path}")
            results[seed] = False
            continue
        match = VERDICT.findall(text)
        holds = HOLD.findall(text)

        # A seed without its hold figure is not met, whatever its verdict says
        met = bool(match) and int(match[-1][1]) == 0 and bool(holds) and int(holds[-1]) == 0
        notes = []
        if not match:
            notes.append("no verdict line")
        notes.append(f"hold violations {holds[-1]}" if holds else "no hold figure")
        print(f"seeds: seed {seed}: {'met' if met else 'not met'} ({', '.join(notes)})")
        results[seed] = met

    # Require the committed seed and at least one other
    others = [seed for seed in results if seed != args.committed]
    committed_met = results.get(args.committed, False)
    other_met = any(results[seed] for seed in others)
    passed = committed_met and other_met and len(others) >= 3
    print(f"seeds: committed seed {args.committed} {'met' if committed_met else 'not met'}, "
          f"{sum(results[seed] for seed in others)} of {len(others)} other seeds met")
    print(f"{1 if passed else 0} passed, {0 if passed else 1} failed")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
