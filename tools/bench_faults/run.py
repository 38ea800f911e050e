#!/usr/bin/env python3

import argparse
import concurrent.futures
import csv
import importlib.util
import json
import os
import shutil
import subprocess
import sys
import time

ROOT = os.path.realpath(os.path.join(os.path.dirname(__file__), "..", ".."))
FAULT_HEADER = "Deliberate fault:"

# The bench stops after error_limit failures, and Verilator's runtime stops at its first $error
# unless its own limit is raised as well
ERROR_LIMITS = ["+error_limit=100000", "+verilator+error+limit+100000"]

# The bench build and the single run come from the period sweep's runner
_spec = importlib.util.spec_from_file_location("bench_periods", os.path.join(ROOT, "tools", "bench_periods", "run.py"))
bench_periods = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(bench_periods)


def load_faults(path):
    with open(path) as handle:
        listing = json.load(handle)
    folder = os.path.dirname(path)
    faults = []
    for entry in listing["faults"]:
        patch = entry["patch"]
        words = entry["plusargs"].split()
        if "random_state" in entry:
            seed = int(entry["random_state"])
            words += ["+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
        periods = [str(period) for period in entry["periods"]]
        for period in periods:
            if float(period) <= 0:
                raise ValueError(f"period {period} is not a positive number")
        if not entry["expect"].strip():
            raise ValueError(f"{patch}: the expected message is empty")
        faults.append({
            "name": os.path.splitext(os.path.basename(patch))[0],
            "patch": patch if os.path.isabs(patch) else os.path.join(folder, patch),
            "words": words + ERROR_LIMITS,
            "periods": periods,
            "expect": entry["expect"],
        })
    names = [fault["name"] for fault in faults]
    if not faults or len(set(names)) != len(names):
        raise ValueError("no faults, or a fault listed twice")
    return faults


# SOURCE COPIES

def copy_sources(sources, target):
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(sources, target)


def apply_patch(patch, target, log):
    with open(patch) as handle:
        first = handle.readline()
    if not first.startswith(FAULT_HEADER):
        return f"first line does not begin with '{FAULT_HEADER}'"
    with open(patch) as stdin, open(log, "w") as output:
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch",
                                 "-d", target], stdin=stdin, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        return f"patch does not apply (exit {result.returncode}, see {log})"
    for folder, _, files in os.walk(target):
        if any(name.endswith((".rej", ".orig")) for name in files):
            return "patch left rejects"
    return ""


def design_sources(design, sources, copy):
    # Files of the expanded release point into the copy, the rest stay in the checkout
    def place(name):
        path = bench_periods.source_path(name)
        if os.path.realpath(path).startswith(sources + os.sep):
            return os.path.join(copy, os.path.relpath(os.path.realpath(path), sources))
        return path
    bench = design["bench"]
    files = [place(name) for name in design["files"] + bench["files"]]
    includes = [place(name) for name in design.get("inc", []) + bench.get("inc", [])]
    return files, includes


def prepare(label, design, sources, patch, work):
    os.makedirs(work, exist_ok=True)
    copy = os.path.join(work, "src")
    copy_sources(sources, copy)
    if patch:
        problem = apply_patch(patch, copy, os.path.join(work, "patch.log"))
        if problem:
            return label, None, problem
    files, includes = design_sources(design, sources, copy)
    binary, problem = bench_periods.build(design["bench"], files, includes, work)
    return label, binary, problem


# RUN OUTCOMES

def failing_lines(log):
    try:
        with open(log, errors="replace") as handle:
            lines = handle.read().splitlines()[1:]
    except OSError:
        return []
    return [line.strip() for line in lines if bench_periods.ERROR.search(line)]


# The same log name as the period sweep's run gives it
def log_path(logs, run, period):
    stem = run["name"].replace(" ", ",").replace("=", "_")
    return os.path.join(logs, f"{stem}@{period}ns.log")


def run_in(binary, problem, words, period, logs, timeout):
    run = {"name": bench_periods.run_name(words), "words": words, "seed": ""}
    if not binary:
        return {"ok": False, "error": problem, "lines": []}
    result = bench_periods.run_one(binary, run, period, logs, timeout)
    return {"ok": result["ok"], "error": result["error"], "lines": failing_lines(log_path(logs, run, period))}


