#!/usr/bin/env python3
# Worst paths of one clock in a routed nextpnr-ecp5 run

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
from collections import defaultdict

# Cell arc delays. nextpnr's Python API gives route delays but no cell delays, so the
# table is rebuilt from the Trellis timing database of speed grade 8 (cells.json), from
# which nextpnr's chip database is built, and rearranged into the split slice cells the
# way nextpnr's importer does it, down to its use of the smaller of the rising and
# falling maxima. The fixed figures are those that nextpnr's ECP5 code uses without the
# database. A run's figures are only trusted once every endpoint arrival, every critical
# path segment and the fmax of every clock in its report agree with the table.
TRELLIS_ROOTS = ["/usr/local/share/trellis", "/usr/share/trellis"]
SPEED_GRADE = "speed_8"
TOLERANCE = 2

FIXED = {
    ("IOLOGIC", "clock-to-q"): (500, 500),
    ("IOLOGIC", "setup"): (100, 100),
    ("DQSBUFM", "clock-to-q"): (200, 200),
    ("DQSBUFM", "setup"): (500, 500),
}

RAMW_ARCS = {("A0", "WADO3"), ("A1", "WDO1"), ("B0", "WADO1"), ("B1", "WDO3"),
             ("C0", "WADO2"), ("C1", "WDO0"), ("D0", "WADO0"), ("D1", "WDO2")}

# Timing classes of cell ports
CLOCK, GEN_CLOCK, IGNORE, COMB_IN, COMB_OUT, REG_IN, REG_OUT, START, END = range(9)


class TableError(Exception):
    pass


def find_timing_db(path):
    candidates = [path] if path else [os.path.join(root, "database", "ECP5", "timing", SPEED_GRADE, "cells.json")
                                      for root in TRELLIS_ROOTS]
    for candidate in candidates:
        if candidate and os.path.isfile(candidate):
            return candidate
    raise TableError(f"Trellis timing database not found (looked for {', '.join(candidates)})")


def load_table(path):
    with open(path) as handle:
        cells = json.load(handle)
    delays = {}
    setups = {}
    last = defaultdict(dict)
    rename = {"RAD0": "D0", "RAD1": "B0", "RAD2": "C0", "RAD3": "A0"}

    # Read the database cells, keeping the first entry of a repeated arc
    for cell, entries in cells.items():
        for entry in entries:
            if entry["type"] == "IOPath":
                source = entry["from_pin"][1] if isinstance(entry["from_pin"], list) else entry["from_pin"]
                source = rename.get(source, source)
                sink = rename.get(entry["to_pin"], entry["to_pin"])
                # Take the smaller of the two slow-corner figures as the maximum, as the importer does
                value = (min(entry["rising"][0], entry["falling"][0]), min(entry["rising"][2], entry["falling"][2]))
                delays.setdefault((cell, source, sink), value)
                last[cell][(source, sink)] = value
            elif entry["type"] == "SetupHold":
                if isinstance(entry["pin"], list):
                    continue
                setups.setdefault((cell, entry["clock"][1], entry["pin"]), (entry["setup"][0], entry["setup"][2]))
            elif entry["type"] != "Width":
                raise TableError(f"unknown entry type {entry['type']} in {path}")

    # Split the slice into the cells that nextpnr places
    def diff(a, b):
        return (a[0] - b[0], a[1] - b[1])

    try:
        logic = last["SLOGICB"]
        carry = last["SCCU2C"]
        split = {"TRELLIS_COMB": {}, "TRELLIS_COMB_CARRY0": {}, "TRELLIS_COMB_CARRY1": {}}
        for pin in "ABCD":
            split["TRELLIS_COMB"][(pin, "F")] = logic[(pin + "0", "F0")]
            split["TRELLIS_COMB"][(pin, "OFX")] = logic[(pin + "0", "OFX0")]
            split["TRELLIS_COMB_CARRY0"][(pin, "F")] = carry[(pin + "0", "F0")]
            split["TRELLIS_COMB_CARRY0"][(pin, "FCO")] = carry[(pin + "0", "FCO")]
            split["TRELLIS_COMB_CARRY1"][(pin, "F")] = carry[(pin + "1", "F1")]
            split["TRELLIS_COMB_CARRY1"][(pin, "FCO")] = carry[(pin + "1", "FCO")]
        split["TRELLIS_COMB"][("M", "OFX")] = logic[("M0", "OFX0")]
        split["TRELLIS_COMB"][("F1", "OFX")] = diff(logic[("A1", "OFX0")], logic[("A1", "F1")])
        split["TRELLIS_COMB"][("FXA", "OFX")] = logic[("FXA", "OFX1")]
        split["TRELLIS_COMB"][("FXB", "OFX")] = logic[("FXB", "OFX1")]
        split["TRELLIS_COMB_CARRY0"][("FCI", "F")] = carry[("FCI", "F0")]
        split["TRELLIS_COMB_CARRY0"][("FCI", "FCO")] = carry[("FCI", "FCO")]
        split["TRELLIS_COMB_CARRY1"][("FCI", "F")] = diff(carry[("FCI", "F1")], carry[("FCI", "FCO")])
        split["TRELLIS_COMB_CARRY1"][("FCI", "FCO")] = (0, 0)
    except KeyError as missing:
        raise TableError(f"slice arc {missing} missing from {path}")
    for cell, arcs in split.items():
        for (source, sink), value in arcs.items():
            delays[(cell, source, sink)] = value
    expected = {cell: set(arcs) for cell, arcs in split.items()}
    return {"delays": delays, "setups": setups, "expected": expected, "source": path}


