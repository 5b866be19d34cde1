#!/usr/bin/env python3
# Clock source check on the synthesized netlist

import argparse
import json
import os
import subprocess
import sys
import tempfile

# Clock pins of the primitives that synth_ecp5 leaves in the netlist
CLOCK_PINS = {
    "TRELLIS_FF": ["CLK"],
    "TRELLIS_DPR16X4": ["WCK"],
    "DP16KD": ["CLKA", "CLKB"],
    "PDPW16KD": ["CLKW", "CLKR"],
    "MULT18X18D": ["CLK0", "CLK1", "CLK2", "CLK3"],
    "ALU54B": ["CLK0", "CLK1", "CLK2", "CLK3"],
    "ODDRX1F": ["SCLK"],
    "IDDRX1F": ["SCLK"],
    "ODDRX2F": ["SCLK", "ECLK"],
    "IDDRX2F": ["SCLK", "ECLK"],
    "CLKDIVF": ["CLKI"],
    "ECLKSYNCB": ["ECLKI"],
    "EHXPLLL": ["CLKI", "CLKFB"],
    "DCCA": ["CLKI"],
}

# Outputs that may drive a clock: the clock primitives, nothing built from LUTs or flip-flops
CLOCK_SOURCES = {
    "EHXPLLL": {"CLKOP", "CLKOS", "CLKOS2", "CLKOS3"},
    "CLKDIVF": {"CDIVX"},
    "ECLKSYNCB": {"ECLKO"},
    "DCCA": {"CLKO"},
}


def drivers_of(module):
    drivers = {}
    for name, port in module["ports"].items():
        if port["direction"] in ("input", "inout"):
            for bit in port["bits"]:
                drivers[bit] = ("port", name, name)
    for name, cell in module["cells"].items():
        for pin, direction in cell.get("port_directions", {}).items():
            if direction != "output":
                continue
            for bit in cell["connections"].get(pin, []):
                drivers[bit] = ("cell", name, f"{cell['type']}.{pin}")
    return drivers


def check(netlist, top):
    if top not in netlist.get("modules", {}):
        return [f"module {top} is not in the netlist"], 0
    module = netlist["modules"][top]
    drivers = drivers_of(module)
    errors = []
    checked = 0
    for name, cell in sorted(module["cells"].items()):
        for pin in CLOCK_PINS.get(cell["type"], []):
            for bit in cell["connections"].get(pin, []):
                checked += 1

                # Constant clock pins belong to unused ports
                if bit in ("0", "1", "x", "z"):
                    continue
                source = drivers.get(bit)
                if source is None:
                    errors.append(f"{cell['type']} {name}.{pin} has a clock with no driver")
                    continue
                kind, driver, where = source
                if kind == "port":
                    continue
                driver_type, driver_pin = where.split(".", 1)
                if driver_pin not in CLOCK_SOURCES.get(driver_type, set()):
                    errors.append(f"{cell['type']} {name}.{pin} is clocked from {where} ({driver}), "
                                  "a clock through logic")
    if checked == 0:
        errors.append("no clock pin found in the netlist")
    return errors, checked


def run(path, top, say=print):
    with open(path) as handle:
        netlist = json.load(handle)
    errors, checked = check(netlist, top)
    say(f"check_clocks: {checked} clock pins of {top} read")
    for error in errors[:20]:
        say(f"check_clocks:   {error}")
    if len(errors) > 20:
        say(f"check_clocks:   and {len(errors) - 20} more")
    return errors


def self_test(probe):
    # Synthesize the probe, whose capture clock runs through eight LUTs
    work = tempfile.mkdtemp(prefix="check_clocks_")
    netlist = os.path.join(work, "probe.json")
    result = subprocess.run(["yosys", "-q", "-p", f"read_verilog {probe}; synth_ecp5 -top hold_probe -json {netlist}"],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0 or not os.path.isfile(netlist):
        print(f"check_clocks self-test: FAIL probe does not synthesize: {result.stdout[-400:]}")
        return 0, 1
    errors = run(netlist, "hold_probe", say=lambda text: None)
    if any("clock through logic" in error for error in errors):
        print(f"check_clocks self-test: PASS probe rejected ({errors[0]})")
        return 1, 0
    print(f"check_clocks self-test: FAIL probe accepted ({errors})")
    return 0, 1


def main():
    parser = argparse.ArgumentParser(description="Check that every clock pin of the synthesized design is driven "
                                     "by a pin or a clock primitive, never by logic.")
    parser.add_argument("--netlist", help="JSON netlist written by yosys")
    parser.add_argument("--top", default="straiten_top")
    parser.add_argument("--self-test", metavar="PROBE", help="show the check rejecting the given probe design")
    args = parser.parse_args()

    if args.self_test:
        passed, failed = self_test(args.self_test)
        print(f"check_clocks self-test: {passed} passed, {failed} failed")
        return 0 if failed == 0 else 1
    if not args.netlist or not os.path.isfile(args.netlist):
        print(f"check_clocks: netlist {args.netlist} not found")
        return 1
    errors = run(args.netlist, args.top)
    print(f"check_clocks: {0 if errors else 1} passed, {1 if errors else 0} failed")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
