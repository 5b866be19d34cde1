#!/usr/bin/env python3
# Flow settings and clock constraints check

import argparse
import os
import re
import shlex
import subprocess
import sys
import tempfile

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LPF = "constraints/straiten.lpf"
FLOW_MAKEFILE = "mk/flow.mk"
DRY_RUN_TARGETS = ["synth", "pack", "pnr", "bit"]

# Clock inputs and their LPF frequency, from "Compounding engine specification",
# section "Clocks and clock crossings"
INPUT_CLOCKS = {
    "osc25_clk": 25.0,
    "osc27_clk": 27.0,
    "link_clk_p": 200.0,
    "usb_clk": 100.0,
}

# Derived clocks, from the same table
DERIVED_CLOCKS = {
    "core_clk": 90.0,
    "sdram_clk": 125.0,
    "pixel_clk": 74.25,
    "link_clk": 100.0,
    "usb_clk": 100.0,
}

# Clocks that nextpnr cannot time, with the reason the report gives for each
UNTIMED_CLOCKS = {
    "link_eclk": "drives only the IDDRX2F edge-clock pins and no fabric path, so its capture window is "
                 "the paper budget of the specification (section \"Link capture\")",
}

# Net names of the top level that carry a clock of the plan under another name
CLOCK_NET_ALIASES = {
    "sdram_clock": "sdram_clk",
    "sdram_clock_shift": "sdram_clk_shift",
    "usb_clock": "usb_clk",
}

# Input clocks that also drive logic directly, so a routed run reports them
DIRECT_CLOCKS = {
    "osc25_clk": 25.0,
}

# Clocks checked only if a routed run reports them, from section "PLL settings"
OPTIONAL_CLOCKS = {
    "sdram_clk_shift": 125.0,
}

DEVICE_OPTIONS = {"--85k": None, "--package": "CABGA381", "--speed": "8"}
OTHER_DEVICES = ("--12k", "--25k", "--45k", "--um-25k", "--um-45k", "--um-85k",
                 "--um5g-25k", "--um5g-45k", "--um5g-85k")

# Reject options that turn a failed run into a pass
FORBIDDEN_OPTIONS = ("--timing-allow-fail", "allow-unconstrained", "--force", "--ignore-loops",
                     "--ignore-rel-clk")

UNITS = {"HZ": 1e-6, "KHZ": 1e-3, "MHZ": 1.0, "GHZ": 1e3}
FREQUENCY = re.compile(r'^FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([0-9.]+)\s*([KMG]?HZ)\s*;$', re.IGNORECASE)
LOCATE = re.compile(r'^LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;$', re.IGNORECASE)
IOBUF = re.compile(r'^IOBUF\s+PORT\s+"([^"]+)"(\s+\w+=\S+)*\s*;$', re.IGNORECASE)
OTHER_STATEMENTS = re.compile(r"^(SYSCONFIG|BLOCK)\b[^;]*;$", re.IGNORECASE)


def same_frequency(first, second):
    return abs(first - second) < 1e-6 * max(first, second)


