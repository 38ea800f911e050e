#!/usr/bin/env python3

import argparse
import concurrent.futures
import csv
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.realpath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "tools", "scan_shift"))
import cell_models  # noqa: E402

PASS_LINE = "BENCH PASS"
ERROR = re.compile(r"^%(Error|Fatal)|Assertion failed|BENCH FAIL|\berror:", re.I)
SWEEP_PREFIX = "sweep check"


def run_name(words):
    return " ".join(word.lstrip("+") for word in words if not word.startswith("+verilator+"))


def expand_runs(bench, reset_seeds):
    runs = []
    for plusargs in bench["plusargs"]:
        words = plusargs.split()
        if not any(word.startswith("+verilator+rand+reset") for word in words):
            seed = next((word.split("=", 1)[1] for word in words if word.startswith("+seed=")), "")
            runs.append({"name": run_name(words), "words": words, "seed": seed})
            continue

        # The reset run starts from a random state: give it each seed for the bench and the start state
        kept = [word for word in words if not word.startswith(("+verilator+seed+", "+seed="))]
        for seed in reset_seeds:
            seeded = kept + [f"+seed={seed}", f"+verilator+seed+{seed}"]
            runs.append({"name": run_name(seeded), "words": seeded, "seed": seed})
    return runs


def source_path(name):
    return name if os.path.isabs(name) else os.path.join(ROOT, name)


