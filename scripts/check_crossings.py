#!/usr/bin/env python3
# Clock crossing check on the synthesized netlist

import argparse
import json
import os
import re
import sys
import threading

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLAN = "doc/clocks.rst"
TABLE_HEADER = "Receiving instance"

# Cells whose outputs follow their inputs within the cycle
COMBINATIONAL = {
    "LUT4": ({"A", "B", "C", "D"}, {"Z"}),
    "PFUMX": ({"ALUT", "BLUT", "C0"}, {"Z"}),
    "L6MUX21": ({"D0", "D1", "SD"}, {"Z"}),
    "CCU2C": ({"A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"}, {"S0", "S1", "COUT"}),
    "DELAYF": ({"A"}, {"Z", "CFLAG"}),
    "TRELLIS_IO": ({"I", "T"}, {"O"}),
}

# Cells that only carry clocks, with their clock input and output
CLOCK_BUFFERS = {"DCCA": ("CLKI", "CLKO"), "CLKDIVF": ("CLKI", "CDIVX"), "ECLKSYNCB": ("ECLKI", "ECLKO")}

# Outputs without a clock, which have their own budgets
UNCLOCKED_OUTPUTS = {("EHXPLLL", "LOCK"), ("EHXPLLL", "INTLOCK"), ("CLKDIVF", "CDIVX"), ("ECLKSYNCB", "ECLKO"),
                     ("DCCA", "CLKO"), ("EHXPLLL", "CLKOP"), ("EHXPLLL", "CLKOS"), ("EHXPLLL", "CLKOS2"),
                     ("EHXPLLL", "CLKOS3"), ("EHXPLLL", "REFCLK"), ("EHXPLLL", "CLKINTFB")}


class CheckError(Exception):
    pass


def port_group(cell_type, port, wide=False):
    # Name the clock pin that times a port of a clocked cell
    if cell_type == "TRELLIS_FF":
        return "CLK"
    if cell_type == "DP16KD":
        # In the 36-bit mode both data buses belong to one port each: A writes and B reads
        if wide and re.match(r"^DI[AB]\d", port):
            return "CLKA"
        if wide and re.match(r"^DO[AB]\d", port):
            return "CLKB"
        side = "A" if re.match(r"^(ADA|DIA|DOA|CEA|OCEA|WEA|CSA|RSTA)", port) else \
               "B" if re.match(r"^(ADB|DIB|DOB|CEB|OCEB|WEB|CSB|RSTB)", port) else None
        if side is None:
            raise CheckError(f"DP16KD port {port} is not understood")
        return "CLK" + side
    if cell_type == "PDPW16KD":
        if port.startswith(("DI", "ADW", "BE", "CEW", "CSW")):
            return "CLKW"
        if port.startswith(("ADR", "DO", "CER", "OCER", "CSR", "RST")):
            return "CLKR"
        raise CheckError(f"PDPW16KD port {port} is not understood")
    if cell_type == "TRELLIS_DPR16X4":
        if port.startswith(("DI", "WAD", "WRE", "DO")):
            return "WCK"
        raise CheckError(f"TRELLIS_DPR16X4 port {port} is not understood")
    if cell_type in ("ODDRX1F", "IDDRX1F", "IDDRX2F", "ODDRX2F"):
        return "SCLK"
    if cell_type in ("MULT18X18D", "ALU54B"):
        return "CLK0"
    raise CheckError(f"cell type {cell_type} is not understood")