def plant(table, spec):
    # Change one arc by a number of ps, or drop it ("cell:from:to:+40" or "cell:from:to:drop")
    cell, source, sink, change = spec.split(":")
    for kind in ("delays", "setups"):
        key = (cell, source, sink)
        if key in table[kind]:
            if change == "drop":
                del table[kind][key]
            else:
                low, high = table[kind][key]
                table[kind][key] = (low + int(change), high + int(change))
            return
    raise TableError(f"planted arc {spec} is not in the table")


class Netlist:
    def __init__(self, path, delays_path):
        with open(path) as handle:
            data = json.load(handle)
        modules = data["modules"]
        tops = [name for name, module in modules.items() if module.get("attributes", {}).get("top")]
        module = modules[tops[0] if tops else next(iter(modules))]
        bit_net = {}
        for name, info in module["netnames"].items():
            for bit in info["bits"]:
                if isinstance(bit, int):
                    bit_net.setdefault(bit, name)
        self.cells = {}
        for name, cell in module["cells"].items():
            ports = {}
            for port, bits in cell["connections"].items():
                if bits and isinstance(bits[0], int):
                    ports[port] = bit_net.get(bits[0])
            params = {key: str(value).strip() for key, value in cell.get("parameters", {}).items()}
            self.cells[name] = {"type": cell["type"], "params": params, "attrs": cell.get("attributes", {}),
                                "dirs": cell.get("port_directions", {}), "nets": ports}
        del data

        # Read the routed delays, in ps, of every sink of every driven net
        self.users = {}
        self.route = {}
        self.driver = {}
        with open(delays_path) as handle:
            for number, line in enumerate(handle, 1):
                try:
                    net, cell, port, sinks = json.loads(line)
                except ValueError:
                    raise TableError(f"{delays_path}:{number}: unparsed line")
                self.driver[net] = (cell, port)
                self.users[(cell, port)] = [(sink, sink_port) for sink, sink_port, _ in sinks]
                for sink, sink_port, delay in sinks:
                    self.route[(sink, sink_port)] = round(delay * 1000)
        if not self.driver:
            raise TableError(f"{delays_path} holds no nets")
        for net, (cell, port) in self.driver.items():
            if cell not in self.cells or self.cells[cell]["nets"].get(port) != net:
                raise TableError(f"net {net} of the delay file is not driven by {cell}.{port} in the netlist")

    def connected(self, cell, port):
        return self.cells[cell]["nets"].get(port) is not None


def digits_after(name):
    return len(name) > 1 and name[1].isdigit()


def port_class(netlist, name, port):
    cell = netlist.cells[name]
    kind = cell["type"]
    output = cell["dirs"].get(port) == "output"
    if kind == "TRELLIS_COMB":
        if port == "WCK":
            return CLOCK
        if port in ("A", "B", "C", "D", "FCI", "FXA", "FXB", "F1", "M"):
            return COMB_IN
        if port == "F" and not any(netlist.connected(name, pin) for pin in ("A", "B", "C", "D", "FCI")):
            return IGNORE
        if port in ("F", "FCO", "OFX"):
            return COMB_OUT
        if port in ("WD", "WAD0", "WAD1", "WAD2", "WAD3", "WRE"):
            return REG_IN
        return IGNORE
    if kind == "TRELLIS_FF":
        if port == "CLK":
            return CLOCK
        if port in ("DI", "M", "CE", "LSR"):
            return REG_IN
        return REG_OUT if port == "Q" else IGNORE
    if kind == "TRELLIS_RAMW":
        if port in ("A0", "A1", "B0", "B1", "C0", "C1", "D0", "D1"):
            return COMB_IN
        if port.startswith("WDO") or port.startswith("WADO"):
            return COMB_OUT
        return IGNORE
    if kind == "TRELLIS_IO":
        return END if port in ("T", "I") else START if port == "O" else IGNORE
    if kind == "DCCA":
        return COMB_IN if port == "CLKI" else COMB_OUT if port == "CLKO" else IGNORE
    if kind == "DCSC":
        return COMB_IN if port in ("CLK0", "CLK1") else COMB_OUT if port == "DCSOUT" else IGNORE
    if kind == "DP16KD":
        if port in ("CLKA", "CLKB"):
            return CLOCK
        return REG_OUT if output else REG_IN
    if kind == "MULT18X18D":
        clocked = mult_timing(cell)[1]
        if port in ("CLK0", "CLK1", "CLK2", "CLK3"):
            return CLOCK
        if port[:2] in ("CE", "RS") or port.startswith("SIGNED") or (port[0] in "AB" and digits_after(port)):
            return REG_IN if clocked else COMB_IN
        if port[0] == "P" and digits_after(port):
            return REG_OUT if clocked else COMB_OUT
        return IGNORE
    if kind in ("ALU54B", "EHXPLLL"):
        return IGNORE
    if kind in ("IOLOGIC", "SIOLOGIC"):
        if port in ("CLK", "ECLK"):
            return CLOCK
        if port in ("IOLDO", "IOLDOI", "IOLDOD", "IOLTO", "PADDI", "DQSR90", "DQSW", "DQSW270"):
            return IGNORE
        return REG_OUT if output else REG_IN
    if kind in ("DTR", "USRMCLK", "SEDGA", "GSR", "JTAGG"):
        return START if output else END
    if kind == "OSCG":
        return GEN_CLOCK if port == "OSC" else IGNORE
    if kind == "CLKDIVF":
        if port == "CLKI":
            return CLOCK
        return END if port in ("RST", "ALIGNWD") else GEN_CLOCK
    if kind == "DQSBUFM":
        if port in ("READ0", "READ1"):
            return REG_IN
        if port == "DATAVALID":
            return REG_OUT
        if port in ("SCLK", "ECLK", "DQSI"):
            return CLOCK
        if port in ("DQSR90", "DQSW", "DQSW270"):
            return GEN_CLOCK
        return START if output else END
    if kind == "DDRDLL":
        return CLOCK if port == "CLK" else START if output else END
    if kind == "TRELLIS_ECLKBUF":
        return COMB_OUT if output else COMB_IN
    if kind == "ECLKSYNCB":
        return END if port == "STOP" else COMB_OUT if output else COMB_IN
    if kind == "ECLKBRIDGECS":
        return END if port == "SEL" else COMB_OUT if output else COMB_IN
    raise TableError(f"cell type {kind} of {name} has no timing model here")


