#!/usr/bin/env python3
# Check runner for `make test` (the CI set) and `make full` (the release set)
#
# Every check is a command with the checks it waits for. Checks run side by side as soon as the
# checks they wait for have passed; a check whose prerequisite failed does not run and counts as
# failed. A check that runs a list of cases must report that many results, so a case that never
# ran is a failure, not a smaller count. The run ends with one line of passed and failed counts.

import argparse
import glob
import json
import os
import re
import subprocess
import sys
import threading
import time

SUMMARY = re.compile(r"^(?:[\w-]+:\s*)?(\d+) passed, (\d+) failed", re.MULTILINE)


class Check:
    def __init__(self, key, name, command, after=(), wait=(), expect=None, counts=True, keep=20000):
        self.key = key
        self.wait = list(wait)
        self.use_counts = counts
        self.name = name
        self.command = command
        self.after = list(after)
        self.expect = expect
        self.keep = keep
        self.done = threading.Event()
        self.passed = False


def ci_checks():
    # Seven chains: each chain runs in order, and the chains run side by side.
    # Synthesis and the planted-bug table share no build products with the testbench chain.
    chains = [
        [
            ("lint", "lint", ["make", "lint"]),
            ("model-test", "model unit tests", ["make", "model-test"]),
            ("pincheck", "pin plan and LPF", ["make", "pincheck"]),
            ("sim-ci", "testbench, short cases", ["make", "sim-ci"]),
            ("sdram-window", "SDRAM clock window", ["make", "sdram-window"]),
        ],
        [
            ("synth", "synthesis", ["make", "synth"]),
            ("clockcheck", "clock sources", ["make", "clockcheck"]),
            ("crosscheck", "clock crossings", ["make", "crosscheck"]),
            ("pack", "packing", ["make", "pack"]),
            ("ioregcheck", "I/O registers of the pin budgets", ["make", "ioregcheck"]),
        ],
        [("planted", "planted bugs", ["make", "planted"])],
        [("group-test", "bank group forwarding", ["make", "group-test"])],
        [
            ("sim-selftest", "testbench checker self-test", ["make", "sim-selftest"]),
            ("icarus-build", "testbench build in Icarus", ["make", "sim-icarus-build"]),
            ("runner-selftest", "check runner self-test", [sys.executable, "scripts/run_checks.py", "--self-test"]),
        ],
        [
            ("decode-sim", "register decode unit testbench", ["make", "decode-sim"]),
            ("decode-sim-bad", "register decode without owed answers", ["make", "decode-sim-bad"]),
            ("decode-proof", "register decode proof", ["make", "decode-proof"]),
            ("decode-proof-bad", "register decode proof without owed answers", ["make", "decode-proof-bad"]),
        ],
        [
            ("tables-sim", "configuration table unit testbench", ["make", "tables-sim"]),
            ("tables-sim-bad", "commit overtaking a running check", ["make", "tables-sim-bad"]),
            ("tables-fetch-sim", "strip fetch unit testbench", ["make", "tables-fetch-sim"]),
            ("tables-fetch-bad", "strip fetch keeping a replaced fetch's returns", ["make", "tables-fetch-bad"]),
            ("unit-convert", "overlay converter unit testbench", ["make", "unit-convert"]),
            ("unit-sdram-status", "SDRAM status unit testbench", ["make", "unit-sdram-status"]),
        ],
    ]
    checks = []
    for chain in chains:
        before = []
        for key, name, command in chain:
            checks.append(Check(key, name, command, after=before))
            before = [key]
    return checks


def case_suite(suite):
    names = []
    for path in sorted(glob.glob("tests/cases/*.json")):
        with open(path) as handle:
            if json.load(handle).get("suite") == suite:
                names.append(os.path.splitext(os.path.basename(path))[0])
    return names


