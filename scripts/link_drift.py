#!/usr/bin/env python3
# Link edge drift runs

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

# Drift beyond the tolerance of the specification on every lane, where the case must fail
FAIL_POINTS = "900,-900"

# First errors that do not come from judging the link, so they decide nothing
NOT_JUDGED = ("watchdog expired", "cannot be parsed", "is not allowed", "set after the link came up")

# The model's own eye, used when a bisection asks for it instead of the case's capture budget
DEFAULT_EYE = ["+link_capture_window_ps=0", "+link_jitter_ui=0.03"]


def run_case(options, name, drift_ps, lanes, extra=()):
    """Run the case once with the given drift and return (verdict, reason, log path)."""
    out_dir = os.path.join(options.out_dir, name)
    command = [sys.executable, "tb/run_cases.py", "--simulator", options.simulator, "--cases-dir", options.cases_dir,
               "--out-dir", out_dir, "--jobs", "1", "--timeout", str(options.timeout), "--seed", str(options.seed),
               f"--plusarg=+link_drift_ps={drift_ps}", f"--plusarg=+link_drift_lanes={lanes}",
               f"--plusarg=+link_drift_ramp_us={options.ramp_us}"]
    command += [f"--plusarg={plusarg}" for plusarg in list(options.plusarg) + list(extra)]
    command.append(options.case)
    completed = subprocess.run(command, capture_output=True, text=True)
    log = os.path.join(out_dir, options.case, "sim.log")
    for line in completed.stdout.splitlines():
        match = re.match(rf"^\[{re.escape(options.case)}\] (PASS|FAIL) in [0-9.]+ s(?:: (.*))?$", line)
        if match:
            return match.group(1), match.group(2) or "", log
    return None, f"no verdict from the runner (exit code {completed.returncode})", log


def decided(verdict, reason):
    """A failure counts only when the testbench judged the case; a time-out, crash or missing verdict decides nothing."""
    if verdict == "PASS":
        return True
    if verdict != "FAIL" or re.match(r"^[0-9]+ errors, first: ", reason) is None:
        return False
    return not any(text in reason for text in NOT_JUDGED)


def check_points(options):
    def run_point(drift_ps):
        label = f"{abs(drift_ps)} ps {'later' if drift_ps > 0 else 'earlier'} on every lane"
        print(f"link-drift: running {options.case} with its eye and the drift {label}", flush=True)
        verdict, reason, log = run_case(options, f"drift_{drift_ps}", drift_ps, "++++++++")
        good = verdict == "FAIL" and decided(verdict, reason)
        return good, f"{label}: {verdict or 'no verdict'}, expected FAIL from the testbench checks ({reason}), log {log}"

    with ThreadPoolExecutor(max_workers=max(1, options.jobs)) as pool:
        results = list(pool.map(run_point, [int(point) for point in options.points.split(",")]))
    for good, text in results:
        print(f"link-drift: {'PASS' if good else 'FAIL'} {text}")
    passed = sum(1 for good, _ in results if good)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


def bisect(options, sign, eye):
    """Largest drift in ps that still passes, to within the step, on the lanes that --lanes names."""
    extra = DEFAULT_EYE if eye == "model" else []
    direction = "later" if sign > 0 else "earlier"
    low, high = options.low, options.high
    tag = f"{eye}_{'late' if sign > 0 else 'early'}_{options.lanes.replace('+', 'p').replace('-', 'm')}"
    for drift in (low, high):
        verdict, reason, log = run_case(options, f"{tag}_{drift}", sign * drift, options.lanes, extra)
        print(f"link-drift: {eye} eye, {drift} ps {direction}: {verdict or 'no verdict'} {reason}", flush=True)
        if not decided(verdict, reason):
            return f"{eye} eye, {direction}: undecided at {drift} ps ({reason}, log {log})", False
        if (verdict == "PASS") != (drift == low):
            return f"{eye} eye, {direction}: {drift} ps gave {verdict}, so the range {low} to {high} ps does not bracket the tolerance", False
    while high - low > options.step:
        middle = (low + high) // 2
        verdict, reason, log = run_case(options, f"{tag}_{middle}", sign * middle, options.lanes, extra)
        print(f"link-drift: {eye} eye, {middle} ps {direction}: {verdict or 'no verdict'} {reason}", flush=True)
        if not decided(verdict, reason):
            return f"{eye} eye, {direction}: undecided at {middle} ps ({reason}, log {log})", False
        if verdict == "PASS":
            low = middle
        else:
            high = middle
    return f"{eye} eye, {direction}: passes at {low} ps, fails at {high} ps", True


def main():
    parser = argparse.ArgumentParser(description="Run the link drift case beyond its tolerance, or bisect the tolerance.")
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--cases-dir", required=True)
    parser.add_argument("--out-dir", required=True)
    parser.add_argument("--case", default="link_drift_400")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=float, default=1200.0)
    parser.add_argument("--points", default=FAIL_POINTS, help="drifts in ps where the case must fail, without --bisect")
    parser.add_argument("--bisect", action="store_true", help="bisect the tolerance for each eye and direction")
    parser.add_argument("--eyes", default="budget,model", help="budget (the case's own eye), model (the model's default eye)")
    parser.add_argument("--low", type=int, default=0, help="drift in ps that must pass")
    parser.add_argument("--high", type=int, default=2500, help="drift in ps that must fail")
    parser.add_argument("--step", type=int, default=25)
    parser.add_argument("--lanes", default="++++++++", help="lanes that drift in a bisection, as in +link_drift_lanes")
    parser.add_argument("--directions", default="later,earlier")
    parser.add_argument("--plusarg", action="append", default=[], help="extra plusarg for every run")
    parser.add_argument("--ramp-us", type=int, default=400, help="ramp of the drift, as in the drift cases")
    options = parser.parse_args()

    if not os.path.isfile(options.simulator):
        print(f"link-drift: simulator {options.simulator} not found")
        print("0 passed, 1 failed")
        return 1
    if not options.bisect:
        return check_points(options)

    # Bisect each direction of each eye side by side
    signs = [{"later": 1, "earlier": -1}[direction] for direction in options.directions.split(",")]
    jobs = [(sign, eye) for eye in options.eyes.split(",") for sign in signs]
    with ThreadPoolExecutor(max_workers=max(1, options.jobs)) as pool:
        results = list(pool.map(lambda job: bisect(options, *job), jobs))
    for text, good in results:
        print(f"link-drift: {'PASS' if good else 'FAIL'} {text}")
    passed = sum(1 for _, good in results if good)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
