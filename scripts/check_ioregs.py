#!/usr/bin/env python3
# Video output register placement check

import argparse
import re
import sys

# Pins whose last register must sit in the I/O logic of the pin, for the budget of "Video output"
VIDEO_PINS = [f"vid_rgb[{bit}]" for bit in range(24)] + ["vid_hsync", "vid_vsync", "vid_de", "vid_clk"]
VIDEO_CELL = "video.output_stage."

PIN_LINE = re.compile(r"^Info: pin '([^']+)\$tr_io' constrained to Bel '([^']+)'\.$")
IOLOGIC_LINE = re.compile(r"^Info: IOLOGIC component (\S+) connected to PIO Bel (\S+)$")


def check(text):
    """Return the list of problems found in a pack log, empty when every video pin has its I/O register."""
    pins = {}
    iologic = {}
    for line in text.splitlines():
        match = PIN_LINE.match(line)
        if match:
            pins[match.group(1)] = match.group(2)
        match = IOLOGIC_LINE.match(line)
        if match:
            iologic[match.group(2)] = match.group(1)

    problems = []
    if not pins:
        return ["no pin placement lines in the pack log"]
    for pin in VIDEO_PINS:
        bel = pins.get(pin)
        if bel is None:
            problems.append(f"{pin} is not placed in the pack log")
        elif bel not in iologic:
            problems.append(f"{pin} at {bel} has no IOLOGIC, so its register stays in the fabric")
        elif not iologic[bel].startswith(VIDEO_CELL):
            problems.append(f"{pin} at {bel} holds {iologic[bel]}, not a cell of {VIDEO_CELL}")
    return problems


def self_test(text):
    """Feed the check a good log and two broken ones, and require the expected verdicts."""
    lines = text.splitlines()
    placed = dict(match.groups() for match in map(PIN_LINE.match, lines) if match)
    bel = placed.get("vid_rgb[5]", "none")
    cases = [
        ("pack log as built is accepted", text, True),
        ("vid_rgb[5] register left in the fabric",
         "\n".join(line for line in lines if not (IOLOGIC_LINE.match(line) and line.endswith(" " + bel))), False),
        ("log without pin lines", "\n".join(line for line in lines if not PIN_LINE.match(line)), False),
    ]
    failed = 0
    for name, log, must_pass in cases:
        problems = check(log)
        good = (not problems) == must_pass
        failed += 0 if good else 1
        detail = "accepted" if not problems else f"rejected ({problems[0]})"
        print(f"check_ioregs self-test: {'PASS' if good else 'FAIL'} {name}: {detail}")
    print(f"check_ioregs self-test: {len(cases) - failed} passed, {failed} failed")
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description="Check that the video output registers are packed into I/O logic.")
    parser.add_argument("--pack-log", required=True, help="log of nextpnr-ecp5 --pack-only")
    parser.add_argument("--self-test", action="store_true", help="also check the check on broken copies of the log")
    options = parser.parse_args()

    try:
        with open(options.pack_log) as handle:
            text = handle.read()
    except OSError as error:
        print(f"check_ioregs: cannot read {options.pack_log}: {error}")
        print("check_ioregs: 0 passed, 1 failed")
        return 1

    if options.self_test and not self_test(text):
        return 1

    problems = check(text)
    for problem in problems:
        print(f"check_ioregs: {problem}")
    print(f"check_ioregs: {len(VIDEO_PINS) - len(problems)} of {len(VIDEO_PINS)} video pins have their register in I/O logic")
    print(f"check_ioregs: {0 if problems else 1} passed, {1 if problems else 0} failed")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
