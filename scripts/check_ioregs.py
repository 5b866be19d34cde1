#!/usr/bin/env python3
# I/O register placement check

import argparse
import copy
import json
import re
import sys

# Register kinds that the budgets of "Video output", "SDRAM interface" and "USB FIFO bridge" put in the I/O logic.
# Each group is one kind on a set of ports, and the bits of every port come from the LPF.
GROUPS = [
    ("video data and sync", "output", "pixel_clk", ["vid_rgb", "vid_hsync", "vid_vsync", "vid_de"]),
    ("video clock", "ODDRX1F", "pixel_clk", ["vid_clk"]),
    ("SDRAM clock", "ODDRX1F", "sdram_clock_shift", ["sdram_clk"]),
    ("SDRAM command, address and DQM", "output", "sdram_clock",
     ["sdram_cke", "sdram_cs_n", "sdram_ras_n", "sdram_cas_n", "sdram_we_n", "sdram_ba", "sdram_a", "sdram_dqm"]),
    ("SDRAM DQ output", "output", "sdram_clock", ["sdram_dq"]),
    ("SDRAM DQ tristate", "tristate", "sdram_clock", ["sdram_dq"]),
    ("SDRAM DQ input", "input", "sdram_clock", ["sdram_dq"]),
    ("USB data output", "output", "usb_clock", ["usb_data"]),
    ("USB data tristate", "tristate", "usb_clock", ["usb_data"]),
    ("USB data input", "input", "usb_clock", ["usb_data"]),
    ("USB byte-enable tristate", "tristate", "usb_clock", ["usb_be"]),
    ("USB strobes", "output", "usb_clock", ["usb_wr_n", "usb_rd_n", "usb_oe_n"]),
    ("USB flags", "input", "usb_clock", ["usb_txe_n", "usb_rxf_n"]),
]

# IOLOGIC parameter and ports of each kind, and the PIO multiplexer that takes its output
KINDS = {
    "output": {"param": ("OUTREG.OUTREGMODE", "FF"), "inputs": ["TXDATA0"], "pio_mux": ("DATAMUX_OREG", "IOLDO"),
               "link": "IOLDO"},
    "tristate": {"param": ("TSREG.OUTREGMODE", "FF"), "inputs": ["TSDATA0"], "pio_mux": ("TRIMUX_TSREG", "IOLTO"),
                 "link": "IOLTO"},
    "input": {"param": ("FF.INREGMODE", "FF"), "inputs": ["PADDI"], "pio_mux": None, "link": None},
    "ODDRX1F": {"param": ("MODE", "IDDRX1_ODDRX1"), "inputs": ["TXDATA0", "TXDATA1"], "pio_mux": ("DATAMUX_ODDR", "IOLDO"),
            "link": "IOLDO"},
}

LOCATE_LINE = re.compile(r'^LOCATE COMP "([^"]+)" SITE "[^"]+";$')
PORT_NAME = re.compile(r"^([A-Za-z_][A-Za-z0-9_]*)(?:\[(\d+)\])?$")
PIN_LINE = re.compile(r"^Info: pin '([^']+)' constrained to Bel '([^']+)'\.$")
BUFFER_LINE = re.compile(r"^Info: (\S+) feeds TRELLIS_IO (\S+), removing \$nextpnr_iobuf (\S+)\.$")
IOLOGIC_LINE = re.compile(r"^Info: IOLOGIC component (\S+) connected to PIO Bel (\S+)$")
COUNT_LINE = re.compile(r"^Info: \s*(IOLOGIC|SIOLOGIC|TRELLIS_IO):\s+(\d+)/\s*\d+\s+\d+%$")
DONE_LINE = "Info: Program finished normally."


def read_lpf(text):
    """Return {base name: [port names]} from the LOCATE lines of an LPF, and the lines that did not parse."""
    ports = {}
    unparsed = []
    for line in text.splitlines():
        if not line.startswith("LOCATE"):
            continue
        match = LOCATE_LINE.match(line)
        name = match and PORT_NAME.match(match.group(1))
        if not name:
            unparsed.append(line)
            continue
        ports.setdefault(name.group(1), []).append(match.group(1))
    return ports, unparsed