def mult_timing(cell):
    params = cell["params"]
    inputs = [params.get(f"REG_INPUT{side}_CLK", "NONE") != "NONE" for side in "AB"]
    pipeline = params.get("REG_PIPELINE_CLK", "NONE") != "NONE"
    output = params.get("REG_OUTPUT_CLK", "NONE") != "NONE"
    if all(inputs) and pipeline and output:
        regs = "ALL"
    elif all(inputs) and not pipeline and not output:
        regs = "INPUT"
    elif output and not any(inputs) and not pipeline:
        regs = "OUTPUT"
    elif pipeline and not any(inputs) and not output:
        regs = "PIPELINE"
    elif not any(inputs) and not pipeline and not output:
        regs = "NONE"
    else:
        regs = "MIXED"
    return f"MULT18X18D:REGS={regs}", regs != "NONE"


def number(text):
    # Parameters come as decimal text or as a bit string
    text = text.strip()
    if len(text) > 1 and set(text) <= {"0", "1"}:
        return int(text, 2)
    return int(text) if text.lstrip("-").isdigit() else 0


def ram_timing(cell):
    params = cell["params"]
    return f"DP16KD:REGMODE_A={params.get('REGMODE_A', 'NOREG')},REGMODE_B={params.get('REGMODE_B', 'NOREG')}"


def comb_delay(table, netlist, name, source, sink, carry_lower=False):
    # Combinational arc of a cell, or None where nextpnr has none
    cell = netlist.cells[name]
    kind = cell["type"]
    if kind == "TRELLIS_COMB":
        if source not in ("A", "B", "C", "D", "M", "F1", "FXA", "FXB", "FCI"):
            return None
        timing = "TRELLIS_COMB"
        if cell["params"].get("MODE") == "CCU2":
            upper = not carry_lower and comb_index(cell, name) % 2
            timing = "TRELLIS_COMB_CARRY1" if upper else "TRELLIS_COMB_CARRY0"
        value = table["delays"].get((timing, source, sink))
        if value is None and (source, sink) in table["expected"][timing]:
            raise TableError(f"arc without a delay: {timing} {source} to {sink} ({name})")
        return value
    if kind == "TRELLIS_RAMW":
        return (0, 0) if (source, sink) in RAMW_ARCS else None
    if kind == "DCCA":
        return (0, 0) if (source, sink) == ("CLKI", "CLKO") else None
    if kind == "DCSC":
        return (0, 0) if source in ("CLK0", "CLK1") and sink == "DCSOUT" else None
    if kind == "MULT18X18D":
        timing, clocked = mult_timing(cell)
        if clocked or not (source[0] in "AB" and digits_after(source) and sink[0] == "P" and digits_after(sink)):
            return None
        value = table["delays"].get((timing, source[0], "P"))
        if value is None:
            raise TableError(f"no delay for {timing} {source[0]} to P ({name})")
        return value
    return None


def comb_index(cell, name):
    # Logic cell index inside its slice (K0 or K1), which picks the carry half
    bel = cell["attrs"].get("NEXTPNR_BEL", "")
    if not bel or bel[-2] != "K":
        raise TableError(f"carry cell {name} has no slice bel ({bel!r})")
    return int(bel[-1])


def clocking(table, netlist, name, port):
    # Clock port, falling edge, and the (min, max) figure of a register port
    cell = netlist.cells[name]
    kind = cell["type"]
    params = cell["params"]
    output = cell["dirs"].get(port) == "output"
    if kind == "TRELLIS_COMB":
        falling = params.get("WCKMUX", "WCK") == "INV"
        value = table["setups"].get(("SDPRAME", "WCK", "WD0" if port == "WD" else port))
        return "WCK", falling, value, "SDPRAME"
    if kind == "TRELLIS_FF":
        falling = params.get("CLKMUX", "CLK") in ("INV", "0")
        if output:
            return "CLK", falling, table["delays"].get(("SLOGICB", "CLK", "Q0")), "SLOGICB"
        pin = {"DI": "DI0", "M": "M0"}.get(port, port)
        return "CLK", falling, table["setups"].get(("SLOGICB", "CLK", pin)), "SLOGICB"
    if kind == "DP16KD":
        letter = port.rstrip("0123456789")[-1]
        half = "CLK" + letter
        clock = half
        if number(params.get("DATA_WIDTH_A", "0")) == 36:
            reads = ("OCEB", "CEB") + tuple(f"ADB{bit}" for bit in range(5, 14))
            clock = "CLKB" if output or port in reads else "CLKA"
        falling = params.get(clock + "MUX", "CLK") == "INV"
        timing = ram_timing(cell)
        key = (timing, half, port)
        return clock, falling, (table["delays"] if output else table["setups"]).get(key), timing
    if kind == "MULT18X18D":
        timing = mult_timing(cell)[0]
        group = port if port.startswith("SIGNED") else "CE0" if port.startswith("CE") else \
            "RST0" if port.startswith("RST") else port[0]
        return "CLK0", False, (table["delays"] if output else table["setups"]).get((timing, "CLK0", group)), timing
    if kind in ("IOLOGIC", "SIOLOGIC"):
        return "CLK", False, FIXED[("IOLOGIC", "clock-to-q" if output else "setup")], "fixed"
    if kind == "DQSBUFM":
        return "SCLK", False, FIXED[("DQSBUFM", "clock-to-q" if output else "setup")], "fixed"
    raise TableError(f"register port {name}.{port} of {kind} has no clocking model here")


