#!/usr/bin/env python3
# Pin and bank plan generator

import argparse
import copy
import csv
import difflib
import json
import os
import re
import sys
from dataclasses import dataclass

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DATABASE = os.path.join(
    os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database"),
    "ECP5", "LFE5U-85F", "iodb.json")
PACKAGE = "CABGA381"

PLAN = "constraints/pinplan.csv"
SPECIFICATION = "doc/specification.rst"
LPF = "constraints/straiten.lpf"
PINOUT = "doc/pinout.rst"

# Board banks: side, VCCIO and what each bank carries
BANKS = {
    7: ("left", "2.5", "link"),
    6: ("left", "2.5", "video, 27 MHz oscillator"),
    2: ("right", "3.3", "SDRAM"),
    3: ("right", "3.3", "SDRAM, 25 MHz oscillator"),
    0: ("top", "3.3", "USB FIFO bridge, LEDs and board reset"),
    1: ("top", "3.3", "USB FIFO bridge"),
    8: ("bottom", "3.3", "configuration flash only"),
}
TRUE_LVDS_BANKS = {2, 3, 6, 7}
STANDARD_VCCIO = {"LVCMOS33": "3.3", "LVCMOS25": "2.5", "LVDS": "2.5"}
DIFFERENTIAL = {"LVDS"}
SETTINGS = {"DRIVE", "SLEWRATE", "PULLMODE", "DIFFRESISTOR"}

# Interfaces in LPF order, each with the banks it may use
INTERFACES = [
    ("25 MHz oscillator for the core and SDRAM PLLs", ("osc25_clk",), {2, 3}),
    ("Beamformer link", ("link_",), {7}),
    ("SDRAM", ("sdram_",), {2, 3}),
    ("Video output", ("osc27_clk", "vid_"), {6}),
    ("USB FIFO bridge", ("usb_",), {0, 1}),
    ("Board reset and status LEDs", ("reset_n", "led"), {0, 1}),
]

CLOCKS = {
    "osc25_clk": 25.0,
    "link_clk_p": 200.0,
    "osc27_clk": 27.0,
    "usb_clk": 100.0,
}
CLOCK_FUNCTIONS = {
    "link_clk_p": r"PCLKT7_[01]",
    "usb_clk": r"URC_GPLL1T_IN",
    "osc27_clk": r"LLC_GPLL0T_IN",
    "osc25_clk": r"(URC|LRC)_GPLL0T_IN",
}


class PlanError(Exception):
    pass


@dataclass
class Pin:
    port: str
    ball: str
    io_type: str
    attributes: str


def load_database(path):
    if not os.path.isfile(path):
        raise PlanError(f"Trellis I/O database not found: {path}")
    with open(path) as handle:
        database = json.load(handle)
    sites = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    balls = {}
    for ball, location in database["packages"][PACKAGE].items():
        key = (location["row"], location["col"], location["pio"])
        if key not in sites:
            raise PlanError(f"ball {ball} has no PIO metadata in {path}")
        meta = sites[key]
        balls[ball] = {
            "row": key[0], "col": key[1], "pio": key[2],
            "bank": meta["bank"], "function": meta.get("function", ""),
        }
    return balls


def load_ports(path):
    if not os.path.isfile(path):
        raise PlanError(f"specification not found: {path}")
    lines = open(path).read().splitlines()
    try:
        start = lines.index("Top-level ports")
    except ValueError:
        raise PlanError("specification has no section 'Top-level ports'")
    rules = [i for i in range(start, len(lines)) if re.match(r"^=+( +=+)+\s*$", lines[i])]
    if len(rules) < 3:
        raise PlanError("'Top-level ports' table not found")
    ports = {}
    for line in lines[rules[1] + 1:rules[2]]:
        fields = line.split()
        if len(fields) < 3 or fields[1] not in ("in", "out", "inout") or not fields[2].isdigit():
            raise PlanError(f"unparsed line in 'Top-level ports': {line!r}")
        name, direction, width = fields[0], fields[1], int(fields[2])
        bits = [name] if width == 1 else [f"{name}[{i}]" for i in range(width)]
        for bit in bits:
            ports[bit] = direction
    if not ports:
        raise PlanError("'Top-level ports' table is empty")
    return ports