def full_checks(jobs, ring_cases, ring_timeout, leave_out=()):
    # The release set. Every full-size case runs on the coverage build, so that the coverage check
    # merges them with the CI cases. The ring case is the longest (2.8 hours on the coverage build
    # here), so it starts at once on its own, with a time-out that keeps the whole run within five hours.
    full = case_suite("full")
    unknown = [name for name in leave_out if name not in full]
    if unknown:
        raise SystemExit(f"run_checks: {' '.join(unknown)} is not a full-size case")
    full = [name for name in full if name not in leave_out]
    ring_cases = [name for name in ring_cases if name not in leave_out]
    missing = [name for name in ring_cases if name not in full]
    if missing:
        raise SystemExit(f"run_checks: {' '.join(missing)} is not a full-size case")
    covered = [name for name in full if name not in ring_cases]
    coverage_list = " ".join(covered)
    checks = [
        Check("cases", "expected results of every case", ["make", f"-j{jobs}", "cases"]),
        Check("coverage-build", "coverage testbench build", ["make", "build/sim/coverage/Vstraiten_tb"]),
        Check("ring", "full-size cases started on their own",
              ["make", "sim-full", "SIM_FULL_COVERAGE=1", "SIM_FULL_DEPS=", f"SIM_FULL_CASES={' '.join(ring_cases)}",
               f"SIM_JOBS={len(ring_cases)}", f"SIM_FULL_TIMEOUT={ring_timeout}"],
              after=["cases", "coverage-build"], expect=len(ring_cases)),
        Check("sim-full", "full-size cases on the coverage build",
              ["make", "sim-full", "SIM_FULL_COVERAGE=1", "SIM_FULL_DEPS=", f"SIM_FULL_CASES={coverage_list}",
               f"SIM_JOBS={jobs}"],
              after=["cases", "coverage-build"], expect=len(covered)),
        Check("coverage-cases", "CI cases on the coverage build",
              ["make", "coverage-cases", "SIM_CASE_DEPS=", f"SIM_JOBS={jobs // 2}"],
              after=["cases", "coverage-build"], expect=len(case_suite("ci"))),
        Check("coverage", "line coverage merged over the CI and full-size cases",
              ["make", "coverage", "SIM_COVERAGE_RUN=0", "SIM_FULL_COVERAGE=1", f"SIM_FULL_CASES={' '.join(full)}"],
              after=["coverage-build"], wait=["coverage-cases", "sim-full", "ring"], counts=False),
        Check("coverage-reasons", "a reason for every uncovered block", ["make", "coverage-reasons"],
              after=["coverage"], counts=False),
        Check("sim-icarus", "four-state run in Icarus", ["make", "sim-icarus"], after=["cases"], expect=1),
        Check("synth", "synthesis", ["make", "synth"]),
        Check("sim-netlist", "smoke test on the synthesized netlist", ["make", "sim-netlist"],
              after=["cases", "synth"], counts=False),
        Check("sim-netlist-bad", "netlist smoke test against a wrong frame", ["make", "sim-netlist-bad"],
              after=["sim-netlist"], counts=False),
        Check("growth", "unit growth against release 1.0", ["make", "growth"], counts=False),
        Check("seeds", "place and route on seeds 1 to 4, judged together", ["make", "seeds"], after=["synth"],
              expect=1),
        Check("paths", "worst core_clk paths of every seed, checked against nextpnr",
              ["sh", "-c", "for seed in 1 2 3 4; do make paths SEED=$seed || exit 1; done"], after=["seeds"],
              counts=False),
        Check("placement", "placement picture of seed 1", ["make", "placement", "SEED=1"], after=["seeds"]),
        Check("bit", "bitstream of seed 1", ["make", "bit", "SEED=1"], after=["seeds"]),
    ]

    # Drop the ring check when every ring case is left out
    if not ring_cases:
        checks = [check for check in checks if check.key != "ring"]
        for check in checks:
            check.wait = [key for key in check.wait if key != "ring"]

    # Lower the priority of everything but the ring case, which sets the length of the run
    for check in checks:
        check.command = ["nice", "-n", "-5" if check.key == "ring" else "10"] + check.command
    return checks


# Raise the run's scheduling group above other sessions on the machine, where the kernel allows it
def raise_group_priority():
    try:
        with open("/proc/self/autogroup", "w") as handle:
            handle.write("-10")
        print("run_checks: scheduling group set to nice -10")
    except OSError as error:
        print(f"run_checks: scheduling group left as it is ({error.strerror})")


lock = threading.Lock()
BANNER = "==="


# Feed the runner checks that pass, fail, report too few results and follow a failure
def self_test():
    global BANNER
    BANNER = "  self-test:"
    checks = [
        Check("pass", "passing check", ["true"]),
        Check("fail", "failing runner", ["sh", "-c", "echo '3 passed, 1 failed'; exit 1"], expect=4),
        Check("after", "check after a failure", ["true"], after=["fail"]),
        Check("short", "runner with a result missing", ["sh", "-c", "echo '2 passed, 0 failed'"], expect=3),
        Check("wait", "check that only waits for a failure", ["true"], wait=["fail"]),
        Check("crash", "crashing check", ["sh", "-c", "exit 3"]),
    ]
    expected = {"pass": (True, (1, 0)), "fail": (False, (3, 1)), "after": (False, (0, 1)),
                "short": (False, (2, 1)), "wait": (True, (1, 0)), "crash": (False, (0, 1))}
    table = {check.key: check for check in checks}
    threads = [threading.Thread(target=run_check, args=(check, table, "")) for check in checks]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()
    wrong = [key for key, outcome in expected.items() if (table[key].passed, table[key].counts) != outcome]
    for key in wrong:
        print(f"run_checks self-test: {table[key].name} gave {table[key].passed} {table[key].counts}, "
              f"expected {expected[key]}")
    print(f"{len(expected) - len(wrong)} passed, {len(wrong)} failed")
    return 1 if wrong else 0