class Netlist:
    def __init__(self, data, top):
        if top not in data.get("modules", {}):
            raise CheckError(f"netlist has no module {top}")
        module = data["modules"][top]
        self.cells = module["cells"]
        self.names = {}
        for name, net in module["netnames"].items():
            for bit in net["bits"]:
                if isinstance(bit, int):
                    self.names.setdefault(bit, []).append(name)
        self.driver = {}
        for name, port in module["ports"].items():
            if port["direction"] in ("input", "inout"):
                for bit in port["bits"]:
                    if isinstance(bit, int):
                        self.driver[bit] = ("port", name, None)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                if directions.get(port) == "output":
                    for bit in bits:
                        if isinstance(bit, int):
                            self.driver[bit] = ("cell", name, port)
        self.domain_cache = {}
        self.source_cache = {}

    def clock_domain(self, bit):
        # Follow a clock bit back through clock buffers to a pin or a PLL output
        if not isinstance(bit, int):
            return None
        seen = bit
        while True:
            driver = self.driver.get(bit)
            if driver is None:
                raise CheckError(f"clock net {self.net_name(seen)} has no driver")
            kind, name, port = driver
            if kind == "port":
                return name
            cell = self.cells[name]
            if cell["type"] in CLOCK_BUFFERS and cell["type"] != "CLKDIVF":
                bit = cell["connections"][CLOCK_BUFFERS[cell["type"]][0]][0]
                continue
            if cell["type"] in ("EHXPLLL", "CLKDIVF"):
                return f"{name}.{port}"
            raise CheckError(f"clock net {self.net_name(seen)} is driven by {cell['type']} {name}")

    def net_name(self, bit):
        names = self.names.get(bit, [])
        shown = [n for n in names if not n.startswith("$")]
        return min(shown or names or [str(bit)], key=len)

    def cell_domain(self, name, port):
        cell = self.cells[name]
        wide = cell["type"] == "DP16KD" and int(str(cell["parameters"].get("DATA_WIDTH_A", "0")), 2) == 36
        pin = port_group(cell["type"], port, wide)
        bits = cell["connections"].get(pin, [])
        if not bits or not isinstance(bits[0], int):
            return None
        key = (name, pin)
        if key not in self.domain_cache:
            self.domain_cache[key] = self.clock_domain(bits[0])
        return self.domain_cache[key]

    def sources(self, bit):
        # Collect the clocked cells whose outputs reach a bit within the cycle
        if not isinstance(bit, int):
            return frozenset()
        if bit in self.source_cache:
            return self.source_cache[bit]
        self.source_cache[bit] = frozenset()
        driver = self.driver.get(bit)
        if driver is None or driver[0] == "port":
            result = frozenset()
        else:
            _, name, port = driver
            cell = self.cells[name]
            kind = cell["type"]
            if kind in COMBINATIONAL:
                inputs = COMBINATIONAL[kind][0]
                result = frozenset()
                for pin in inputs:
                    for source in cell["connections"].get(pin, []):
                        result |= self.sources(source)
            elif (kind, port) in UNCLOCKED_OUTPUTS:
                result = frozenset()
            elif kind == "TRELLIS_DPR16X4" and port.startswith("DO"):
                result = frozenset({(self.cell_domain(name, port), name)})
                for pin in [p for p in cell["connections"] if p.startswith("RAD")]:
                    for source in cell["connections"][pin]:
                        result |= self.sources(source)
            elif kind in ("MULT18X18D", "ALU54B") and self.cell_domain(name, "CLK0") is None:
                result = frozenset()
                for pin, bits in cell["connections"].items():
                    if cell["port_directions"].get(pin) == "input":
                        for source in bits:
                            result |= self.sources(source)
            else:
                domain = self.cell_domain(name, port)
                result = frozenset({(domain, name)}) if domain else frozenset()
        self.source_cache[bit] = result
        return result

    def cell_names(self, name):
        cell = self.cells[name]
        names = [name]
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        names += self.names.get(bit, [])
        return names

    def crossings(self):
        found = []
        for name, cell in self.cells.items():
            kind = cell["type"]
            if kind in COMBINATIONAL or kind in CLOCK_BUFFERS or kind == "EHXPLLL":
                continue
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) != "input" or port.startswith("CLK") or port in ("SCLK", "ECLK", "WCK"):
                    continue
                if kind == "TRELLIS_DPR16X4" and port.startswith("RAD"):
                    continue
                if kind in ("MULT18X18D", "ALU54B") and self.cell_domain(name, "CLK0") is None:
                    continue
                domain = self.cell_domain(name, port)
                if domain is None:
                    continue
                for bit in bits:
                    for source_domain, source in self.sources(bit):
                        if source_domain is not None and source_domain != domain:
                            found.append((name, source, source_domain, domain))
        return found


def plan_rows(text):
    # Read the instance of each row of the crossing table, and whether it names the sending side
    start = text.find(f"   * - {TABLE_HEADER}")
    if start < 0:
        raise CheckError(f"{PLAN} has no crossing table with the column '{TABLE_HEADER}'")
    rows = []
    lines = text[start:].splitlines()
    for number, line in enumerate(lines[1:], start=1):
        if not line.strip():
            break
        if not line.startswith("   * - "):
            continue
        match = re.match(r"^   \* - (\S+)$", line)
        cells = [re.match(r"^     - (.+)$", lines[number + k]) if number + k < len(lines) else None for k in (1, 4)]
        if not match or not all(cells):
            raise CheckError(f"{PLAN}: unparsed crossing row: {line.strip()}")
        rows.append((match.group(1), cells[1].group(1).strip() == "word source"))
    if not rows:
        raise CheckError(f"{PLAN}: the crossing table has no rows")
    return rows


def row_pattern(path):
    return re.compile("^" + re.escape(path).replace(re.escape("[p]"), r"\[\d+\]") + r"(\.|_|\[|$)")