def load_plan(path):
    if not os.path.isfile(path):
        raise PlanError(f"pin plan not found: {path}")
    pins = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != ["port", "ball", "io_type", "attributes"]:
            raise PlanError(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, start=2):
            if len(row) != 4 or not row[0] or not row[1] or not row[2]:
                raise PlanError(f"{path}:{number}: unparsed row {row}")
            pins.append(Pin(*[field.strip() for field in row]))
    return pins


def interface_of(port):
    for title, prefixes, banks in INTERFACES:
        if port.startswith(prefixes):
            return title, banks
    raise PlanError(f"port {port} belongs to no interface of the plan")


def complement_of(ball, balls):
    site = balls[ball]
    partner = {"A": "B", "C": "D"}.get(site["pio"])
    if partner is None:
        return None
    for other, info in balls.items():
        if (info["row"], info["col"], info["pio"]) == (site["row"], site["col"], partner):
            return other
    return None


def check(pins, ports, balls):
    errors = []
    owner = {}

    # Port coverage
    planned = {}
    for pin in pins:
        if pin.port in planned:
            errors.append(f"port {pin.port} is planned twice")
        planned[pin.port] = pin
        if pin.port not in ports:
            errors.append(f"port {pin.port} is not a top-level port of the specification")
    for port in ports:
        if port not in planned:
            errors.append(f"port {port} has no ball")

    # Balls, banks and standards
    bank_vccio = {}
    for pin in pins:
        if pin.ball not in balls:
            errors.append(f"port {pin.port}: ball {pin.ball} is not a user I/O of {PACKAGE}")
            continue
        site = balls[pin.ball]
        bank = site["bank"]
        if pin.io_type not in STANDARD_VCCIO:
            errors.append(f"port {pin.port}: unknown I/O standard {pin.io_type}")
            continue
        claimed = [pin.ball]
        if pin.io_type in DIFFERENTIAL:
            complement = complement_of(pin.ball, balls)
            if complement is None:
                errors.append(f"port {pin.port}: differential port on illegal pair "
                              f"(ball {pin.ball} is PIO {site['pio']}, the positive leg must be PIO A or C "
                              "with its complement bonded)")
            else:
                claimed.append(complement)
            if ports.get(pin.port) != "in" and (site["pio"] != "A" or bank not in TRUE_LVDS_BANKS):
                errors.append(f"port {pin.port}: true LVDS output needs an A/B pair in banks 2, 3, 6 or 7 "
                              f"(ball {pin.ball} is PIO {site['pio']} in bank {bank})")
        for ball in claimed:
            if ball in owner:
                errors.append(f"ball {ball} is used twice ({owner[ball]} and {pin.port})")
            owner[ball] = pin.port

        # Settings
        settings = dict(item.split("=", 1) for item in pin.attributes.split() if "=" in item)
        if len(settings) != len(pin.attributes.split()) or not set(settings) <= SETTINGS:
            errors.append(f"port {pin.port}: unknown setting in '{pin.attributes}'")
        if "DRIVE" in settings and pin.io_type != "LVCMOS33":
            errors.append(f"port {pin.port}: DRIVE can be set only on LVCMOS33 pins in the Trellis database")
        if "DIFFRESISTOR" in settings and (pin.io_type not in DIFFERENTIAL or ports.get(pin.port) != "in"):
            errors.append(f"port {pin.port}: DIFFRESISTOR needs a differential input")

        vccio = STANDARD_VCCIO[pin.io_type]
        if bank not in BANKS:
            errors.append(f"port {pin.port}: bank {bank} is not in the bank plan")
            continue
        if vccio != BANKS[bank][1]:
            errors.append(f"bank {bank} VCCIO conflict: {pin.port} is {pin.io_type} ({vccio} V) "
                          f"in a {BANKS[bank][1]} V bank")
        previous = bank_vccio.setdefault(bank, (vccio, pin.port))
        if previous[0] != vccio:
            errors.append(f"bank {bank} VCCIO conflict: {previous[1]} needs {previous[0]} V, "
                          f"{pin.port} needs {vccio} V")

        # Interface banks
        try:
            title, allowed = interface_of(pin.port)
        except PlanError as error:
            errors.append(str(error))
            continue
        if bank not in allowed:
            errors.append(f"port {pin.port} ({title}) is in bank {bank}, allowed {sorted(allowed)}")
        if bank == 8:
            errors.append(f"port {pin.port}: bank 8 holds configuration only")

        # Clock pin functions
        if pin.port in CLOCK_FUNCTIONS and not re.fullmatch(CLOCK_FUNCTIONS[pin.port], site["function"]):
            errors.append(f"clock {pin.port} on ball {pin.ball} ({site['function'] or 'no clock function'}), "
                          f"needs {CLOCK_FUNCTIONS[pin.port]}")

    # Bank sizes
    for bank in BANKS:
        size = sum(1 for info in balls.values() if info["bank"] == bank)
        used = sum(1 for ball in owner if balls[ball]["bank"] == bank)
        if used > size:
            errors.append(f"bank {bank}: {used} pins used of {size}")
    if errors:
        raise PlanError("\n".join(errors))
    return owner


