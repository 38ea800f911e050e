#!/usr/bin/env python3

import argparse
import json
import os
import subprocess
import sys
import time

ROOT = os.path.realpath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "tools", "scan_shift"))
import cell_models  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each run")
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"))
    parser.add_argument("--netlist", help="a gate-level netlist of the top that stands in for the design's RTL")
    parser.add_argument("--tests", nargs="+", help="the +test values to run, of the design's runs")
    args = parser.parse_args()

    work = os.path.realpath(args.work)
    os.makedirs(work, exist_ok=True)
    with open(args.design) as handle:
        design = json.load(handle)
    bench = design["bench"]

    # The RTL instantiates kit cells (the clock gate), whose models the simulator needs
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
    cells = os.path.join(work, "cells.v")
    cell_models.write(kit, cells)

    # FILE LIST
    sources = [os.path.realpath(args.netlist)] if args.netlist else [os.path.join(ROOT, name) for name in design["files"]]
    files = [cells] + sources + [os.path.join(ROOT, name) for name in bench["files"]]
    file_list = os.path.join(work, "bench.f")
    with open(file_list, "w") as handle:
        handle.write(f"--timescale {bench.get('timescale', '1ns/1ps')}\n")
        handle.write(f"-I{os.path.join(ROOT, 'tb')}\n")
        handle.write("\n".join(files) + "\n")

    period = design["clocks"][0]["period_ns"]
    passed = 0
    failed = 0
    runs = bench["plusargs"]
    if args.tests:
        runs = [plusargs for plusargs in runs if any(word in [f"+test={test}" for test in args.tests] for word in plusargs.split())]
        if len(runs) != len(args.tests):
            print(f"bench in the simulator: the design has no run for some of {' '.join(args.tests)}")
            sys.exit(1)
    for plusargs in runs:
        words = [word for word in plusargs.split() if not word.startswith("+verilator+")]
        name = ",".join(word.lstrip("+") for word in words)
        log = os.path.join(work, name.replace("=", "_") + ".log")
        command = ["poppy", "sim", "-f", file_list, "--top", bench["top"], "--cache", os.path.join(work, "cache")]
        # The reset run starts the design from a random state, as its Verilator plusargs ask
        if any(word.startswith("+verilator+rand+reset") for word in plusargs.split()):
            command += ["--two-state=random:7", "--two-state-module", design["top"]]
        command += words + [f"+period_ns={period}"]
        start = time.time()
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                    text=True, timeout=args.timeout)
            output = result.stdout
            code = result.returncode
        except subprocess.TimeoutExpired as expired:
            output = (expired.stdout or b"").decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
            output += f"\ntimed out after {args.timeout} s\n"
            code = -1
        with open(log, "w") as handle:
            handle.write(output)
        lines = [line for line in output.splitlines() if line.strip() and not line.startswith("poppy: warning")]
        last = lines[-1] if lines else ""
        ok = code == 0 and last.strip() == "BENCH PASS" and "BENCH FAIL" not in output
        passed += ok
        failed += not ok
        print(f"{name:40s} {'pass' if ok else 'FAIL'} {time.time() - start:6.1f} s  {last[:100]}")

    print(f"bench in the simulator: {passed} passed, {failed} failed")
    sys.exit(0 if failed == 0 and passed > 0 else 1)


if __name__ == "__main__":
    main()