def check_lpf(text):
    errors = []
    frequencies = {}
    located = set()

    # Parse every statement
    for number, raw in enumerate(text.splitlines(), start=1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        match = FREQUENCY.match(line)
        if match:
            kind, name, value, unit = match.groups()
            megahertz = float(value) * UNITS[unit.upper()]
            if (kind.upper(), name) in frequencies:
                errors.append(f"{LPF}:{number}: second FREQUENCY for {name}")
            frequencies[(kind.upper(), name)] = (megahertz, number)
            continue
        match = LOCATE.match(line)
        if match:
            located.add(match.group(1))
            continue
        if IOBUF.match(line) or OTHER_STATEMENTS.match(line):
            continue
        errors.append(f"{LPF}:{number}: unparsed line: {raw.strip()}")

    # Compare with the clock plan
    for port, planned in INPUT_CLOCKS.items():
        if port not in located:
            errors.append(f"clock input {port} has no LOCATE in {LPF}")
        if ("PORT", port) not in frequencies:
            errors.append(f"clock input {port} has no FREQUENCY in {LPF} (plan {planned:g} MHz)")
            continue
        value, number = frequencies[("PORT", port)]
        if not same_frequency(value, planned):
            errors.append(f"{LPF}:{number}: {port} is constrained to {value:g} MHz, the clock plan says {planned:g} MHz")
    for (kind, name), (value, number) in frequencies.items():
        plan = INPUT_CLOCKS if kind == "PORT" else DERIVED_CLOCKS
        if name not in plan:
            errors.append(f"{LPF}:{number}: FREQUENCY {kind} {name} is not a clock of the clock plan")
        elif not same_frequency(value, plan[name]):
            errors.append(f"{LPF}:{number}: {name} is constrained to {value:g} MHz, the clock plan says {plan[name]:g} MHz")
    return errors


def strip_make_comment(line):
    return re.sub(r"(?<!\\)#.*", "", line)


def check_makefile_text(name, text):
    errors = []
    for number, line in enumerate(text.splitlines(), start=1):
        code = strip_make_comment(line)
        for option in FORBIDDEN_OPTIONS:
            if option in code:
                errors.append(f"{name}:{number}: forbidden option {option}")
    return errors


def logical_lines(text):
    lines = []
    pending = ""
    start = 0
    for number, line in enumerate(text.splitlines(), start=1):
        if not pending:
            start = number
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        lines.append((start, pending + line))
        pending = ""
    if pending:
        lines.append((start, pending))
    return lines


def expand_variables(text):
    assignments = {}
    for _, line in logical_lines(text):
        match = re.match(r"^([A-Za-z_][A-Za-z0-9_]*)\s*(:=|\?=|=)\s*(.*)$", strip_make_comment(line))
        if match and not line.startswith("\t"):
            assignments[match.group(1)] = match.group(3).strip()

    # Keep make function calls whole, because a stage key quotes the options it hashes
    def expand(value, depth=0):
        if depth > 20:
            return value
        out = []
        i = 0
        while i < len(value):
            if not value.startswith("$(", i):
                out.append(value[i])
                i += 1
                continue
            level = 0
            for j in range(i + 1, len(value)):
                level += {"(": 1, ")": -1}.get(value[j], 0)
                if level == 0:
                    break
            inner = value[i + 2:j]
            if inner in assignments:
                out.append(expand(assignments[inner], depth + 1))
            else:
                out.append(value[i:j + 1])
            i = j + 1
        return "".join(out)
    return expand


def nextpnr_calls_in_text(text):
    expand = expand_variables(text)
    calls = []
    for number, line in logical_lines(text):
        if not line.startswith("\t"):
            continue
        command = strip_make_comment(line).strip().lstrip("@-+")
        if re.match(r"^nextpnr-ecp5\s", command):
            calls.append((number, expand(command)))
    return calls


def check_call(where, command):
    errors = []
    try:
        words = shlex.split(command)
    except ValueError as error:
        return [f"{where}: cannot split the command: {error}"]
    for option, value in DEVICE_OPTIONS.items():
        found = [i for i, word in enumerate(words) if word == option]
        if len(found) != 1:
            errors.append(f"{where}: {option} appears {len(found)} times, expected once")
            continue
        if value is not None:
            given = words[found[0] + 1] if found[0] + 1 < len(words) else ""
            if given != value:
                errors.append(f"{where}: {option} {given}, expected {option} {value}")
    for word in words:
        if word in OTHER_DEVICES:
            errors.append(f"{where}: device option {word}, expected --85k")
        if any(option in word for option in FORBIDDEN_OPTIONS):
            errors.append(f"{where}: forbidden option {word}")
    lpf = [words[i + 1] for i, word in enumerate(words[:-1]) if word == "--lpf"]
    if lpf != [LPF]:
        errors.append(f"{where}: LPF {' '.join(lpf) or 'missing'}, expected --lpf {LPF}")
    return errors


def dry_run_commands(root):
    with tempfile.TemporaryDirectory(prefix="check_flow_") as scratch:
        command = ["make", "-n", "-B", "--no-print-directory", "-C", root, f"BUILD={scratch}"] + DRY_RUN_TARGETS
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=120)
    if result.returncode != 0:
        raise RuntimeError(f"make -n {' '.join(DRY_RUN_TARGETS)} failed:\n{result.stdout[-2000:]}")
    return [line for _, line in logical_lines(result.stdout)]


def check_dry_run(commands):
    errors = []
    calls = [command for command in commands if re.match(r"^\s*nextpnr-ecp5\s", command)]
    if len(calls) < 2:
        errors.append(f"make -n {' '.join(DRY_RUN_TARGETS)} shows {len(calls)} nextpnr-ecp5 calls, expected pack and pnr")
    for index, command in enumerate(calls, start=1):
        errors += check_call(f"make -n call {index}", command.strip())
    if not any("synth_ecp5" in command for command in commands if re.match(r"^\s*yosys\s", command)):
        errors.append("make -n shows no yosys call with synth_ecp5")
    return errors, len(calls)


def read(root, name):
    path = os.path.join(root, name)
    if not os.path.isfile(path):
        raise RuntimeError(f"{name} not found in {root}")
    with open(path) as handle:
        return handle.read()


def makefile_names(root):
    names = ["Makefile"]
    folder = os.path.join(root, "mk")
    if os.path.isdir(folder):
        names += sorted(os.path.join("mk", name) for name in os.listdir(folder) if name.endswith(".mk"))
    return names


