#!/usr/bin/env python3
# Routed timing and utilization check

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_flow import CLOCK_NET_ALIASES, DERIVED_CLOCKS, DIRECT_CLOCKS, OPTIONAL_CLOCKS, UNTIMED_CLOCKS

RESOURCES = [
    ("TRELLIS_COMB", "LUT4 and carry"),
    ("TRELLIS_FF", "flip-flops"),
    ("DP16KD", "EBR"),
    ("MULT18X18D", "18x18 multipliers"),
    ("TRELLIS_IO", "I/O"),
]

MAX_FREQUENCY = re.compile(r"^(?:Info|Warning|ERROR): Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz "
                           r"\((PASS|FAIL) at ([0-9.]+) MHz\)")
HOLD_COUNT = re.compile(r"(\d+) Hold/min time violations")
HOLD_PATH = re.compile(r"Hold/min time violation for (?:clock|path) '([^']*)'(?: -> '([^']*)')?")
ROUTED = "Info: Routing complete."


class ReportError(Exception):
    pass


def plain_clock_name(name):
    name = re.sub(r"^(posedge|negedge)\s+", "", name)
    name = re.sub(r"\$TRELLIS_IO_IN$", "", name.replace("$glbnet$", ""))
    return CLOCK_NET_ALIASES.get(name, name)


def match_clock(reported, expected):
    name = plain_clock_name(reported)
    matches = [clock for clock in expected if name == clock or name.endswith("." + clock)]
    return matches[0] if len(matches) == 1 else None


def check_clocks(report, expected, optional):
    errors = []
    rows = []
    known = {**optional, **expected}
    if "fmax" not in report or not isinstance(report["fmax"], dict):
        raise ReportError("report has no fmax section")
    seen = {}
    for reported, entry in sorted(report["fmax"].items()):
        try:
            achieved = float(entry["achieved"])
            constraint = float(entry["constraint"])
        except (KeyError, TypeError, ValueError):
            raise ReportError(f"fmax entry for {reported} is not understood: {entry}")
        clock = match_clock(reported, known)
        if clock is None:
            errors.append(f"clock {reported} is not in the clock plan")
            rows.append((reported, achieved, None, constraint, "FAIL"))
            continue
        if clock in seen:
            errors.append(f"clocks {seen[clock]} and {reported} both match {clock}")
        seen[clock] = reported
        target = known[clock]
        verdict = "PASS"
        if achieved < target:
            verdict = "FAIL"
            errors.append(f"{clock} reaches {achieved:.2f} MHz, target {target:g} MHz")
        if abs(constraint - target) > 0.01:
            verdict = "FAIL"
            errors.append(f"{clock} was constrained to {constraint:g} MHz in the run, target {target:g} MHz")
        rows.append((reported, achieved, target, constraint, verdict))
    for clock in expected:
        if clock not in seen:
            errors.append(f"expected clock {clock} is absent from the report")
            rows.append((clock, None, expected[clock], None, "FAIL"))
    return rows, errors


def check_utilization(report):
    if "utilization" not in report or not isinstance(report["utilization"], dict):
        raise ReportError("report has no utilization section")
    rows = []
    for resource, label in RESOURCES:
        entry = report["utilization"].get(resource)
        if not isinstance(entry, dict) or "used" not in entry or "available" not in entry:
            raise ReportError(f"utilization section has no {resource}")
        rows.append((resource, label, int(entry["used"]), int(entry["available"])))
    return rows


def cross_domain_paths(report):
    if "critical_paths" not in report or not isinstance(report["critical_paths"], list):
        raise ReportError("report has no critical_paths section")
    rows = []
    for path in report["critical_paths"]:
        try:
            start, end = path["from"], path["to"]
            delay = sum(float(segment["delay"]) for segment in path["path"])
            first = path["path"][0]["from"]["cell"] if path["path"] else "-"
            last = path["path"][-1]["to"]["cell"] if path["path"] else "-"
        except (KeyError, TypeError, ValueError, IndexError):
            raise ReportError(f"critical path entry is not understood: {str(path)[:200]}")
        if plain_clock_name(start) != plain_clock_name(end):
            rows.append((start, end, delay, first, last))
    return rows