def covers(netlist, by_source, pattern, receiver, source):
    # Match the receiving cell, or the sending cell where synthesis names the receiving flops after their loads
    names = netlist.cell_names(source) if by_source else netlist.cell_names(receiver)

    # A distributed RAM is read through fabric, so its own name stands for the crossing
    if netlist.cells[source]["type"] == "TRELLIS_DPR16X4":
        names += netlist.cell_names(source)
    return any(pattern.match(name) for name in names)


def check(netlist, rows, say=print):
    patterns = [(path, by_source, row_pattern(path)) for path, by_source in rows]
    used = set()
    errors = []
    found = netlist.crossings()
    say(f"check_crossings: {len(found)} cell inputs take a signal from another clock")
    unlisted = {}
    for receiver, source, source_domain, domain in found:
        matched = [path for path, by_source, pattern in patterns if covers(netlist, by_source, pattern, receiver, source)]
        if matched:
            used.update(matched)
        else:
            unlisted.setdefault(receiver, (source, source_domain, domain))
    for receiver, (source, source_domain, domain) in sorted(unlisted.items()):
        errors.append(f"{receiver} takes {source} from {source_domain} into {domain}, and no row of the table covers it")
    for path, _ in rows:
        if path not in used:
            errors.append(f"table row {path} matches no crossing in the netlist")
    say(f"check_crossings: {len(rows)} table rows, {len(used)} of them matched")
    return errors


def run(netlist_path, plan_path, top, say=print):
    say(f"check_crossings: reading {netlist_path} and the table of {plan_path}")
    with open(netlist_path) as handle:
        data = json.load(handle)
    with open(plan_path) as handle:
        rows = plan_rows(handle.read())
    return check(Netlist(data, top), rows, say), data, rows


def self_test(netlist_path, plan_path, top):
    errors, data, rows = run(netlist_path, plan_path, top)
    passed = failed = 0
    if errors:
        print(f"check_crossings self-test: FAIL committed netlist and plan: {errors[0]}")
        failed += 1
    else:
        print("check_crossings self-test: PASS committed netlist and plan are accepted")
        passed += 1

    # Drop a row, add a stale row, and move one synchronizer flop into another clock
    netlist = Netlist(data, top)
    cases = [("row dropped", rows[1:], netlist, "no row of the table covers it"),
             ("stale row", rows + [("link.no_such_synchronizer", False)], netlist, "matches no crossing")]
    moved = json.loads(json.dumps(data))
    module = moved["modules"][top]
    flops = [n for n, c in module["cells"].items() if c["type"] == "TRELLIS_FF" and n.startswith("drain.")]
    pixel = [c["connections"]["CLK"] for n, c in module["cells"].items()
             if c["type"] == "TRELLIS_FF" and n.startswith("video.output_stage")]
    if flops and pixel:
        module["cells"][sorted(flops)[0]]["connections"]["CLK"] = pixel[0]
        cases.append(("drain flop clocked by pixel_clk", rows, Netlist(moved, top), "no row of the table covers it"))
    else:
        print("check_crossings self-test: FAIL no drain flop or pixel clock found to move")
        failed += 1
    for name, case_rows, case_netlist, expected in cases:
        case_errors = check(case_netlist, case_rows, say=lambda _: None)
        if any(expected in error for error in case_errors):
            print(f"check_crossings self-test: PASS {name}: rejected ({case_errors[0]})")
            passed += 1
        else:
            print(f"check_crossings self-test: FAIL {name}: {'accepted' if not case_errors else case_errors[0]}")
            failed += 1
    return passed, failed


def main():
    parser = argparse.ArgumentParser(description="List every cell input that takes a signal from another clock "
                                     "and fail unless the crossing table of the clock plan names it.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--plan", default=os.path.join(REPOSITORY, PLAN))
    parser.add_argument("--top", default="straiten_top")
    parser.add_argument("--self-test", action="store_true", help="show the check rejecting bad inputs")
    args = parser.parse_args()

    try:
        if args.self_test:
            passed, failed = self_test(args.netlist, args.plan, args.top)
            print(f"check_crossings self-test: {passed} passed, {failed} failed")
            return 0 if failed == 0 else 1
        errors, _, _ = run(args.netlist, args.plan, args.top)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"check_crossings: error: {error}")
        print("check_crossings: 0 passed, 1 failed")
        return 1
    for error in errors:
        print(f"check_crossings: {error}")
    print(f"check_crossings: {0 if errors else 1} passed, {1 if errors else 0} failed")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.setrecursionlimit(1000000)
    threading.stack_size(512 * 1024 * 1024)
    result = []
    worker = threading.Thread(target=lambda: result.append(main()))
    worker.start()
    worker.join()
    sys.exit(result[0] if result else 1)