class Timing:
    def __init__(self, netlist, table, carry_lower=False):
        self.netlist = netlist
        self.table = table
        self.carry_lower = carry_lower
        self.domains = [("", False)]
        self.domain_ids = {("", False): 0}
        self.arcs = defaultdict(list)
        self.starts = defaultdict(list)
        self.ends = defaultdict(list)
        self.missing = []
        cells = netlist.cells

        # Collect the arcs of every connected port
        for name, cell in cells.items():
            for port, net in cell["nets"].items():
                if net is None:
                    continue
                kind = port_class(netlist, name, port)
                if kind in (CLOCK, GEN_CLOCK, IGNORE):
                    continue
                output = cell["dirs"].get(port) == "output"
                if kind in (REG_IN, REG_OUT):
                    clock, falling, value, timing = clocking(self.table, netlist, name, port)
                    clock_net = cell["nets"].get(clock)
                    if clock_net is not None:
                        if value is None:
                            self.missing.append(f"{cell['type']} {name}.{port}: no "
                                                f"{'clock-to-q' if output else 'setup'} figure in {timing}")
                            continue
                        domain = self.domain(clock_net, falling)
                        (self.starts if output else self.ends)[(name, port)].append((domain, value))
                elif kind == START:
                    self.starts[(name, port)].append((0, (0, 0)))
                elif kind == END:
                    self.ends[(name, port)].append((0, (0, 0)))
                if output:
                    continue
                for other, other_net in cell["nets"].items():
                    if other_net is None or cell["dirs"].get(other) != "output":
                        continue
                    value = comb_delay(self.table, netlist, name, port, other, self.carry_lower)
                    if value is not None:
                        self.arcs[(name, port)].append(((name, other), value))

        # Order the ports so that every arc runs forward
        successors = defaultdict(list)
        indegree = defaultdict(int)
        for source, arcs in self.arcs.items():
            for sink, _ in arcs:
                successors[source].append(sink)
                indegree[sink] += 1
        for source, sinks in netlist.users.items():
            for sink in sinks:
                successors[source].append(sink)
                indegree[sink] += 1
        nodes = set(successors) | set(indegree) | set(self.starts) | set(self.ends)
        ready = [node for node in nodes if indegree[node] == 0]
        order = []
        while ready:
            node = ready.pop()
            order.append(node)
            for sink in successors[node]:
                indegree[sink] -= 1
                if indegree[sink] == 0:
                    ready.append(sink)
        if len(order) != len(nodes):
            raise TableError(f"{len(nodes) - len(order)} ports sit on combinational loops")
        self.order = order

    def domain(self, net, falling):
        key = (net, falling)
        if key not in self.domain_ids:
            self.domain_ids[key] = len(self.domains)
            self.domains.append(key)
        return self.domain_ids[key]

    def event(self, domain):
        net, falling = self.domains[domain]
        return "<async>" if not net else f"{'negedge' if falling else 'posedge'} {net}"

    def propagate(self):
        # Walk forward, keeping per launch domain [min, max, port before the max]
        arrival = defaultdict(dict)
        for port, launches in self.starts.items():
            for domain, (low, high) in launches:
                arrival[port][domain] = [low, high, None]
        route = self.netlist.route
        users = self.netlist.users
        for node in self.order:
            times = arrival.get(node)
            if not times:
                continue
            if node in users:
                steps = [(sink, route.get(sink, 0), route.get(sink, 0)) for sink in users[node]]
            else:
                steps = [(sink, low, high) for sink, (low, high) in self.arcs.get(node, ())]
            for sink, low, high in steps:
                target = arrival[sink]
                for domain, (early, late, _) in times.items():
                    current = target.get(domain)
                    if current is None:
                        target[domain] = [early + low, late + high, node]
                        continue
                    if late + high > current[1]:
                        current[1] = late + high
                        current[2] = node
                    if early + low < current[0]:
                        current[0] = early + low
        self.arrival = arrival

    def endpoint_arrivals(self):
        # Every (capture event, endpoint) with one (min, max) per launch domain
        result = defaultdict(list)
        for port, captures in self.ends.items():
            launches = self.arrival.get(port, {})
            for domain, _ in captures:
                for early, late, _ in launches.values():
                    result[(self.event(domain), port)].append((early, late))
        return result


def to_ps(value):
    return round(value * 1000)


def check_report(timing, report, tolerance):
    # Compare every endpoint arrival with nextpnr's detailed net timing
    if "detailed_net_timings" not in report:
        raise TableError("report has no detailed_net_timings (run nextpnr with --detailed-timing-report)")
    reported = defaultdict(list)
    for net in report["detailed_net_timings"]:
        for endpoint in net["endpoints"]:
            low, high = endpoint["delay"]
            reported[(endpoint["event"], (endpoint["cell"], endpoint["port"]))].append((to_ps(low), to_ps(high)))
    ours = timing.endpoint_arrivals()
    compared = defaultdict(lambda: [0, 0])
    mismatches = []
    for key in sorted(set(reported) | set(ours)):
        theirs = sorted(reported.get(key, []), key=lambda pair: (pair[1], pair[0]))
        mine = sorted(ours.get(key, []), key=lambda pair: (pair[1], pair[0]))
        worst = None
        if len(theirs) != len(mine):
            worst = f"{len(mine)} arrivals here, {len(theirs)} in the report"
        else:
            for (my_low, my_high), (their_low, their_high) in zip(mine, theirs):
                if abs(my_low - their_low) > tolerance or abs(my_high - their_high) > tolerance:
                    worst = f"here {my_low}/{my_high} ps, report {their_low}/{their_high} ps (min/max)"
                    break
        compared[key[0]][0 if worst is None else 1] += 1
        if worst is not None:
            mismatches.append(f"{key[0]} {key[1][0]}.{key[1][1]}: {worst}")
    return compared, mismatches


