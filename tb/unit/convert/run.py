#!/usr/bin/env python3
"""Run the overlay converter testbench on every vector folder and print one verdict line."""

import argparse
import subprocess
import sys
from pathlib import Path

# Runs on a vector folder, some with an SDRAM reset in mid-frame, newer frames during a conversion, a core reset
# during a conversion, while idle or before the first publish, or a table write while the rays are copied
RUNS = [
    ("point_linear", ""),
    ("speckle_convex", ""),
    ("speckle_linear_short", ""),
    ("point_convex_tilt", ""),
    ("speckle_convex_narrow", ""),
    ("speckle_convex", "+lose_row=150"),
    ("point_linear", "+republish=1"),
    ("speckle_linear_short", "+core_reset=1"),
    ("speckle_linear_short", "+core_reset=2"),
    ("point_linear", "+core_reset=3"),
    ("speckle_convex", "+drop_valid=1"),
]


def run_one(simulator, folder, extra, timeout):
    plusargs = folder / "plusargs.txt"
    if not plusargs.is_file():
        return False, f"{plusargs} is missing"
    command = [str(simulator), f"+case_dir={folder}"] + plusargs.read_text().split() + extra.split()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return False, f"no verdict within {timeout} s"
    for line in result.stdout.splitlines():
        if line.startswith("convert tb:") and ("header of" not in line or "ERROR" in line):
            print(f"  {line}", flush=True)
    verdicts = [line for line in result.stdout.splitlines() if line.startswith("convert tb: PASS")
                or line.startswith("convert tb: FAIL")]
    if result.returncode != 0:
        return False, f"simulator exit code {result.returncode}"
    if len(verdicts) != 1:
        return False, "no verdict line"
    return verdicts[0] == "convert tb: PASS", verdicts[0]


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", type=Path, required=True)
    parser.add_argument("--vectors", type=Path, required=True)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args(argv)

    passed = failed = 0
    for name, extra in RUNS:
        label = f"{name} {extra}".strip()
        print(f"unit-convert: {label}", flush=True)
        if not args.simulator.is_file():
            ok, reason = False, f"{args.simulator} is missing"
        else:
            ok, reason = run_one(args.simulator, args.vectors / name, extra, args.timeout)
        print(f"unit-convert: {label}: {'pass' if ok else 'FAIL, ' + reason}", flush=True)
        passed += ok
        failed += not ok
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