def read_log(text):
    """Return pin sites, IOLOGIC sites, cell counts and problems of a pack log."""
    pins = {}
    iologic = {}
    counts = {}
    problems = []

    # Name a pad buffer instantiated in the RTL by the port it drives
    buffers = {}
    for line in text.splitlines():
        if " feeds TRELLIS_IO " in line:
            match = BUFFER_LINE.match(line)
            if match:
                buffers[match.group(2)] = match.group(1)
            else:
                problems.append(f"unparsed buffer line in the pack log: {line}")

    for line in text.splitlines():
        if line.startswith("Info: pin '"):
            match = PIN_LINE.match(line)
            cell = match and match.group(1)
            if cell and cell.endswith("$tr_io"):
                pins[cell.removesuffix("$tr_io")] = match.group(2)
            elif cell in buffers:
                pins[buffers[cell]] = match.group(2)
            else:
                problems.append(f"unparsed pin line in the pack log: {line}")
        elif line.startswith("Info: IOLOGIC component"):
            match = IOLOGIC_LINE.match(line)
            if match:
                iologic[match.group(2)] = match.group(1)
            else:
                problems.append(f"unparsed IOLOGIC line in the pack log: {line}")
        else:
            match = COUNT_LINE.match(line)
            if match:
                counts[match.group(1)] = int(match.group(2))

    if not pins:
        problems.append("no pin placement lines in the pack log")
    if not iologic:
        problems.append("no IOLOGIC lines in the pack log")
    for kind in ("IOLOGIC", "SIOLOGIC", "TRELLIS_IO"):
        if kind not in counts:
            problems.append(f"no {kind} count in the device utilisation of the pack log")
    if DONE_LINE not in text.splitlines():
        problems.append("the pack log does not end with the packer's normal finish")
    return pins, iologic, counts, problems


def read_netlist(path):
    """Reduce a packed netlist to its PIO sites: the PIO and IOLOGIC cells at each, with their nets by name."""
    with open(path) as handle:
        netlist = json.load(handle)
    tops = [module for module in netlist["modules"].values() if "cells" in module]
    if len(tops) != 1:
        raise ValueError(f"expected one module in {path}, found {len(tops)}")
    module = tops[0]

    net_names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            net_names.setdefault(bit, name.removeprefix("$glbnet$"))

    def summary(cell):
        nets = {port: net_names.get(bits[0], str(bits[0])) for port, bits in cell["connections"].items() if bits}
        return {"type": cell["type"], "params": dict(cell["parameters"]), "nets": nets}

    sites = {}
    counts = {"IOLOGIC": 0, "SIOLOGIC": 0, "TRELLIS_IO": 0}
    for name, cell in module["cells"].items():
        if cell["type"] not in counts:
            continue
        counts[cell["type"]] += 1
        bel = cell["attributes"].get("BEL", "")
        site = re.sub(r"/S?IOLOGIC([A-D])$", r"/PIO\1", bel)
        entry = sites.setdefault(site, {})
        entry["pio" if cell["type"] == "TRELLIS_IO" else "iologic"] = dict(summary(cell), name=name)
    return {"sites": sites, "counts": counts}