def check_segments(timing, report, tolerance):
    # Compare every segment of nextpnr's critical paths with the table and the routed delays
    netlist = timing.netlist
    checked = 0
    mismatches = []
    for path in report.get("critical_paths", []):
        for segment in path["path"]:
            kind = segment["type"]
            value = to_ps(segment["delay"])
            source = (segment["from"]["cell"], segment["from"]["port"])
            sink = (segment["to"]["cell"], segment["to"]["port"])
            if kind == "routing":
                expected = [netlist.route.get(sink)]
            elif kind == "logic":
                expected = [high for node, (low, high) in timing.arcs.get(source, ()) if node == sink]
            elif kind == "clk-to-q":
                expected = [high for _, (low, high) in timing.starts.get(sink, ())]
            elif kind == "setup":
                expected = [high for _, (low, high) in timing.ends.get(sink, ())]
            elif kind == "source":
                continue
            else:
                mismatches.append(f"unknown segment type {kind} in {path['from']} to {path['to']}")
                continue
            checked += 1
            if not any(figure is not None and abs(figure - value) <= tolerance for figure in expected):
                mismatches.append(f"{kind} {source[0]}.{source[1]} to {sink[0]}.{sink[1]}: report {value} ps, "
                                  f"here {', '.join(str(figure) for figure in expected) or 'no arc'}")
    return checked, mismatches


def clock_name(net):
    # Drop the global buffer prefix and input buffer suffix that nextpnr adds
    if net.startswith("$glbnet$"):
        net = net[len("$glbnet$"):]
    if net.endswith("$TRELLIS_IO_IN"):
        net = net[:-len("$TRELLIS_IO_IN")]
    return net


def unit_of(cell):
    head = cell.split(".", 1)[0] if "." in cell else ""
    head = head.split("[", 1)[0]
    if not head or not (head[0].isalpha() or head[0] == "_") or "$" in head:
        return "top"
    return head


def worst_paths(timing, clock_nets, period, count):
    # Worst slack of every endpoint of the clock, over the launches from that clock
    rows = []
    for port, captures in timing.ends.items():
        launches = timing.arrival.get(port, {})
        best = None
        for capture, (_, setup) in captures:
            if timing.domains[capture][0] not in clock_nets:
                continue
            for launch, (_, late, _) in launches.items():
                if timing.domains[launch][0] not in clock_nets:
                    continue
                budget = period if timing.domains[launch][1] == timing.domains[capture][1] else period // 2
                slack = budget - late - setup
                if best is None or slack < best[0]:
                    best = (slack, late, setup, launch, capture)
        if best is not None:
            rows.append((best, port))
    rows.sort(key=lambda row: (row[0][0], row[1]))
    return [trace(timing, port, *best) for best, port in rows[:count]], rows


def trace(timing, port, slack, late, setup, launch, capture):
    # Follow the ports that set the latest arrival back to the launching register
    route = timing.netlist.route
    node = port
    nodes = [node]
    while True:
        before = timing.arrival[node][launch][2]
        if before is None:
            break
        nodes.append(before)
        node = before
    nodes.reverse()
    start = nodes[0]
    clock_to_q = next(high for domain, (low, high) in timing.starts[start] if domain == launch)
    logic = clock_to_q + setup
    routing = 0
    levels = 0
    for before, after in zip(nodes, nodes[1:]):
        if before[0] == after[0]:
            logic += next(high for node, (low, high) in timing.arcs[before] if node == after)
            if before[1] != "FCI":
                levels += 1
        else:
            routing += route.get(after, 0)
    if logic + routing != late + setup:
        raise TableError(f"path to {port[0]}.{port[1]} sums to {logic + routing} ps, arrival gives {late + setup} ps")
    return {"slack": slack, "arrival": late, "setup": setup, "logic": logic, "routing": routing, "levels": levels,
            "start": start[0], "start_unit": unit_of(start[0]), "end": port[0], "end_port": port[1],
            "end_unit": unit_of(port[0]), "launch": timing.event(launch), "capture": timing.event(capture),
            "ports": [f"{cell}.{pin} ({timing.netlist.cells[cell]['type']})" for cell, pin in nodes]}


def group(paths):
    groups = {}
    for path in paths:
        key = (path["start_unit"], path["end_unit"])
        count, worst = groups.get(key, (0, None))
        groups[key] = (count + 1, path["slack"] if worst is None else min(worst, path["slack"]))
    return sorted(groups.items(), key=lambda item: (item[1][1], item[0]))


def ns(value):
    return f"{value / 1000:.3f}"


