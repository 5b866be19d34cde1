#!/usr/bin/env python3
# Testbench case runner

import argparse
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import threading
import time
import zlib
from concurrent.futures import ThreadPoolExecutor

VERDICT = re.compile(r"^CASE (\S+) (PASS|FAIL) at ([0-9.]+) us(?:: (.*))?$")
ECHO = re.compile(r"^\s*[0-9]+\.[0-9]{3} us  |^CASE ")
ECHO_ERROR_LIMIT = 20

print_lock = threading.Lock()


def say(text):
    with print_lock:
        print(text, flush=True)


def case_seed(name, base_seed):
    return (zlib.crc32(name.encode()) + 7919 * base_seed) % 2**31


def run_case(name, options):
    start = time.monotonic()
    result = {"name": name, "verdict": "FAIL", "reason": "", "sim_us": None, "wall_s": 0.0}
    case_dir = os.path.abspath(os.path.join(options.cases_dir, name))

    # A case without its inputs fails
    missing = [f for f in ("stim.txt", "expect.txt") if not os.path.isfile(os.path.join(case_dir, f))]
    if missing:
        result["reason"] = "missing " + ", ".join(os.path.join(case_dir, f) for f in missing)
        say(f"[{name}] FAIL: {result['reason']}")
        return result

    out_dir = os.path.join(options.out_dir, name)
    os.makedirs(out_dir, exist_ok=True)
    log_path = os.path.join(out_dir, "sim.log")
    seed = case_seed(name, options.seed)
    command = shlex.split(options.simulator) + [
        f"+case={name}", f"+case_dir={case_dir}", f"+seed={seed}"] + options.plusarg
    if options.coverage:
        command.append(f"+verilator+coverage+file+{os.path.abspath(os.path.join(out_dir, 'coverage.dat'))}")
    say(f"[{name}] start, seed {seed}, log {log_path}")

    # Run with a wall-clock guard
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, errors="replace", start_new_session=True)
    except OSError as error:
        result["reason"] = f"cannot start the simulator: {error}"
        say(f"[{name}] FAIL: {result['reason']}")
        return result

    timed_out = threading.Event()

    def guard():
        timed_out.set()
        try:
            os.killpg(process.pid, signal.SIGKILL)
        except ProcessLookupError:
            pass

    timer = threading.Timer(options.timeout, guard)
    timer.start()
    verdict = None
    errors_echoed = 0
    with open(log_path, "w") as log:
        log.write("# " + " ".join(shlex.quote(part) for part in command) + "\n")
        for line in process.stdout:
            log.write(line)
            line = line.rstrip("\n")
            match = VERDICT.match(line)
            if match and match.group(1) == name:
                verdict = match
            if ECHO.match(line):
                if " ERROR " in line:
                    errors_echoed += 1
                    if errors_echoed > ECHO_ERROR_LIMIT:
                        continue
                say(f"[{name}] {line.strip()}")
    code = process.wait()
    timer.cancel()
    result["wall_s"] = time.monotonic() - start

    # Judge the run
    if timed_out.is_set():
        result["reason"] = f"wall-clock limit of {options.timeout:.0f} s reached"
    elif verdict is None:
        result["reason"] = f"no verdict line, simulator exit code {code}"
    elif code != 0:
        result["reason"] = f"simulator exit code {code} after the verdict line"
    else:
        result["sim_us"] = float(verdict.group(3))
        if verdict.group(2) == "PASS":
            result["verdict"] = "PASS"
        else:
            result["reason"] = verdict.group(4) or "failed"
    line = f"[{name}] {result['verdict']} in {result['wall_s']:.1f} s"
    if result["reason"]:
        line += f": {result['reason']}"
    say(line)
    return result


def stimulus_ns(name, options):
    """Rough simulated length of a case's stimulus, used only to start the longest cases first."""
    length = 0.0
    try:
        with open(os.path.join(options.cases_dir, name, "stim.txt")) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "L":
                    length += 2604.0
                elif fields[0] in ("T", "S") and len(fields) > 1 and fields[1].isdigit():
                    length += float(fields[1])
                elif fields[0] == "V" and len(fields) > 1 and fields[1].isdigit():
                    length += 16.7e6 * int(fields[1])
    except OSError:
        pass
    return length


def main():
    parser = argparse.ArgumentParser(description="Run testbench cases and report PASS or FAIL for each.")
    parser.add_argument("--simulator", required=True, help="simulator command, for example the Verilator binary")
    parser.add_argument("--cases-dir", required=True, help="folder holding one folder per case")
    parser.add_argument("--out-dir", required=True, help="folder for logs")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=float, default=1800.0, help="wall-clock limit per case in seconds")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--plusarg", action="append", default=[], help="extra plusarg for every case")
    parser.add_argument("--coverage", action="store_true", help="write Verilator coverage per case")
    parser.add_argument("cases", nargs="*")
    options = parser.parse_args()

    if not options.cases:
        print("no cases named")
        print("0 passed, 1 failed")
        return 1

    simulator = shlex.split(options.simulator)[0]
    if not (os.path.isfile(simulator) or shutil.which(simulator)):
        print(f"simulator {simulator} not found")
        print(f"0 passed, {len(options.cases)} failed")
        return 1

    say(f"running {len(options.cases)} cases, {options.jobs} at a time, seed {options.seed}")
    # Start the longest cases first, and report in the order named
    order = sorted(options.cases, key=lambda name: -stimulus_ns(name, options))
    with ThreadPoolExecutor(max_workers=max(1, options.jobs)) as pool:
        finished = dict(zip(order, pool.map(lambda name: run_case(name, options), order)))
    results = [finished[name] for name in options.cases]

    # Summary table
    print()
    print(f"{'case':<28} {'result':<6} {'sim us':>10} {'wall s':>8}  reason")
    for result in results:
        sim = f"{result['sim_us']:.1f}" if result["sim_us"] is not None else "-"
        print(f"{result['name']:<28} {result['verdict']:<6} {sim:>10} {result['wall_s']:>8.1f}  {result['reason']}")
    passed = sum(1 for result in results if result["verdict"] == "PASS")
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