def register_problem(site, kind, clock):
    """Return why the register of a kind is not in the I/O logic of a site, or None when it is."""
    spec = KINDS[kind]
    iologic = site.get("iologic")
    pio = site.get("pio")
    if pio is None:
        return "no PIO cell in the packed netlist"
    if iologic is None:
        return "no IOLOGIC cell"
    name, value = spec["param"]
    if iologic["params"].get(name, "").strip() != value:
        return f"{iologic['name']} has {name} = {iologic['params'].get(name, 'unset')!r}, not {value!r}"
    for port in spec["inputs"]:
        if port not in iologic["nets"]:
            return f"{iologic['name']} has {port} unconnected"
    if kind == "input" and iologic["nets"].get("PADDI") != pio["nets"].get("O"):
        return f"{iologic['name']} PADDI does not come from the pad"
    if kind == "input" and "INFF" not in iologic["nets"]:
        return f"{iologic['name']} INFF is unconnected"
    if spec["pio_mux"]:
        mux, mux_value = spec["pio_mux"]
        if pio["params"].get(mux, "").strip() != mux_value:
            return f"{pio['name']} has {mux} = {pio['params'].get(mux, 'unset')!r}, not {mux_value!r}"
        link = spec["link"]
        if link not in iologic["nets"] or iologic["nets"][link] != pio["nets"].get(link):
            return f"{iologic['name']} {link} does not reach the pad"
    if iologic["nets"].get("CLK") != clock:
        return f"{iologic['name']} is clocked by {iologic['nets'].get('CLK', 'nothing')}, not {clock}"
    return None


def check(log_text, netlist, lpf_text):
    """Return (results per group, problems); each result is (group, kind, passed pins, all pins)."""
    pins, iologic_lines, log_counts, problems = read_log(log_text)
    ports, unparsed = read_lpf(lpf_text)
    problems += [f"unparsed LOCATE line in the LPF: {line}" for line in unparsed]

    for kind, count in netlist["counts"].items():
        if kind in log_counts and log_counts[kind] != count:
            problems.append(f"the pack log counts {log_counts[kind]} {kind} but the packed netlist has {count}")

    results = []
    for group, kind, clock, bases in GROUPS:
        group_pins = []
        for base in bases:
            names = ports.get(base)
            if not names:
                problems.append(f"{group}: no port {base} in the LPF")
                continue
            bits = sorted(int(PORT_NAME.match(name).group(2) or 0) for name in names)
            if len(names) > 1 and bits != list(range(len(names))):
                problems.append(f"{group}: the LPF places bits {bits} of {base}, not 0 to {len(names) - 1}")
            group_pins += sorted(names, key=lambda name: int(PORT_NAME.match(name).group(2) or 0))

        passed = 0
        for pin in group_pins:
            bel = pins.get(pin)
            if bel is None:
                problems.append(f"{group}: {pin} is not placed in the pack log")
                continue
            if bel not in iologic_lines:
                problems.append(f"{group}: {pin} at {bel} has no IOLOGIC line in the pack log")
                continue
            reason = register_problem(netlist["sites"].get(bel, {}), kind, clock)
            if reason:
                problems.append(f"{group}: {pin} at {bel} keeps its {kind} register out of the I/O logic ({reason})")
            else:
                passed += 1
        results.append((group, kind, passed, len(group_pins)))
    return results, problems


def first_passing_pin(log_text, netlist, lpf_text, group):
    """Return the first pin of a group whose register the check accepts, with its site."""
    pins, _, _, _ = read_log(log_text)
    ports, _ = read_lpf(lpf_text)
    _, kind, clock, bases = next(entry for entry in GROUPS if entry[0] == group)
    for base in bases:
        for pin in ports.get(base, []):
            bel = pins.get(pin)
            if bel and register_problem(netlist["sites"].get(bel, {}), kind, clock) is None:
                return pin, bel
    return None, None


def without_register(netlist, bel, kind):
    """Copy the site summary and take one register kind out of the IOLOGIC at a site, as if left in the fabric."""
    broken = copy.deepcopy(netlist)
    site = broken["sites"][bel]
    spec = KINDS[kind]
    if kind == "ODDRX1F":
        site.pop("iologic")
        return broken
    site["iologic"]["params"].pop(spec["param"][0], None)
    for port in spec["inputs"]:
        site["iologic"]["nets"].pop(port, None)
    if spec["pio_mux"]:
        site["pio"]["params"].pop(spec["pio_mux"][0], None)
        site["iologic"]["nets"].pop(spec["link"], None)
    if kind == "input":
        site["iologic"]["nets"].pop("INFF", None)
    return broken