def bank_summary(owner, balls):
    rows = []
    for bank in sorted(BANKS):
        side, vccio, purpose = BANKS[bank]
        size = sum(1 for info in balls.values() if info["bank"] == bank)
        used = sum(1 for ball in owner if balls[ball]["bank"] == bank)
        rows.append((bank, side, vccio, purpose, used, size))
    return rows


def render_lpf(pins, balls):
    lines = [
        f"# Generated by scripts/pinplan.py from {PLAN} and the Trellis I/O database. Do not edit.",
        "# Straiten compounding board, LFE5U-85F-8 in CABGA381",
        "",
        "SYSCONFIG CONFIG_IOVOLTAGE=3.3;",
    ]
    for title, prefixes, _ in INTERFACES:
        group = [pin for pin in pins if pin.port.startswith(prefixes)]
        banks = sorted({balls[pin.ball]["bank"] for pin in group})
        vccio = " and ".join(sorted({BANKS[bank][1] for bank in banks}))
        bank_text = " and ".join(str(bank) for bank in banks)
        lines += ["", f"# {title}, bank{'s' if len(banks) > 1 else ''} {bank_text} at {vccio} V"]
        for pin in group:
            if pin.port in CLOCKS:
                lines.append(f'FREQUENCY PORT "{pin.port}" {CLOCKS[pin.port]:g} MHz;')
        for pin in group:
            settings = " ".join(filter(None, [f"IO_TYPE={pin.io_type}", pin.attributes]))
            lines.append(f'LOCATE COMP "{pin.port}" SITE "{pin.ball}";')
            lines.append(f'IOBUF PORT "{pin.port}" {settings};')
    return "\n".join(lines) + "\n"


