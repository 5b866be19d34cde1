#!/usr/bin/env python3
# Netlist shell for the top-level testbench

import argparse
import json
import re
import sys

# A hierarchical name that the testbench reads inside the design, with an optional bit select at the end
PROBE = re.compile(r"\b(?:straiten_tb\.)?dut\.([A-Za-z_]\w*(?:\[\w+\])?(?:\.[A-Za-z_]\w*(?:\[\w+\])?)*)")
ARRAY = re.compile(r"^(\w+)\[(\d+)\]$")


class Scope:
    def __init__(self):
        self.signals = {}
        self.children = {}
        self.arrays = {}


# Return each name with the highest bit that the testbench selects from it
def find_probes(paths):
    probes = {}
    for path in paths:
        with open(path) as handle:
            for match in PROBE.finditer(handle.read()):
                parts = match.group(1).split(".")
                select = re.search(r"\[(\d+)\]$", parts[-1])
                parts[-1] = re.sub(r"\[\d+\]$", "", parts[-1])
                key = tuple(parts)
                width, ranged = probes.get(key, (1, False))
                probes[key] = (max(width, int(select.group(1)) + 1 if select else 1), ranged or bool(select))
    return probes


# Replace an index that the testbench takes from a genvar by every index of that scope in the netlist
def expand_generate_loops(probes, netnames):
    expanded = {}
    for parts, value in probes.items():
        loops = [position for position, part in enumerate(parts[:-1]) if re.search(r"\[[A-Za-z_]\w*\]$", part)]
        if not loops:
            expanded[parts] = value
            continue
        if len(loops) > 1:
            print(f"netlist shell: {'.'.join(parts)} has two generate indices, which the shell does not build")
            return None
        position = loops[0]
        prefix = ".".join(list(parts[:position]) + [re.sub(r"\[\w+\]$", "", parts[position])])
        suffix = ".".join(parts[position + 1:])
        pattern = re.compile(re.escape(prefix) + r"\[(\d+)\]\." + re.escape(suffix) + "$")
        indices = sorted({int(match.group(1)) for match in map(pattern.match, netnames) if match})
        if not indices:
            print(f"netlist shell: no netlist wire for any index of {'.'.join(parts)}")
            return None
        for index in indices:
            concrete = list(parts)
            concrete[position] = re.sub(r"\[\w+\]$", f"[{index}]", parts[position])
            expanded[tuple(concrete)] = value
    return expanded


def driven_bits(module):
    bits = set()
    for port in module["ports"].values():
        if port["direction"] in ("input", "inout"):
            bits.update(port["bits"])
    for cell in module["cells"].values():
        for name, direction in cell.get("port_directions", {}).items():
            if direction in ("output", "inout"):
                bits.update(cell["connections"].get(name, []))
    return bits


# Check the block RAM pin options, because the stand-in takes every pin as it is
def check_block_rams(module):
    faults = []
    for name, cell in module["cells"].items():
        if cell["type"] != "DP16KD":
            continue
        for parameter, value in cell["parameters"].items():
            if parameter.endswith("MUX") and value.strip() != parameter[:-3]:
                faults.append(f"{name}: {parameter} is {value}")
    return faults


def escaped(name):
    return "\\" + name + " "