def check_log(text, report_clocks):
    errors = []
    if ROUTED not in text:
        raise ReportError("log has no 'Routing complete' line, so it is not the log of a routed run")
    final = text[text.rindex(ROUTED):]

    # Count hold violations
    # nextpnr-ecp5 writes a count line and one line per path only when it finds a
    # violation, so a clean log has no hold line at all.
    holds = 0
    for line in final.splitlines():
        count = HOLD_COUNT.search(line)
        if count:
            holds = max(holds, int(count.group(1)))
            errors.append(f"log: {line.strip()}")
            continue
        path = HOLD_PATH.search(line)
        if path:
            holds = max(holds, 1)
            errors.append(f"log: {line.strip()}")
        elif line.startswith("ERROR:"):
            errors.append(f"log: {line.strip()}")

    # Match clocks with the report
    logged = {}
    for line in final.splitlines():
        match = MAX_FREQUENCY.match(line)
        if match:
            logged[match.group(1)] = float(match.group(2))
    if set(logged) != set(report_clocks):
        errors.append(f"log and report list different clocks: log {sorted(logged)}, report {sorted(report_clocks)}")
    else:
        for clock, value in logged.items():
            if abs(value - float(report_clocks[clock]["achieved"])) > 0.01:
                errors.append(f"log and report differ for {clock}: {value:.2f} and "
                              f"{float(report_clocks[clock]['achieved']):.2f} MHz")
    return holds, errors


def parse_expected(items):
    expected = {}
    for item in items:
        name, _, value = item.partition("=")
        try:
            expected[name] = float(value)
        except ValueError:
            raise ReportError(f"--expect {item}: expected NAME=MHZ")
    return expected


def check(report, log_text, expected, say=print, optional=None):
    errors = []

    # Compare clocks with targets
    rows, clock_errors = check_clocks(report, expected, optional or {})
    errors += clock_errors
    say(f"check_timing: {'clock':<34} {'Fmax MHz':>9} {'target':>8} {'constraint':>10}  result")
    for name, achieved, target, constraint, verdict in rows:
        achieved_text = f"{achieved:.2f}" if achieved is not None else "absent"
        target_text = f"{target:g}" if target is not None else "-"
        constraint_text = f"{constraint:g}" if constraint is not None else "-"
        say(f"check_timing: {name:<34} {achieved_text:>9} {target_text:>8} {constraint_text:>10}  {verdict}")

    # List the utilization
    say(f"check_timing: {'resource':<14} {'':<18} {'used':>7} {'of':>7} {'share':>6}")
    for resource, label, used, available in check_utilization(report):
        share = 100.0 * used / available if available else 0.0
        say(f"check_timing: {resource:<14} {label:<18} {used:>7} {available:>7} {share:>5.1f}%")

    # List cross-domain paths
    paths = cross_domain_paths(report)
    say(f"check_timing: {len(paths)} cross-domain paths listed by nextpnr")
    # Bound each crossing by the shorter period of its two clocks, the routed skew that a Gray-coded pointer
    # or a request and acknowledge pair tolerates; paths to or from a pin are I/O and have their own budgets
    periods = {}
    for name, mhz in {**DERIVED_CLOCKS, **DIRECT_CLOCKS, **OPTIONAL_CLOCKS}.items():
        periods[name] = 1000.0 / mhz
    for start, end, delay, first, last in paths:
        ends = [plain_clock_name(side) for side in (start, end)]
        if "<async>" in ends:
            say(f"check_timing:   {start} -> {end}: {delay:.2f} ns, {first} to {last} (pin path)")
            continue
        bound = min(periods.get(side, float("inf")) for side in ends)
        verdict = "within" if delay < bound else "BEYOND"
        say(f"check_timing:   {start} -> {end}: {delay:.2f} ns, bound {bound:.2f} ns {verdict}, {first} to {last}")
        if delay >= bound:
            errors.append(f"crossing {start} -> {end} has {delay:.2f} ns of routed delay, above its bound of {bound:.2f} ns")

    # Read hold from the log
    holds, log_errors = check_log(log_text, report["fmax"])
    say(f"check_timing: hold violations in the log after routing: {holds}")
    errors += log_errors
    return errors