def check_fmax(timing, report, tolerance):
    # Longest path per clock, counting a half-cycle path at twice its delay as nextpnr's fmax does
    needed = defaultdict(int)
    for port, captures in timing.ends.items():
        launches = timing.arrival.get(port, {})
        for capture, (_, setup) in captures:
            net, falling = timing.domains[capture]
            for launch, (_, late, _) in launches.items():
                if net and timing.domains[launch][0] == net:
                    factor = 1 if timing.domains[launch][1] == falling else 2
                    needed[net] = max(needed[net], (late + setup) * factor)
    mismatches = []
    fmax = report.get("fmax", {})
    for net in sorted(set(fmax) | set(needed)):
        achieved = fmax.get(net, {}).get("achieved")
        if not achieved or net not in needed:
            mismatches.append(f"{net}: {'no fmax in the report' if not achieved else 'no path here'}")
        elif abs(1e6 / achieved - needed[net]) > tolerance + 1:
            mismatches.append(f"{net}: longest path here {needed[net]} ps, report {achieved:.2f} MHz "
                              f"({1e6 / achieved:.0f} ps)")
    return len(set(fmax) | set(needed)), mismatches


def verify(timing, report, tolerance, label, say):
    # Prove the table and the delays against one nextpnr report
    failures = []
    if "detailed_net_timings" in report:
        compared, mismatches = check_report(timing, report, tolerance)
        for event, (agree, differ) in sorted(compared.items()):
            say(f"worst_paths: {label}: {event}: {agree} endpoints agree, {differ} differ")
        if not compared:
            failures.append(f"{label}: no endpoint compared")
        if mismatches:
            failures.append(f"{label}: {len(mismatches)} endpoint arrivals differ by more than {tolerance} ps, "
                            f"for example: " + "; ".join(mismatches[:5]))
    else:
        say(f"worst_paths: {label}: no detailed net timing, endpoints not compared")
    checked, mismatches = check_segments(timing, report, tolerance)
    say(f"worst_paths: {label}: critical path segments: {checked - len(mismatches)} of {checked} agree")
    if not checked:
        failures.append(f"{label}: no critical path segment compared")
    if mismatches:
        failures.append(f"{label}: {len(mismatches)} critical path segments differ, for example: "
                        + "; ".join(mismatches[:5]))
    clocks, mismatches = check_fmax(timing, report, tolerance)
    say(f"worst_paths: {label}: fmax: {clocks - len(mismatches)} of {clocks} clocks agree")
    if mismatches:
        failures.append(f"{label}: fmax differs for " + "; ".join(mismatches[:5]))
    return failures


def analyse(netlist_path, delays_path, report_path, clock, count, tolerance, table_path=None, plants=(),
            reload_path=None, say=print):
    table = load_table(find_timing_db(table_path))
    for spec in plants:
        plant(table, spec)
    say(f"worst_paths: cell arcs from {table['source']}" + (f", planted {', '.join(plants)}" if plants else ""))
    say(f"worst_paths: reading {netlist_path} and {delays_path}")
    netlist = Netlist(netlist_path, delays_path)
    with open(report_path) as handle:
        report = json.load(handle)
    failures = []

    # A netlist reloaded with --no-pack --no-place loses the carry chain offsets, so nextpnr
    # then times every carry cell as the lower half of its slice. Check that report the same way.
    if reload_path:
        with open(reload_path) as handle:
            reloaded = json.load(handle)
        timing = Timing(netlist, table, carry_lower=True)
        timing.propagate()
        failures += verify(timing, reloaded, tolerance, "reload", say)
        del timing, reloaded
    elif "detailed_net_timings" not in report:
        failures.append("report has no detailed_net_timings (run nextpnr with --detailed-timing-report)")

    timing = Timing(netlist, table)
    say(f"worst_paths: {len(netlist.cells)} cells, {len(timing.order)} timing ports, "
        f"{len(timing.domains)} clock domains")
    failures = [f"arc without a delay: {line}" for line in timing.missing] + failures
    timing.propagate()
    failures += verify(timing, report, tolerance, "run", say)

    # Rank the endpoints of the clock
    result = {"clock": clock, "failures": failures, "paths": []}
    clock_nets = {net for net, _ in timing.domains if net and clock_name(net) == clock_name(clock)}
    if not clock_nets:
        failures.append(f"clock {clock} drives no register of the run")
        return result
    net = sorted(clock_nets)[0]
    constraint = report.get("fmax", {}).get(net, {}).get("constraint")
    if not constraint:
        failures.append(f"report gives no constraint for {net}")
        return result
    period = round(1e6 / constraint)
    paths, rows = worst_paths(timing, clock_nets, period, count)
    result.update(net=net, period=period, paths=paths, endpoints=len(rows),
                  failing=sum(1 for row in rows if row[0][0] < 0),
                  all_groups=[[list(key), value[0], value[1]] for key, value in group(
                      [{"start_unit": unit_of(timing_start(timing, row)), "end_unit": unit_of(row[1][0]),
                        "slack": row[0][0]} for row in rows])])
    return result


def timing_start(timing, row):
    (slack, late, setup, launch, capture), port = row
    node = port
    while True:
        before = timing.arrival[node][launch][2]
        if before is None:
            return node[0]
        node = before