def rst_table(header, rows):
    table = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[i]) for row in table) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    text = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in table[1:]:
        text.append(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    text.append(rule)
    return text


def render_pinout(pins, owner, balls, ports):
    by_port = {pin.port: pin for pin in pins}
    total = sum(row[4] for row in bank_summary(owner, balls))
    user_pins = len(balls)
    lines = [
        f".. Generated by scripts/pinplan.py from {PLAN}. Do not edit this file; change the plan and run make pinplan.",
        "",
        "Pin and bank plan",
        "=================",
        "",
        f"The board uses the LFE5U-85F in the {PACKAGE} package at speed grade 8. "
        f"The design uses {total} of the package's {user_pins} user pins. "
        "Banks 4 and 5 are not bonded in this package, and bank 8 carries only the configuration flash.",
        "",
        "The beamformer connector is on the left edge, so the link takes bank 7 and video takes bank 6, "
        "both at 2.5 V. The SDRAM takes the two right banks and the USB FIFO bridge the two top banks, all at 3.3 V. "
        "Each SDRAM byte lane sits next to its DQM pin.",
        "",
        "Banks",
        "-----",
        "",
    ]
    lines += rst_table(["Bank", "Side", "VCCIO (V)", "Interface", "Used", "Pins"], bank_summary(owner, balls))
    lines += [
        "",
        "Clock inputs",
        "------------",
        "",
        "Every clock input is placed on a dedicated clock or PLL input ball. "
        "usb_clk takes the PLL input ball of bank 1, which reaches the upper right PLL without fabric routing, "
        "so that PLL can remove the clock insertion delay. "
        "The LPF gives each input a frequency constraint, and the place and route tool derives the PLL outputs from those.",
        "",
    ]
    clock_rows = []
    for port, frequency in CLOCKS.items():
        pin = by_port[port]
        clock_rows.append((port, pin.ball, balls[pin.ball]["bank"], balls[pin.ball]["function"], f"{frequency:g}"))
    lines += rst_table(["Port", "Ball", "Bank", "Ball function", "MHz"], clock_rows)
    lines += [
        "",
        "Differential pairs",
        "------------------",
        "",
        "Only the positive leg of a differential port is declared. "
        "The negative leg is the complement ball of the same pair, which the tools place automatically. "
        "You must not use a complement ball for anything else. "
        "The link inputs use the on-chip 100 ohm termination, and the flow-control return pair uses the true LVDS driver of an A/B pair.",
        "",
    ]
    pair_rows = []
    for pin in pins:
        if pin.io_type in DIFFERENTIAL:
            site = balls[pin.ball]
            pair_rows.append((pin.port, ports[pin.port], pin.ball, complement_of(pin.ball, balls),
                              f"{site['pio']}/{chr(ord(site['pio']) + 1)}"))
    lines += rst_table(["Port", "Dir", "Positive", "Negative", "PIO pair"], pair_rows)

    lines += [
        "",
        "I/O settings",
        "------------",
        "",
        "The SDRAM and USB bridge outputs use 8 mA with a fast slew rate. "
        "The 2.5 V video outputs keep the default drive strength with a fast slew rate, "
        "because the Trellis database can set DRIVE only on 3.3 V pins. "
        "The LEDs use a slow slew rate. "
        "The reset pin and the USB bridge status inputs (usb_txe_n, usb_rxf_n) have pull-ups, "
        "so they read inactive while the bridge is unpowered. "
        "The transmitter I2C pins are inputs with pull-ups until the video unit drives them.",
    ]

    for bank in sorted(BANKS):
        used = sorted((ball for ball in owner if balls[ball]["bank"] == bank),
                      key=lambda ball: (balls[ball]["row"], balls[ball]["col"], balls[ball]["pio"]))
        side, vccio, purpose = BANKS[bank]
        title = f"Bank {bank}"
        lines += ["", title, "-" * len(title), ""]
        if not used:
            lines.append(f"Bank {bank} ({side}) carries no user port of the design.")
            continue
        lines.append(f"Bank {bank} is on the {side} side at a VCCIO of {vccio} V and carries the {purpose}.")
        lines.append("")
        rows = []
        for ball in used:
            port = owner[ball]
            pin = by_port[port]
            name = port if pin.ball == ball else f"{port} (negative leg)"
            rows.append((ball, name, ports[port], pin.io_type, pin.attributes or "-"))
        lines += rst_table(["Ball", "Port", "Dir", "I/O standard", "Settings"], rows)
    return "\n".join(lines) + "\n"


def build(plan_path, spec_path, database_path):
    print(f"pinplan: reading {os.path.relpath(database_path, REPOSITORY) if database_path.startswith(REPOSITORY) else database_path}")
    balls = load_database(database_path)
    print(f"pinplan: {len(balls)} user balls in {PACKAGE}")
    ports = load_ports(spec_path)
    print(f"pinplan: {len(ports)} port bits in the specification")
    pins = load_plan(plan_path)
    print(f"pinplan: {len(pins)} planned ports")
    owner = check(pins, ports, balls)
    print(f"pinplan: checks passed, {len(owner)} balls used")
    return pins, owner, balls, ports


def self_test(plan_path, spec_path, database_path):
    balls = load_database(database_path)
    ports = load_ports(spec_path)
    pins = load_plan(plan_path)

    def find(port):
        return next(pin for pin in pins if pin.port == port)

    def duplicate_ball(plan):
        next(p for p in plan if p.port == "sdram_dq[1]").ball = find("sdram_dq[0]").ball

    def missing_port(plan):
        plan.remove(next(p for p in plan if p.port == "led[3]"))

    def extra_port(plan):
        plan.append(Pin("vid_blank", "P2", "LVCMOS25", ""))

    def vccio_conflict(plan):
        next(p for p in plan if p.port == "vid_de").io_type = "LVCMOS33"

    def differential_on_b_pio(plan):
        next(p for p in plan if p.port == "link_data_p[0]").ball = "F3"

    def lvds_output_on_c_pio(plan):
        next(p for p in plan if p.port == "link_fc_p").ball = "B5"

    def complement_reused(plan):
        next(p for p in plan if p.port == "vid_sda").ball = "E2"

    def clock_off_pll_input(plan):
        next(p for p in plan if p.port == "usb_clk").ball = "B9"
        next(p for p in plan if p.port == "usb_data[3]").ball = "A19"

    def unknown_ball(plan):
        next(p for p in plan if p.port == "led[0]").ball = "Z99"

    def drive_at_2v5(plan):
        next(p for p in plan if p.port == "vid_de").attributes = "DRIVE=8 SLEWRATE=FAST"

    cases = [
        ("ball used twice", duplicate_ball, "used twice"),
        ("port without a ball", missing_port, "has no ball"),
        ("port not in the specification", extra_port, "not a top-level port"),
        ("bank VCCIO conflict", vccio_conflict, "VCCIO conflict"),
        ("differential port on a B pio", differential_on_b_pio, "illegal pair"),
        ("LVDS output on a C/D pair", lvds_output_on_c_pio, "true LVDS output"),
        ("complement ball reused", complement_reused, "used twice"),
        ("USB clock off the PLL input ball", clock_off_pll_input, "clock usb_clk"),
        ("ball not in the package", unknown_ball, "not a user I/O"),
        ("DRIVE on a 2.5 V pin", drive_at_2v5, "DRIVE can be set only"),
    ]
    passed = failed = 0

    # Accept the committed plan
    try:
        check(pins, ports, balls)
        print("PASS committed plan is accepted")
        passed += 1
    except PlanError as error:
        print(f"FAIL committed plan is rejected: {error}")
        failed += 1

    # Reject each bad plan
    for name, mutate, expected in cases:
        plan = copy.deepcopy(pins)
        mutate(plan)
        try:
            check(plan, ports, balls)
            print(f"FAIL {name}: accepted")
            failed += 1
        except PlanError as error:
            if expected in str(error):
                first = str(error).splitlines()[0]
                print(f"PASS {name}: rejected ({first})")
                passed += 1
            else:
                print(f"FAIL {name}: rejected for another reason: {error}")
                failed += 1
    print(f"pinplan: {passed} passed, {failed} failed")
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description="Generate the LPF and the pin and bank plan from the pin plan.")
    parser.add_argument("--database", default=DATABASE)
    parser.add_argument("--plan", default=os.path.join(REPOSITORY, PLAN))
    parser.add_argument("--spec", default=os.path.join(REPOSITORY, SPECIFICATION))
    parser.add_argument("--lpf", default=os.path.join(REPOSITORY, LPF))
    parser.add_argument("--pinout", default=os.path.join(REPOSITORY, PINOUT))
    parser.add_argument("--check", action="store_true", help="compare with the committed files instead of writing")
    parser.add_argument("--self-test", action="store_true", help="show every check rejecting a bad plan")
    args = parser.parse_args()

    try:
        if args.self_test:
            return 0 if self_test(args.plan, args.spec, args.database) else 1

        pins, owner, balls, ports = build(args.plan, args.spec, args.database)
        outputs = {
            args.lpf: render_lpf(pins, balls),
            args.pinout: render_pinout(pins, owner, balls, ports),
        }
        stale = 0
        for path, text in outputs.items():
            name = os.path.relpath(path, REPOSITORY)
            if args.check:
                current = open(path).read() if os.path.isfile(path) else ""
                if current == text:
                    print(f"pinplan: {name} is up to date")
                else:
                    stale += 1
                    print(f"pinplan: {name} differs from the plan")
                    diff = difflib.unified_diff(current.splitlines(), text.splitlines(), name, "generated", lineterm="")
                    for line in list(diff)[:40]:
                        print(line)
            else:
                with open(path, "w") as handle:
                    handle.write(text)
                print(f"pinplan: wrote {name}")
        return 1 if stale else 0
    except PlanError as error:
        for line in str(error).splitlines():
            print(f"pinplan: error: {line}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
