#!/usr/bin/env python3
# SDRAM clock window sweep

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

# Skew of the SDRAM clock in ps against the phase of 3.2 ns, and whether the case must pass there
POINTS = [
    (-290, True, "2.91 ns, 10 ps inside the lower edge"),
    (490, True, "3.69 ns, 10 ps inside the upper edge"),
    (-310, False, "2.89 ns, 10 ps below the window"),
    (510, False, "3.71 ns, 10 ps above the window"),
]


def run_point(point, options):
    skew, must_pass, label = point
    out_dir = os.path.join(options.out_dir, f"skew_{skew}")
    command = [sys.executable, "tb/run_cases.py", "--simulator", options.simulator, "--cases-dir", options.cases_dir,
               "--out-dir", out_dir, "--jobs", "1", "--timeout", str(options.timeout),
               f"--plusarg=+sdram_skew_ps={skew}", options.case]
    print(f"sdram-window: running {options.case} with the SDRAM clock at {label}", flush=True)
    completed = subprocess.run(command, capture_output=True, text=True)
    verdict = None
    reason = ""
    for line in completed.stdout.splitlines():
        match = re.match(rf"^\[{re.escape(options.case)}\] (PASS|FAIL) in [0-9.]+ s(?:: (.*))?$", line)
        if match:
            verdict, reason = match.group(1), match.group(2) or ""
    if verdict is None:
        return False, f"{label}: no verdict from the runner (exit code {completed.returncode})"
    if must_pass:
        good = verdict == "PASS"
    else:
        # Only a failure that the SDRAM checks raise counts, not a time-out or a crash
        good = verdict == "FAIL" and "sdram" in reason
    expected = "PASS" if must_pass else "FAIL from the SDRAM checks"
    text = f"{label}: {verdict}, expected {expected}"
    if reason:
        text += f" ({reason})"
    return good, text


def main():
    parser = argparse.ArgumentParser(description="Run one case at both edges of the SDRAM clock window and outside it.")
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--cases-dir", required=True)
    parser.add_argument("--out-dir", required=True)
    parser.add_argument("--case", default="point_linear_n5")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=float, default=1200.0)
    options = parser.parse_args()

    # Run the points side by side and report them in order
    with ThreadPoolExecutor(max_workers=max(1, options.jobs)) as pool:
        results = list(pool.map(lambda point: run_point(point, options), POINTS))

    for good, text in results:
        print(f"sdram-window: {'PASS' if good else 'FAIL'} {text}")
    passed = sum(1 for good, _ in results if good)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
