#!/usr/bin/env python3
# Route delays and detailed timing of an earlier routed run

import argparse
import json
import os
import subprocess
import sys

HOOK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "route_delays_hook.py")


def main():
    parser = argparse.ArgumentParser(description="Reload a netlist routed by nextpnr-ecp5 without placing or "
                                     "routing it, and write its route delays and detailed timing report.")
    parser.add_argument("--netlist", required=True, help="routed netlist written by nextpnr --write")
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--out", required=True, help="folder for the netlist copy, delays, report and log")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # Drop the routing of the global clock nets. On a reload nextpnr gives out the
    # globals in another order than the first run did and would fail on the old
    # routing, so these nets are routed afresh; no data net is routed again.
    print(f"reload_routed: reading {args.netlist}")
    with open(args.netlist) as handle:
        data = json.load(handle)
    stripped = []
    for module in data["modules"].values():
        for name, net in module["netnames"].items():
            attributes = net.get("attributes", {})
            if "ECP5_IS_GLOBAL" in attributes and "ROUTING" in attributes:
                del attributes["ROUTING"]
                stripped.append(name)
    copy = os.path.join(args.out, "reload_input.json")
    with open(copy, "w") as handle:
        json.dump(data, handle)
    del data
    print(f"reload_routed: routing of {len(stripped)} global nets dropped: {', '.join(stripped)}")

    # Reload, route only the globals, and run the hook
    log = os.path.join(args.out, "reload.log")
    command = ["nextpnr-ecp5", "--85k", "--package", "CABGA381", "--speed", "8", "--lpf", args.lpf,
               "--json", copy, "--no-pack", "--no-place", "--threads", "2", "-q", "-l", log, "--timing-allow-fail",
               "--report", os.path.join(args.out, "report.json"), "--detailed-timing-report",
               "--post-route", HOOK]
    print("reload_routed: " + " ".join(command))
    result = subprocess.run(command, env=dict(os.environ, ROUTE_DELAYS_OUT=os.path.join(args.out,
                                                                                       "route_delays.jsonl")))
    with open(log) as handle:
        text = handle.read()
    rerouted = [line for line in text.splitlines() if line.startswith("Info: Routing ") and line.endswith(" arcs.")]
    os.remove(copy)
    if result.returncode != 0 or rerouted != ["Info: Routing 0 arcs."]:
        print(f"reload_routed: FAIL nextpnr exited with {result.returncode}, router said {rerouted}")
        return 1
    print("reload_routed: PASS no data arc routed again, delays and report written to " + args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