def run_check(check, checks, log_dir):
    # Wait for the checks that must pass and for those that must only have ended
    for key in check.after + check.wait:
        checks[key].done.wait()
    failed_before = [key for key in check.after if not checks[key].passed]
    if failed_before:
        with lock:
            print(f"{BANNER} {check.name}: FAIL (not run, {', '.join(checks[key].name for key in failed_before)} failed)",
                  flush=True)
        check.counts = (0, check.expect or 1)
        check.done.set()
        return

    start = time.time()
    with lock:
        print(f"{BANNER} {check.name}: started, {' '.join(check.command)}", flush=True)
    result = subprocess.run(check.command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    elapsed = time.time() - start
    if log_dir:
        with open(os.path.join(log_dir, f"{check.key}.log"), "w") as handle:
            handle.write(result.stdout)
    # A check that runs a case which must fail, or judges a run from its log, counts as one result
    counts = SUMMARY.findall(result.stdout) if check.use_counts else []
    notes = []

    # Count the inner results of a runner that reports them
    if counts:
        passed, failed = (int(value) for value in counts[-1])
        if result.returncode != 0 and failed == 0:
            failed = 1
    elif result.returncode == 0:
        passed, failed = 1, 0
    else:
        passed, failed = 0, 1
    if check.expect is not None and passed + failed != check.expect:
        notes.append(f"{passed + failed} results where {check.expect} were expected")
        failed = max(failed, check.expect - passed, 1)
    if result.returncode != 0:
        notes.append(f"exit status {result.returncode}")
    verdict = "PASS" if result.returncode == 0 and failed == 0 else "FAIL"

    with lock:
        print(f"{BANNER} {check.name}: output", flush=True)
        sys.stdout.write(result.stdout[-check.keep:])
        print(f"{BANNER} {check.name}: {verdict}, {passed} passed, {failed} failed ({elapsed:.0f} s)"
              + (f"; {'; '.join(notes)}" if notes else ""), flush=True)
    check.counts = (passed, failed)
    check.passed = verdict == "PASS"
    check.done.set()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--set", choices=["ci", "full"], default="ci")
    parser.add_argument("--jobs", type=int, default=8, help="cases at a time in the release set")
    parser.add_argument("--ring", default="cine_ring_wrap", help="full-size cases that start at once on their own")
    parser.add_argument("--ring-timeout", type=int, default=17400, help="their time-out in seconds")
    parser.add_argument("--leave-out", default="", help="full-size cases left out of this run, named in its summary")
    parser.add_argument("--log-dir", default="", help="folder for the whole output of every check")
    parser.add_argument("--self-test", action="store_true", help="check the runner itself")
    options = parser.parse_args()
    if options.self_test:
        return self_test()

    start = time.time()
    os.makedirs(os.environ.get("BUILD", "build"), exist_ok=True)
    if options.log_dir:
        os.makedirs(options.log_dir, exist_ok=True)
    order = ci_checks() if options.set == "ci" else full_checks(options.jobs, options.ring.split(), options.ring_timeout,
                                                                       options.leave_out.split())
    if options.set == "full":
        raise_group_priority()
    checks = {check.key: check for check in order}
    unknown = [key for check in order for key in check.after + check.wait if key not in checks]
    if unknown:
        print(f"run_checks: unknown prerequisites {' '.join(unknown)}")
        return 1

    threads = [threading.Thread(target=run_check, args=(check, checks, options.log_dir)) for check in order]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()

    print(f"=== summary of {len(order)} checks")
    for check in order:
        if not hasattr(check, "counts"):
            check.counts = (0, check.expect or 1)
            print(f"{check.name}: did not report")
        print(f"  {'PASS' if check.passed else 'FAIL'}  {check.counts[0]:4d} passed {check.counts[1]:3d} failed  "
              f"{check.name}")
    passed = sum(check.counts[0] for check in order)
    failed = sum(check.counts[1] for check in order)
    print(f"checks finished in {time.time() - start:.0f} s")
    if options.leave_out.split():
        print(f"left out of this run: {options.leave_out}")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 and all(check.passed for check in order) else 1


if __name__ == "__main__":
    sys.exit(main())