def render(result, sources):
    lines = []
    status = "PASS" if not result["failures"] else "FAIL"
    lines.append(f"Worst {result['clock']} paths, one per endpoint ({status} against nextpnr's report)")
    lines.append("")
    for source in sources:
        lines.append(f"  {source}")
    for failure in result["failures"]:
        lines.append(f"  check failed: {failure}")
    if "period" not in result:
        return "\n".join(lines) + "\n"
    lines.append(f"  clock net {result['net']}, period {ns(result['period'])} ns, {result['endpoints']} endpoints, "
                 f"{result['failing']} with negative slack")
    lines.append("  slack = period - (arrival + setup); logic holds clock-to-q, cell arcs and setup; "
                 "levels count cell arcs, not carry links")
    lines.append("")
    header = ["#", "slack", "arrival", "logic", "route", "lvl", "start unit", "end unit", "start cell", "end cell"]
    table = [header]
    for rank, path in enumerate(result["paths"], 1):
        table.append([str(rank), ns(path["slack"]), ns(path["arrival"]), ns(path["logic"]), ns(path["routing"]),
                      str(path["levels"]), path["start_unit"], path["end_unit"], path["start"],
                      f"{path['end']}.{path['end_port']}"])
    lines.extend(columns(table))
    lines.append("")
    lines.append(f"By unit pair, over the {len(result['paths'])} paths above")
    lines.append("")
    pairs = [["start unit", "end unit", "paths", "worst slack"]]
    for (start, end), (number, worst) in group(result["paths"]):
        pairs.append([start, end, str(number), ns(worst)])
    lines.extend(columns(pairs))
    lines.append("")
    lines.append("By unit pair, over every endpoint of the clock (worst path per endpoint)")
    lines.append("")
    pairs = [["start unit", "end unit", "endpoints", "worst slack"]]
    for (start, end), number, worst in result["all_groups"]:
        pairs.append([start, end, str(number), ns(worst)])
    lines.extend(columns(pairs[:41]))
    if len(pairs) > 41:
        lines.append(f"  ... {len(pairs) - 41} more pairs")
    return "\n".join(lines) + "\n"


def columns(rows):
    widths = [max(len(row[index]) for row in rows) for index in range(len(rows[0]))]
    numeric = {index for index in range(len(rows[0])) if all(
        row[index].lstrip("-").replace(".", "").isdigit() for row in rows[1:])}
    return ["  " + "  ".join(cell.rjust(width) if index in numeric else cell.ljust(width)
                             for index, (cell, width) in enumerate(zip(row, widths))).rstrip() for row in rows]


def register(cell):
    # Drop the suffix that synthesis adds to a flip-flop named after its output
    return re.sub(r"_TRELLIS_FF_Q(_\d+)?$", "", cell)


def summary(results):
    # Unit pairs over several runs, with the registers of each pair
    pairs = defaultdict(lambda: {"runs": defaultdict(int), "worst": None, "registers": defaultdict(list)})
    for label, result in results:
        for path in result["paths"]:
            entry = pairs[(path["start_unit"], path["end_unit"])]
            entry["runs"][label] += 1
            entry["worst"] = path["slack"] if entry["worst"] is None else min(entry["worst"], path["slack"])
            names = (register(path["start"]), f"{register(path['end'])}.{path['end_port']}")
            entry["registers"][names].append((label, path["slack"]))
    labels = [label for label, _ in results]
    order = sorted(pairs.items(), key=lambda item: (item[1]["worst"], item[0]))
    lines = []
    table = [["start unit", "end unit"] + labels + ["worst slack"]]
    for key, entry in order:
        table.append(list(key) + [str(entry["runs"].get(label, 0)) for label in labels] + [ns(entry["worst"])])
    lines.extend(columns(table))
    lines.append("")
    lines.append("Registers of each pair (flip-flop suffixes dropped), with the runs and the worst slack")
    for key, entry in order:
        lines.append("")
        lines.append(f"{key[0]} to {key[1]}")
        rows = [["start register", "end register", "paths", "runs", "worst slack"]]
        for (start, end), hits in sorted(entry["registers"].items(), key=lambda item: min(s for _, s in item[1])):
            runs = ",".join(sorted({label for label, _ in hits}, key=labels.index))
            rows.append([start, end, str(len(hits)), runs, ns(min(slack for _, slack in hits))])
        lines.extend(columns(rows))
    return "\n".join(lines) + "\n"


ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PROBE = os.path.join(ROOT, "tests", "cases", "flow", "paths_probe.v")
PROBE_LPF = os.path.join(ROOT, "tests", "cases", "flow", "paths_probe.lpf")
HOOK = os.path.join(ROOT, "scripts", "route_delays_hook.py")