def run_checks(root):
    results = []

    # Scan every makefile for options
    errors = []
    for name in makefile_names(root):
        errors += check_makefile_text(name, read(root, name))
    results.append(("no allow-fail, allow-unconstrained or force option", errors))

    # Check each nextpnr call
    flow_text = read(root, FLOW_MAKEFILE)
    calls = nextpnr_calls_in_text(flow_text)
    errors = [] if calls else [f"{FLOW_MAKEFILE} has no nextpnr-ecp5 call"]
    for number, command in calls:
        errors += check_call(f"{FLOW_MAKEFILE}:{number}", command)
    results.append((f"device options in the {len(calls)} nextpnr calls of {FLOW_MAKEFILE}", errors))

    # Check the calls that make runs
    errors, count = check_dry_run(dry_run_commands(root))
    results.append((f"device options in the {count} nextpnr calls of make -n {' '.join(DRY_RUN_TARGETS)}", errors))

    # Check clocks against the plan
    results.append((f"clock inputs of {LPF} against the clock plan", check_lpf(read(root, LPF))))
    return results


def report(results, prefix):
    passed = failed = 0
    for name, errors in results:
        if errors:
            failed += 1
            print(f"{prefix}: FAIL {name}")
            for error in errors:
                print(f"{prefix}:   {error}")
        else:
            passed += 1
            print(f"{prefix}: PASS {name}")
    return passed, failed


def self_test(root):
    lpf = read(root, LPF)
    flow = read(root, FLOW_MAKEFILE)
    commands = dry_run_commands(root)
    pnr_call = next(command for command in commands if command.startswith("nextpnr-ecp5") and "--seed" in command)

    def lpf_case(old, new):
        if old not in lpf:
            raise RuntimeError(f"self-test input not found in {LPF}: {old}")
        return lambda: check_lpf(lpf.replace(old, new, 1))

    def call_case(old, new):
        if old not in pnr_call:
            raise RuntimeError(f"self-test input not found in the pnr call: {old}")
        return lambda: check_call("pnr call", pnr_call.replace(old, new, 1))

    cases = [
        ("osc25_clk frequency halved", lpf_case('"osc25_clk" 25 MHz', '"osc25_clk" 12.5 MHz'), "clock plan says 25"),
        ("usb_clk frequency missing", lpf_case('FREQUENCY PORT "usb_clk" 100 MHz;', ""), "usb_clk has no FREQUENCY"),
        ("link_clk_p frequency in kHz", lpf_case('"link_clk_p" 200 MHz', '"link_clk_p" 200 kHz'), "clock plan says 200"),
        ("derived clock mistyped", lambda: check_lpf(lpf + 'FREQUENCY NET "core_clk" 80 MHz;\n'), "core_clk"),
        ("unparsed LPF line", lambda: check_lpf(lpf + "INPUT_SETUP ALLPORTS 2 ns;\n"), "unparsed line"),
        ("speed grade 6", call_case("--speed 8", "--speed 6"), "--speed 6"),
        ("45k device", call_case("--85k", "--45k"), "--45k"),
        ("CABGA256 package", call_case("--package CABGA381", "--package CABGA256"), "CABGA256"),
        ("timing allowed to fail", call_case("--lpf", "--timing-allow-fail --lpf"), "forbidden option"),
        ("other LPF", call_case(f"--lpf {LPF}", "--lpf constraints/other.lpf"), "expected --lpf"),
        ("unconstrained ports allowed in a makefile",
         lambda: check_makefile_text(FLOW_MAKEFILE, flow + "\nPNR_OPTIONS += --lpf-allow-unconstrained\n"),
         "allow-unconstrained"),
        ("no nextpnr call", lambda: check_dry_run([c for c in commands if not c.startswith("nextpnr-ecp5")])[0],
         "expected pack and pnr"),
    ]
    results = [("committed flow and LPF are accepted", [e for _, errors in run_checks(root) for e in errors])]
    passed, failed = report(results, "check_flow self-test")
    for name, case, expected in cases:
        errors = case()
        if any(expected in error for error in errors):
            print(f"check_flow self-test: PASS {name}: rejected ({errors[0]})")
            passed += 1
        elif errors:
            print(f"check_flow self-test: FAIL {name}: rejected for another reason: {errors[0]}")
            failed += 1
        else:
            print(f"check_flow self-test: FAIL {name}: accepted")
            failed += 1
    return passed, failed


def main():
    parser = argparse.ArgumentParser(description="Check the device options of every nextpnr call and the clock "
                                     "frequencies of the LPF against the project's fixed targets.")
    parser.add_argument("--root", default=REPOSITORY, help="repository to check")
    parser.add_argument("--self-test", action="store_true", help="show every check rejecting a bad input")
    args = parser.parse_args()
    root = os.path.abspath(args.root)

    try:
        if args.self_test:
            print(f"check_flow self-test: {root}")
            passed, failed = self_test(root)
            print(f"check_flow self-test: {passed} passed, {failed} failed")
        else:
            print(f"check_flow: {root}")
            passed, failed = report(run_checks(root), "check_flow")
            print(f"check_flow: {passed} passed, {failed} failed")
    except (RuntimeError, OSError, subprocess.TimeoutExpired) as error:
        print(f"check_flow: error: {error}")
        print("check_flow: 0 passed, 1 failed")
        return 1
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