def build(bench, sources, includes, work):
    missing = [path for path in sources if not os.path.isfile(path)]
    if missing:
        return None, "missing source " + ", ".join(os.path.relpath(path, ROOT) for path in missing)

    # The RTL instantiates the kit's clock gate, so the build takes the kit's cell models
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
    cells = os.path.join(work, "cells.v")
    try:
        cell_models.write(kit, cells)
    except OSError as problem:
        return None, f"cell models: {problem}"

    folders = []
    for folder in includes + [os.path.dirname(path) for path in sources]:
        if folder not in folders:
            folders.append(folder)

    objects = os.path.join(work, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    command = ["poppy", "verilate", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL", "-DUNIT_DELAY=",
               "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", bench["top"], "--Mdir", objects, "-o", "bench"]
    command += [f"-I{folder}" for folder in folders]
    command += [cells] + sources
    log = os.path.join(work, "build.log")
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
        except OSError as problem:
            return None, f"poppy verilate: {problem}"
    binary = os.path.join(objects, "bench")
    if result.returncode != 0 or not os.access(binary, os.X_OK):
        with open(log) as handle:
            errors = [line.strip() for line in handle if ERROR.search(line)]
        first = errors[0] if errors else f"exit code {result.returncode}, no binary"
        return None, f"build failed: {first}"
    return binary, ""


def run_one(binary, run, period, logs, timeout):
    words = [word for word in run["words"] if not word.startswith("+period_ns=")] + [f"+period_ns={period}"]
    stem = run["name"].replace(" ", ",").replace("=", "_")
    log = os.path.join(logs, f"{stem}@{period}ns.log")
    command = [binary] + words
    start = time.time()
    note = ""
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        try:
            process = subprocess.Popen(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                       start_new_session=True)
        except OSError as problem:
            return {**run, "period": period, "ok": False, "seconds": 0.0, "error": str(problem), "sweeps": []}
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            code = None
            note = f"timed out after {timeout} s"
    seconds = time.time() - start

    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()[1:]
    errors = [line.strip() for line in lines if ERROR.search(line)]
    sweeps = [line.strip() for line in lines if line.startswith(SWEEP_PREFIX)]
    passed = any(line.strip() == PASS_LINE for line in lines)
    if code is None:
        first = note
    elif code < 0:
        first = f"killed by signal {-code}"
    elif errors:
        first = errors[0]
    elif code != 0:
        first = f"exit code {code}"
    elif not passed:
        first = f"no {PASS_LINE} line"
    else:
        first = ""
    with open(log, "a") as handle:
        handle.write(f"exit {code if code is not None else 'timeout'}, {seconds:.1f} s\n")
    ok = code == 0 and passed and not errors
    return {**run, "period": period, "ok": ok, "seconds": seconds, "error": first, "sweeps": sweeps}


def write_table(runs, periods, results, path):
    width = max(len(run["name"]) for run in runs) + 2
    lines = ["run".ljust(width) + "".join(f"{period:>8}" for period in periods)]
    for run in runs:
        cells = []
        for period in periods:
            result = results.get((run["name"], period))
            cells.append(f"{'pass' if result and result['ok'] else 'FAIL':>8}")
        lines.append(run["name"].ljust(width) + "".join(cells))
    text = "\n".join(lines) + "\n"
    with open(path, "w") as handle:
        handle.write(text)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design JSON whose bench section is run")
    parser.add_argument("--periods", nargs="+", required=True, help="core clock periods in ns")
    parser.add_argument("--reset-seeds", nargs="+", default=["7", "8", "9"])
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each run")
    args = parser.parse_args()

    for period in args.periods:
        try:
            if float(period) <= 0:
                raise ValueError
        except ValueError:
            parser.error(f"period {period} is not a positive number")
    for seed in args.reset_seeds:
        if not seed.isdigit():
            parser.error(f"seed {seed} is not a whole number")
    if args.jobs < 1:
        parser.error("--jobs must be 1 or more")

    design_path = os.path.abspath(args.design)
    design_label = os.path.relpath(design_path, ROOT) if design_path.startswith(ROOT + os.sep) else design_path
    try:
        with open(design_path) as handle:
            design = json.load(handle)
        bench = design["bench"]
        sources = [source_path(name) for name in design["files"] + bench["files"]]
        includes = [source_path(name) for name in design.get("inc", []) + bench.get("inc", [])]
        runs = expand_runs(bench, args.reset_seeds)
    except (OSError, ValueError, KeyError, TypeError) as problem:
        print(f"{design_label}: no bench to run ({type(problem).__name__}: {problem})")
        sys.exit(1)
    if not runs:
        print(f"{design_label}: the bench lists no runs")
        sys.exit(1)
    names = [run["name"] for run in runs]
    if len(set(names)) != len(names) or len(set(args.periods)) != len(args.periods):
        print(f"{design_label}: a run or a period is listed twice")
        sys.exit(1)

    work = os.path.realpath(args.work)
    logs = os.path.join(work, "logs")
    shutil.rmtree(logs, ignore_errors=True)
    os.makedirs(logs)

    # BUILD
    start = time.time()
    binary, build_error = build(bench, sources, includes, work)
    print(f"{design_label}: build {'done' if binary else 'FAILED'} in {time.time() - start:.1f} s"
          + (f": {build_error}" if build_error else ""))

    # RUNS
    results = {}
    if binary:
        start = time.time()
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = [pool.submit(run_one, binary, run, period, logs, args.timeout)
                       for run in runs for period in args.periods]
            for future in concurrent.futures.as_completed(futures):
                result = future.result()
                results[(result["name"], result["period"])] = result
                print(f"{result['name']:32s} {result['period']:>6} ns  {'pass' if result['ok'] else 'FAIL'}"
                      f" {result['seconds']:7.1f} s  {result['error'][:100]}", flush=True)
        print(f"{len(results)} runs on {args.jobs} jobs in {time.time() - start:.1f} s")
    else:
        for run in runs:
            for period in args.periods:
                results[(run["name"], period)] = {**run, "period": period, "ok": False, "seconds": 0.0,
                                                  "error": build_error, "sweeps": []}

    # RESULTS
    with open(os.path.join(work, "results.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["design", "run", "period_ns", "seed", "result", "seconds", "first_error"])
        for run in runs:
            for period in args.periods:
                result = results[(run["name"], period)]
                writer.writerow([design_label, run["name"], period, result["seed"],
                                 "pass" if result["ok"] else "FAIL", f"{result['seconds']:.1f}", result["error"]])

    sweep_lines = 0
    with open(os.path.join(work, "counts.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["design", "run", "period_ns", "seed", "line"])
        for run in runs:
            for period in args.periods:
                result = results[(run["name"], period)]
                for line in result["sweeps"]:
                    writer.writerow([design_label, run["name"], period, result["seed"], line])
                    sweep_lines += 1

    print()
    print(write_table(runs, args.periods, results, os.path.join(work, "table.txt")), end="")
    failed = sum(not result["ok"] for result in results.values())
    print(f"{design_label}: {len(results) - failed} passed, {failed} failed, {sweep_lines} sweep check lines,"
          f" in {args.work}")
    sys.exit(0 if failed == 0 and results else 1)


if __name__ == "__main__":
    main()
