#!/usr/bin/env python3
# CI check runner

import os
import re
import subprocess
import sys
import threading
import time

# Chains run side by side, and the checks of one chain run in order.
# Synthesis and the planted-bug table share no build products with the
# testbench chain, so neither waits for it.
CHAINS = [
    [
        ("lint", ["make", "lint"]),
        ("model unit tests", ["make", "model-test"]),
        ("pin plan and LPF", ["make", "pincheck"]),
        ("testbench, short cases", ["make", "sim-ci"]),
        ("SDRAM clock window", ["make", "sdram-window"]),
    ],
    [
        ("synthesis", ["make", "synth"]),
        ("clock sources", ["make", "clockcheck"]),
        ("clock crossings", ["make", "crosscheck"]),
        ("packing", ["make", "pack"]),
        ("video output registers", ["make", "ioregcheck"]),
    ],
    [
        ("planted bugs", ["make", "planted"]),
    ],
    [
        ("bank group forwarding", ["make", "group-test"]),
    ],
    [
        ("testbench checker self-test", ["make", "sim-selftest"]),
    ],
]

SUMMARY = re.compile(r"^(?:\w+:\s*)?(\d+) passed, (\d+) failed", re.MULTILINE)

lock = threading.Lock()
results = []


def run_check(name, command):
    start = time.time()
    with lock:
        print(f"=== {name}: started, {' '.join(command)}", flush=True)
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    elapsed = time.time() - start
    counts = SUMMARY.findall(result.stdout)

    # Count the inner results of a runner that reports them
    if counts:
        passed, failed = (int(value) for value in counts[-1])
        if result.returncode != 0 and failed == 0:
            failed = 1
    elif result.returncode == 0:
        passed, failed = 1, 0
    else:
        passed, failed = 0, 1
    verdict = "PASS" if result.returncode == 0 and failed == 0 else "FAIL"

    with lock:
        print(f"=== {name}: output", flush=True)
        sys.stdout.write(result.stdout[-20000:])
        print(f"=== {name}: {verdict} ({elapsed:.0f} s)", flush=True)
        results.append((name, passed, failed, verdict))
    return verdict == "PASS"


def run_chain(chain):
    for index, (name, command) in enumerate(chain):
        if not run_check(name, command):
            # Later checks of a chain depend on the earlier ones, so they count as failed
            for skipped, _ in chain[index + 1:]:
                with lock:
                    print(f"=== {skipped}: FAIL (not run, {name} failed)", flush=True)
                    results.append((skipped, 0, 1, "FAIL"))
            return


def main():
    start = time.time()
    os.makedirs(os.environ.get("BUILD", "build"), exist_ok=True)
    threads = [threading.Thread(target=run_chain, args=(chain,)) for chain in CHAINS]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()

    expected = sum(len(chain) for chain in CHAINS)
    if len(results) != expected:
        print(f"run_checks: {len(results)} of {expected} checks reported")
        return 1
    passed = sum(row[1] for row in results)
    failed = sum(row[2] for row in results)
    print(f"checks finished in {time.time() - start:.0f} s")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
