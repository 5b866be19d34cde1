#!/usr/bin/env python3
# CI check runner

import re
import subprocess
import sys
import time

CHECKS = [
    ("lint", ["make", "lint"]),
    ("model unit tests", ["make", "model-test"]),
    ("pin plan and LPF", ["make", "pincheck"]),
    ("testbench, short cases", ["make", "sim-ci"]),
    ("synthesis", ["make", "synth"]),
    ("packing", ["make", "pack"]),
    ("planted bugs", ["make", "planted"]),
]

SUMMARY = re.compile(r"^(?:\w+:\s*)?(\d+) passed, (\d+) failed", re.MULTILINE)


def main():
    passed = failed = 0
    for name, command in CHECKS:
        start = time.time()
        print(f"=== {name}: {' '.join(command)}", flush=True)
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        sys.stdout.write(result.stdout[-20000:])
        counts = SUMMARY.findall(result.stdout)
        elapsed = time.time() - start
        # count the inner results of a runner that reports them
        if counts:
            inner_pass, inner_fail = (int(v) for v in counts[-1])
            if result.returncode != 0 and inner_fail == 0:
                inner_fail = 1
            passed += inner_pass
            failed += inner_fail
            verdict = "PASS" if result.returncode == 0 and inner_fail == 0 else "FAIL"
        elif result.returncode == 0:
            passed += 1
            verdict = "PASS"
        else:
            failed += 1
            verdict = "FAIL"
        print(f"=== {name}: {verdict} ({elapsed:.0f} s)", flush=True)
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