def self_test():
    def report():
        def segment(cell, delay, kind):
            return {"delay": delay, "type": kind, "from": {"cell": cell, "port": "Q", "loc": [1, 1]},
                    "to": {"cell": cell, "port": "D", "loc": [1, 1]}}
        return {
            "fmax": {"clk": {"achieved": 135.8, "constraint": 120.0},
                     "io_clk": {"achieved": 300.0, "constraint": 100.0}},
            "utilization": {name: {"used": 10, "available": 100} for name, _ in RESOURCES},
            "critical_paths": [
                {"from": "posedge clk", "to": "posedge clk", "path": [segment("a", 0.4, "clk-to-q")]},
                {"from": "posedge clk", "to": "posedge io_clk",
                 "path": [segment("sync_a", 0.4, "clk-to-q"), segment("sync_b", 1.1, "routing")]},
            ],
        }

    log = ("Info: Routing complete.\n"
           "Info: Max frequency for clock 'clk': 135.80 MHz (PASS at 120.00 MHz)\n"
           "Info: Max frequency for clock 'io_clk': 300.00 MHz (PASS at 100.00 MHz)\n")
    expected = {"clk": 120.0, "io_clk": 100.0}
    hold_lines = ("Info: 2 Hold/min time violations (showing 10 worst paths):\n"
                  "ERROR: Hold/min time violation for clock 'clk':\n")

    def missed(data):
        data["fmax"]["clk"]["achieved"] = 110.0

    def eased(data):
        data["fmax"]["clk"]["constraint"] = 100.0

    def extra(data):
        data["fmax"]["stray_clk"] = {"achieved": 200.0, "constraint": 12.0}

    def absent(data):
        del data["fmax"]["io_clk"]

    cases = [
        ("clock misses its target", missed, log, "reaches 110.00 MHz"),
        ("run constrained below the target", eased, log, "constrained to 100"),
        ("expected clock absent", absent, log, "absent from the report"),
        ("clock outside the plan", extra, log, "not in the clock plan"),
        ("utilization section missing", lambda d: d.pop("utilization"), log, "no utilization section"),
        ("DP16KD missing from utilization", lambda d: d["utilization"].pop("DP16KD"), log, "no DP16KD"),
        ("fmax section missing", lambda d: d.pop("fmax"), log, "no fmax section"),
        ("critical paths missing", lambda d: d.pop("critical_paths"), log, "no critical_paths"),
        ("hold violation in the log", lambda d: None, log + hold_lines, "Hold/min time violation"),
        ("log of an unrouted run", lambda d: None, log.replace("Routing complete", "Placement complete"),
         "not the log of a routed run"),
        ("log of another run", lambda d: None, log.replace("135.80", "140.00"), "log and report differ"),
    ]
    passed = failed = 0

    # Accept a clean report
    try:
        errors = check(report(), log, expected, say=lambda text: None)
    except ReportError as error:
        errors = [str(error)]
    if errors:
        print(f"check_timing self-test: FAIL clean report rejected: {errors[0]}")
        failed += 1
    else:
        print("check_timing self-test: PASS clean report accepted")
        passed += 1

    # Reject each bad report
    for name, change, log_text, expected_error in cases:
        data = report()
        change(data)
        try:
            errors = check(data, log_text, expected, say=lambda text: None)
        except ReportError as error:
            errors = [str(error)]
        if any(expected_error in error for error in errors):
            print(f"check_timing self-test: PASS {name}: rejected ({next(e for e in errors if expected_error in e)})")
            passed += 1
        else:
            print(f"check_timing self-test: FAIL {name}: {'accepted' if not errors else errors[0]}")
            failed += 1
    return passed, failed


def main():
    parser = argparse.ArgumentParser(description="Check a routed nextpnr-ecp5 run: Fmax of every clock against "
                                     "its target, hold, utilization and cross-domain paths.")
    parser.add_argument("--report", help="JSON written by nextpnr-ecp5 --report")
    parser.add_argument("--log", help="log written by nextpnr-ecp5 -l for the same run")
    parser.add_argument("--expect", action="append", default=[], metavar="NAME=MHZ",
                        help="expected clock and target; replaces the clock plan, for out-of-context runs")
    parser.add_argument("--self-test", action="store_true", help="show every check rejecting a bad report")
    args = parser.parse_args()

    if args.self_test:
        passed, failed = self_test()
        print(f"check_timing self-test: {passed} passed, {failed} failed")
        return 0 if failed == 0 else 1

    try:
        if not args.report or not args.log:
            raise ReportError("both --report and --log are needed")
        expected = parse_expected(args.expect) if args.expect else {**DERIVED_CLOCKS, **DIRECT_CLOCKS}
        optional = {} if args.expect else OPTIONAL_CLOCKS
        print(f"check_timing: report {args.report}, log {args.log}")
        if not args.expect:
            for clock, reason in UNTIMED_CLOCKS.items():
                print(f"check_timing: not timed: {clock} {reason}")
        with open(args.report) as handle:
            report = json.load(handle)
        with open(args.log, errors="replace") as handle:
            log_text = handle.read()
        errors = check(report, log_text, expected, optional=optional)
    except (ReportError, OSError, json.JSONDecodeError) as error:
        errors = [str(error)]
    for error in errors:
        print(f"check_timing: FAIL {error}")
    print(f"check_timing: {0 if errors else 1} passed, {1 if errors else 0} failed")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