def write_table(rows, path):
    headers = ["fault", "period_ns", "clean", "faulted", "expected", "first matching line"]
    cells = [[row["fault"], row["period"], row["clean"], row["faulted"], row["expected"], row["line"]] for row in rows]
    widths = [max(len(headers[k]), *(len(cell[k]) for cell in cells)) for k in range(len(headers) - 1)]
    lines = ["  ".join(header.ljust(width) for header, width in zip(headers, widths)) + "  " + headers[-1]]
    for cell in cells:
        lines.append("  ".join(value.ljust(width) for value, width in zip(cell, widths)) + "  " + cell[-1])
    text = "\n".join(lines) + "\n"
    with open(path, "w") as handle:
        handle.write(text)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--faults", required=True, help="JSON list of fault patches and their runs")
    parser.add_argument("--design", required=True, help="design JSON whose bench is built")
    parser.add_argument("--sources", required=True, help="expanded release folder with rtl/, tb/ and model/")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each run")
    args = parser.parse_args()
    if args.jobs < 1:
        parser.error("--jobs must be 1 or more")

    sources = os.path.realpath(args.sources)
    for folder in ("rtl", "tb", "model"):
        if not os.path.isdir(os.path.join(sources, folder)):
            print(f"{args.sources}: no {folder}/ folder, so the release sources are not expanded")
            sys.exit(1)
    try:
        faults = load_faults(os.path.abspath(args.faults))
        with open(os.path.abspath(args.design)) as handle:
            design = json.load(handle)
        if not design["bench"]["top"] or not design["files"]:
            raise ValueError("the design names no bench top or no files")
    except (OSError, ValueError, KeyError, TypeError) as problem:
        print(f"cannot read the fault list or the design ({type(problem).__name__}: {problem})")
        sys.exit(1)
    missing = [fault["patch"] for fault in faults if not os.path.isfile(fault["patch"])]
    if missing:
        print("missing patch " + ", ".join(missing))
        sys.exit(1)

    work = os.path.realpath(args.work)
    os.makedirs(work, exist_ok=True)

    # BUILDS
    start = time.time()
    binaries = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(prepare, "clean", design, sources, None, os.path.join(work, "clean"))]
        futures += [pool.submit(prepare, fault["name"], design, sources, fault["patch"], os.path.join(work, fault["name"]))
                    for fault in faults]
        for future in concurrent.futures.as_completed(futures):
            label, binary, problem = future.result()
            binaries[label] = (binary, problem)
            print(f"{label}: build {'done' if binary else 'FAILED: ' + problem}", flush=True)
    print(f"{len(binaries)} builds in {time.time() - start:.1f} s")

    # RUNS
    # Each listed run goes once on the clean copy and once on every fault that lists it
    clean_jobs = {}
    for fault in faults:
        for period in fault["periods"]:
            clean_jobs[(bench_periods.run_name(fault["words"]), period)] = fault["words"]
    for label in ["clean"] + [fault["name"] for fault in faults]:
        logs = os.path.join(work, label, "logs")
        shutil.rmtree(logs, ignore_errors=True)
        os.makedirs(logs)

    start = time.time()
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        pending = {}
        binary, problem = binaries["clean"]
        for (key, period), words in clean_jobs.items():
            future = pool.submit(run_in, binary, problem, words, period, os.path.join(work, "clean", "logs"), args.timeout)
            pending[future] = ("clean", key, period)
        for fault in faults:
            binary, problem = binaries[fault["name"]]
            for period in fault["periods"]:
                future = pool.submit(run_in, binary, problem, fault["words"], period,
                                     os.path.join(work, fault["name"], "logs"), args.timeout)
                pending[future] = (fault["name"], bench_periods.run_name(fault["words"]), period)
        for future in concurrent.futures.as_completed(pending):
            label, key, period = pending[future]
            result = future.result()
            results[(label, key, period)] = result
            print(f"{label:22s} {key:24s} {period:>6} ns  {'pass' if result['ok'] else 'FAIL'}"
                  f"  {result['error'][:100]}", flush=True)
    print(f"{len(pending)} runs on {args.jobs} jobs in {time.time() - start:.1f} s")

    # RESULTS
    rows = []
    for fault in faults:
        for period in fault["periods"]:
            key = bench_periods.run_name(fault["words"])
            before = results[("clean", key, period)]
            after = results[(fault["name"], key, period)]
            matches = [line for line in after["lines"] if fault["expect"] in line]
            caught = not after["ok"] and bool(matches)
            rows.append({
                "fault": fault["name"], "period": period,
                "clean": "pass" if before["ok"] else "FAIL",
                "faulted": "pass" if after["ok"] else "FAIL",
                "expected": "found" if matches else "MISSING",
                "line": matches[0] if matches else "none, first failure: " + (after["error"] or "-"),
                "good": caught and before["ok"],
                "clean_error": before["error"],
            })

    with open(os.path.join(work, "results.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["fault", "period_ns", "clean", "clean_first_error", "faulted", "expected", "line"])
        for row in rows:
            writer.writerow([row["fault"], row["period"], row["clean"], row["clean_error"], row["faulted"],
                             row["expected"], row["line"]])

    print()
    print(write_table(rows, os.path.join(work, "table.txt")), end="")
    for row in rows:
        if row["clean"] != "pass":
            print(f"clean run for {row['fault']} at {row['period']} ns failed: {row['clean_error']}")
    bad = sum(not row["good"] for row in rows)
    print(f"{len(rows) - bad} of {len(rows)} fault runs caught with their expected message on a passing clean run,"
          f" in {args.work}")
    sys.exit(0 if bad == 0 else 1)


if __name__ == "__main__":
    main()