def main():
    parser = argparse.ArgumentParser(description="Write a straiten_top shell around the synthesized netlist, "
                                                 "with the internal signals that the testbench reads.")
    parser.add_argument("--netlist", required=True, help="JSON netlist written by synth_ecp5")
    parser.add_argument("--top", default="straiten_top")
    parser.add_argument("--module", default="straiten_netlist", help="name of the netlist module in the Verilog netlist")
    parser.add_argument("--scope", default="straiten_tb.dut", help="instance path of the shell in the testbench")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("sources", nargs="+", help="testbench files to scan for internal names")
    options = parser.parse_args()

    try:
        with open(options.netlist) as handle:
            design = json.load(handle)
        module = design["modules"][options.top]
    except (OSError, ValueError, KeyError) as error:
        print(f"netlist shell: cannot read {options.top} from {options.netlist}: {error}")
        return 1

    faults = check_block_rams(module)
    if faults:
        print("netlist shell: block RAM options that the stand-in does not model:")
        for fault in faults[:20]:
            print(f"  {fault}")
        return 1

    netnames = module["netnames"]
    driven = driven_bits(module)
    ports = module["ports"]

    # Find a driven netlist wire for every probe
    probes = find_probes(options.sources)
    if not probes:
        print("netlist shell: no internal name found in the testbench sources")
        return 1
    probes = expand_generate_loops(probes, netnames)
    if probes is None:
        return 1
    root = Scope()
    report = []
    tied = []
    for parts, (selected_width, ranged) in sorted(probes.items()):
        name = ".".join(parts)
        if len(parts) == 1 and name in ports:
            report.append(f"{name:<64} top-level port")
            continue
        net = netnames.get(name)
        if net is None:
            reason = "no wire of that name in the netlist"
        else:
            undriven = [bit for bit in net["bits"] if isinstance(bit, int) and bit not in driven]
            reason = f"{len(undriven)} of {len(net['bits'])} bits undriven" if undriven else ""
        width = len(net["bits"]) if net else selected_width
        if reason:
            tied.append(name)
            report.append(f"{name:<64} tied low, {reason}")
        else:
            report.append(f"{name:<64} {width} bits from the netlist")

        # Place the signal in the scope tree; an array index is carried down as INDEX
        scope = root
        index = None
        for part in parts[:-1]:
            match = ARRAY.match(part)
            if match:
                if index is not None:
                    print(f"netlist shell: {name} has two array levels, which the shell does not build")
                    return 1
                base, index = match.group(1), int(match.group(2))
                array = scope.arrays.setdefault(base, {"indices": set(), "scope": Scope()})
                array["indices"].add(index)
                scope = array["scope"]
            else:
                scope = scope.children.setdefault(part, Scope())
        entry = scope.signals.setdefault(parts[-1], {"width": 1, "ranged": False, "sources": {}})
        entry["width"] = max(entry["width"], width)
        entry["ranged"] = entry["ranged"] or ranged
        entry["sources"][index] = None if reason else name

    # Emit one module per scope
    modules = []

    def emit(scope, path, indexed):
        name = "netlist_scope_" + "_".join(path) if path else options.top
        lines = []
        if path:
            lines.append(f"module {name}" + (" #(parameter int INDEX = 0);" if indexed else ";"))
        for signal, entry in sorted(scope.signals.items()):
            width = entry["width"]
            ranged = width > 1 or entry["ranged"]
            lines.append(f"    wire [{width - 1}:0] {signal};" if ranged else f"    wire {signal};")
            for index, source in sorted(entry["sources"].items(), key=lambda item: -1 if item[0] is None else item[0]):
                value = f"{options.scope}.netlist.{escaped(source)}" if source else "'0"
                if index is None:
                    lines.append(f"    assign {signal} = {value};")
                else:
                    lines.append(f"    if (INDEX == {index}) begin : {signal}_{index}")
                    lines.append(f"        assign {signal} = {value};")
                    lines.append("    end")
        for child, child_scope in sorted(scope.children.items()):
            child_module = emit(child_scope, path + [child], indexed)
            lines.append(f"    {child_module}" + (" #(.INDEX(INDEX))" if indexed else "") + f" {child} ();")
        for base, array in sorted(scope.arrays.items()):
            indices = sorted(array["indices"])
            lines.append(f"    for (genvar index = 0; index <= {indices[-1]}; index++) begin : {base}")
            for signal, entry in sorted(array["scope"].signals.items()):
                width = entry["width"]
                ranged = width > 1 or entry["ranged"]
                lines.append(f"        wire [{width - 1}:0] {signal};" if ranged else f"        wire {signal};")
                for index, source in sorted(entry["sources"].items()):
                    value = f"{options.scope}.netlist.{escaped(source)}" if source else "'0"
                    lines.append(f"        if (index == {index}) begin : {signal}_{index}")
                    lines.append(f"            assign {signal} = {value};")
                    lines.append("        end")
            for child, child_scope in sorted(array["scope"].children.items()):
                child_module = emit(child_scope, path + [base, child], True)
                lines.append(f"        {child_module} #(.INDEX(index)) {child} ();")
            lines.append("    end")
        if path:
            lines.append("endmodule")
            modules.append("\n".join(lines))
        else:
            modules.append(lines)
        return name

    # Shell top with the netlist inside
    emit(root, [], False)
    body = modules.pop()
    port_lines = []
    for port, entry in ports.items():
        width = len(entry["bits"])
        kind = {"input": "input wire", "output": "output wire", "inout": "inout wire"}[entry["direction"]]
        port_lines.append(f"    {kind} " + (f"[{width - 1}:0] " if width > 1 else "") + port)
    connections = ",\n".join(f"        .{port}({port})" for port in ports)

    with open(options.out, "w") as out:
        out.write(f"// Generated by tb/netlist_shell.py from {options.netlist}; do not edit\n\n")
        out.write(f"module {options.top} (\n" + ",\n".join(port_lines) + "\n);\n")
        out.write(f"    {options.module} netlist (\n{connections}\n    );\n\n")
        out.write("\n".join(body) + "\nendmodule\n")
        for text in modules:
            out.write("\n" + text + "\n")

    with open(options.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print(f"netlist shell: {len(probes)} internal names, {len(probes) - len(tied)} from the netlist, "
          f"{len(tied)} tied low; list in {options.report}")
    for name in tied:
        print(f"netlist shell: {name} tied low")
    return 0


if __name__ == "__main__":
    sys.exit(main())