def self_test(work):
    passed = failed = 0
    os.makedirs(work, exist_ok=True)
    netlist = os.path.join(work, "probe.json")
    routed = os.path.join(work, "routed.json")
    report = os.path.join(work, "report.json")
    delays = os.path.join(work, "route_delays.jsonl")

    # Synthesize, place and route the probe with the hook
    print(f"worst_paths self-test: building the probe in {work}")
    commands = [["yosys", "-q", "-p", f"read_verilog {PROBE}; synth_ecp5 -top paths_probe -json {netlist}"],
                ["nextpnr-ecp5", "--85k", "--package", "CABGA381", "--speed", "8", "--lpf", PROBE_LPF,
                 "--lpf-allow-unconstrained", "--timing-allow-fail", "--json", netlist, "--seed", "1", "--threads", "1", "-q", "-l", os.path.join(work, "pnr.log"),
                 "--report", report, "--detailed-timing-report", "--post-route", HOOK, "--write", routed]]
    for command in commands:
        if shutil.which(command[0]) is None:
            print(f"worst_paths self-test: FAIL {command[0]} not found")
            return 0, 1
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                env=dict(os.environ, ROUTE_DELAYS_OUT=delays))
        if result.returncode != 0:
            print(f"worst_paths self-test: FAIL {command[0]} exited with {result.returncode}: {result.stdout[-600:]}")
            return 0, 1

    # Accept the clean run
    clean = analyse(routed, delays, report, "clk", 5, TOLERANCE, say=lambda text: None)
    if clean["failures"] or not clean["paths"]:
        print(f"worst_paths self-test: FAIL clean run rejected: {clean['failures'] or 'no paths'}")
        failed += 1
    else:
        print(f"worst_paths self-test: PASS clean run accepted (worst slack {ns(clean['paths'][0]['slack'])} ns)")
        passed += 1

    # Reload the routed probe without placing or routing, and check its report both ways
    reloaded = os.path.join(work, "reload.json")
    reload_delays = os.path.join(work, "reload_delays.jsonl")
    command = ["nextpnr-ecp5", "--85k", "--package", "CABGA381", "--speed", "8", "--lpf", PROBE_LPF,
               "--lpf-allow-unconstrained", "--timing-allow-fail", "--json", routed, "--no-pack", "--no-place",
               "--threads", "1", "-q", "-l", os.path.join(work, "reload.log"), "--report", reloaded,
               "--detailed-timing-report", "--post-route", HOOK]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            env=dict(os.environ, ROUTE_DELAYS_OUT=reload_delays))
    if result.returncode != 0:
        print(f"worst_paths self-test: FAIL reload exited with {result.returncode}: {result.stdout[-600:]}")
        return passed, failed + 2
    both = analyse(routed, reload_delays, report, "clk", 5, TOLERANCE, reload_path=reloaded, say=lambda text: None)
    if both["failures"] or [path["slack"] for path in both["paths"]] != [path["slack"] for path in clean["paths"]]:
        print(f"worst_paths self-test: FAIL reload not accepted or paths differ: {both['failures']}")
        failed += 1
    else:
        print("worst_paths self-test: PASS reload accepted with its carry timing, same worst paths")
        passed += 1
    plain = analyse(routed, reload_delays, reloaded, "clk", 5, TOLERANCE, say=lambda text: None)
    if any("differ" in failure for failure in plain["failures"]):
        print(f"worst_paths self-test: PASS reload report rejected as a run report ({plain['failures'][0][:160]})")
        passed += 1
    else:
        print("worst_paths self-test: FAIL reload report accepted as a run report")
        failed += 1

    # Reject wrong arc delays and missing ones
    for spec, expected in (("TRELLIS_COMB:A:F:+40", "endpoint arrivals differ"),
                           ("TRELLIS_COMB:B:F:+40", "endpoint arrivals differ"),
                           ("SLOGICB:CLK:Q0:drop", "arc without a delay"),
                           ("TRELLIS_COMB_CARRY1:FCI:F:drop", "arc without a delay")):
        try:
            planted = analyse(routed, delays, report, "clk", 5, TOLERANCE, plants=[spec], say=lambda text: None)
            errors = planted["failures"]
        except TableError as error:
            errors = [str(error)]
        hit = [error for error in errors if expected in error]
        if hit:
            print(f"worst_paths self-test: PASS planted {spec} rejected ({hit[0][:200]})")
            passed += 1
        else:
            print(f"worst_paths self-test: FAIL planted {spec} {'accepted' if not errors else errors[0][:200]}")
            failed += 1
    return passed, failed


def main():
    parser = argparse.ArgumentParser(description="Rebuild the arrival of every path of one clock from a routed "
                                     "nextpnr-ecp5 run, check it against nextpnr's report, and list the worst paths.")
    parser.add_argument("--netlist", help="routed netlist written by nextpnr --write")
    parser.add_argument("--delays", help="route delays written by scripts/route_delays_hook.py")
    parser.add_argument("--report", help="nextpnr --report file, with --detailed-timing-report")
    parser.add_argument("--reload-report", help="report of the same routed netlist reloaded with --no-pack --no-place "
                        "--detailed-timing-report, for a run made without the detailed report")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--tolerance", type=int, default=TOLERANCE, help="allowed difference in ps")
    parser.add_argument("--timing-db", help="Trellis cells.json of speed grade 8")
    parser.add_argument("--plant", action="append", default=[], help="change one arc (cell:from:to:+ps or :drop)")
    parser.add_argument("--out", help="also write the listing here")
    parser.add_argument("--json", help="write the paths as JSON here, for --summary")
    parser.add_argument("--summary", nargs="+", metavar="LABEL=JSON", help="group the paths of several runs")
    parser.add_argument("--self-test", metavar="WORK", nargs="?", const="", help="run the probe and planted arcs")
    args = parser.parse_args()

    if args.self_test is not None:
        work = args.self_test or tempfile.mkdtemp(prefix="worst_paths_")
        passed, failed = self_test(work)
        print(f"worst_paths self-test: {passed} passed, {failed} failed")
        return 0 if failed == 0 and passed == 7 else 1
    if args.summary:
        results = []
        for item in args.summary:
            label, path = item.split("=", 1)
            with open(path) as handle:
                results.append((label, json.load(handle)))
        text = summary(results)
        print(text)
        if args.out:
            with open(args.out, "w") as handle:
                handle.write(text)
        return 0
    for option in ("netlist", "delays", "report"):
        path = getattr(args, option)
        if not path or not os.path.isfile(path):
            print(f"worst_paths: --{option} {path} not found")
            print("worst_paths: 0 passed, 1 failed")
            return 1
    try:
        result = analyse(args.netlist, args.delays, args.report, args.clock, args.count, args.tolerance,
                         args.timing_db, args.plant, args.reload_report)
    except (TableError, KeyError, ValueError) as error:
        print(f"worst_paths: FAIL {error}")
        print("worst_paths: 0 passed, 1 failed")
        return 1
    sources = [args.netlist, args.delays, args.report] + ([args.reload_report] if args.reload_report else [])
    text = render(result, sources)
    print(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(result, handle, indent=1)
    for failure in result["failures"]:
        print(f"worst_paths: FAIL {failure[:2000]}")
    print(f"worst_paths: {0 if result['failures'] else 1} passed, {1 if result['failures'] else 0} failed")
    return 1 if result["failures"] else 0


if __name__ == "__main__":
    sys.exit(main())
