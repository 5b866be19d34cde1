#!/usr/bin/env python3
# Verdict of the netlist run

import argparse
import re
import sys

# The reset probe and the port monitors read signals that the netlist shell may tie low, so their errors are
# listed as not judged. Every other error fails the run.
UNJUDGED = ("reset", "ports")
ERROR = re.compile(r"^\s*[0-9.]+ us\s+(\w+): ERROR (.*)$")
EXPECTING = re.compile(r"publish: expecting (\d+) cine publishes")
MATCHED = re.compile(r"publish: set \d+ in cine slot \d+: all \d+ bytes match")


def main():
    parser = argparse.ArgumentParser(description="Judge a netlist run from its log.")
    parser.add_argument("--case", required=True)
    parser.add_argument("log")
    options = parser.parse_args()

    try:
        with open(options.log, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"netlist verdict: {error}")
        return 1

    # The case must reach its verdict line
    verdict = re.compile(rf"^CASE {re.escape(options.case)} (PASS|FAIL) at ([0-9.]+) us(?:: (\d+) errors)?")
    found = [match for match in map(verdict.match, lines) if match]
    if not found:
        print(f"netlist verdict: FAIL, no verdict line in {options.log}")
        return 1
    counted = int(found[-1].group(3) or 0)

    # Every expected publish must match the model
    expected = [int(match.group(1)) for match in map(EXPECTING.search, lines) if match]
    matched = sum(1 for line in lines if MATCHED.search(line))
    errors = [match for match in map(ERROR.match, lines) if match]
    judged = [match for match in errors if match.group(1) not in UNJUDGED]
    unjudged = [match for match in errors if match.group(1) in UNJUDGED]
    for match in unjudged:
        print(f"netlist verdict: not judged: {match.group(1)}: {match.group(2)}")
    for match in judged:
        print(f"netlist verdict: error: {match.group(1)}: {match.group(2)}")

    failures = []
    if not expected:
        failures.append("no expectation line")
    elif matched != expected[0]:
        failures.append(f"{matched} of {expected[0]} publishes matched the model")
    if judged:
        failures.append(f"{len(judged)} judged errors")
    if counted != len(errors):
        failures.append(f"the verdict counts {counted} errors and the log holds {len(errors)}")
    if failures:
        print(f"netlist verdict: FAIL, {'; '.join(failures)}")
        return 1
    print(f"netlist verdict: PASS, {matched} of {expected[0]} publishes matched the model, "
          f"{len(unjudged)} errors of the reset probe and port monitors not judged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