def self_test(log_text, netlist, lpf_text):
    """Take one register out of a copy for every group, break the log and LPF, and require each copy rejected."""
    log_lines = log_text.splitlines()
    _, baseline = check(log_text, netlist, lpf_text)
    cases = []

    # Remove one register of every group
    for group, kind, _, _ in GROUPS:
        pin, bel = first_passing_pin(log_text, netlist, lpf_text, group)
        name = f"{group}: {kind} register of {pin} left in the fabric"
        if pin is None:
            cases.append((f"{group}: {kind} register", None, f"no pin of the group has its {kind} register to take out"))
            continue
        cases.append((name, (log_text, without_register(netlist, bel, kind), lpf_text), f"{pin} at {bel}"))

    # Break the log and the LPF
    pins, _, _, _ = read_log(log_text)
    bel = pins.get("vid_rgb[5]", "none")
    cases.append(("IOLOGIC line of vid_rgb[5] missing from the log",
                  ("\n".join(line for line in log_lines if not (IOLOGIC_LINE.match(line) and line.endswith(" " + bel))),
                   netlist, lpf_text), "vid_rgb[5]"))
    cases.append(("log without pin lines",
                  ("\n".join(line for line in log_lines if not PIN_LINE.match(line)), netlist, lpf_text),
                  "no pin placement lines"))
    cases.append(("pin line in another format",
                  ("\n".join(line.replace("' constrained to Bel '", "' at '") if "sdram_a[0]$tr_io" in line else line
                             for line in log_lines), netlist, lpf_text),
                  "unparsed pin line"))
    cases.append(("log cut before the packer finished",
                  ("\n".join(line for line in log_lines if line != DONE_LINE), netlist, lpf_text), "normal finish"))
    cases.append(("LPF without usb_be",
                  (log_text, netlist, "\n".join(line for line in lpf_text.splitlines() if '"usb_be[' not in line)),
                  "no port usb_be"))
    fewer = copy.deepcopy(netlist)
    fewer["counts"]["SIOLOGIC"] += 1
    cases.append(("netlist from another run", (log_text, fewer, lpf_text), "the pack log counts"))

    failed = 0
    for name, inputs, expected in cases:
        if inputs is None:
            good = False
            detail = expected
        else:
            _, problems = check(*inputs)
            new = [problem for problem in problems if problem not in baseline]
            hits = [problem for problem in new if expected in problem]
            good = bool(hits)
            detail = f"rejected ({(hits or new)[0]})" if new else "accepted"
        failed += 0 if good else 1
        print(f"check_ioregs self-test: {'PASS' if good else 'FAIL'} {name}: {detail}")
    print(f"check_ioregs self-test: {len(cases) - failed} passed, {failed} failed")
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description="Check that the pin registers of the budgets are packed into I/O logic.")
    parser.add_argument("--pack-log", required=True, help="log of nextpnr-ecp5 --pack-only")
    parser.add_argument("--netlist", required=True, help="netlist written by the same nextpnr-ecp5 --pack-only run")
    parser.add_argument("--lpf", required=True, help="LPF that places the ports")
    parser.add_argument("--self-test", action="store_true", help="also check the check on broken copies of the inputs")
    options = parser.parse_args()

    try:
        with open(options.pack_log) as handle:
            log_text = handle.read()
        with open(options.lpf) as handle:
            lpf_text = handle.read()
        print(f"check_ioregs: reading {options.netlist}")
        netlist = read_netlist(options.netlist)
    except (OSError, ValueError, KeyError) as error:
        print(f"check_ioregs: cannot read the inputs: {error!r}")
        print("check_ioregs: 0 passed, 1 failed")
        return 1

    self_test_passed = True
    if options.self_test:
        self_test_passed = self_test(log_text, netlist, lpf_text)

    results, problems = check(log_text, netlist, lpf_text)
    for problem in problems:
        print(f"check_ioregs: {problem}")
    for group, kind, passed, total in results:
        print(f"check_ioregs: {group}: {passed} of {total} pins have their {kind} register in I/O logic")
    failed = 1 if problems or not self_test_passed else 0
    print(f"check_ioregs: {1 - failed} passed, {failed} failed")
    return failed


if __name__ == "__main__":
    sys.exit(main())
