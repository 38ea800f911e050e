#!/usr/bin/env python3

import argparse
import glob
import os
import re
import shutil
import string
import subprocess
import sys
import time

ROOT = os.path.realpath(os.path.join(os.path.dirname(__file__), "..", ".."))
KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
MACROS = ["fakeram_256x128", "fakeram7_256x32", "fakeram7_64x256"]


def kit_libraries():
    found = []
    for flavour in ("LVT", "SLVT", "RVT"):
        for group in ("SIMPLE", "INVBUF", "AO", "OA", "SEQ"):
            found += sorted(glob.glob(os.path.join(KIT, f"asap7sc7p5t_{group}_{flavour}_SS_nldm_*.lib*")))
    found += [os.path.join(KIT, macro + ".lib") for macro in MACROS]
    found.append(os.path.join(ROOT, "views", "hif_sensor.lib"))
    return found


def without_scan_outputs(source, target):
    # The chains end on scan_out, which the functional comparison takes off both designs
    with open(source) as handle:
        text = handle.read()
    header = re.search(r"\bmodule\s+hif\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"run.py: no module hif in {source}")
    ports = [port.strip() for port in header.group(1).split(",")]
    ports = [port for port in ports if port != "scan_out"]
    text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
    text, count = re.subn(r"\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;", r"wire \1scan_out;", text, count=1)
    if count != 1:
        sys.exit(f"run.py: no output scan_out in {source}")
    with open(target, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True, help="the --stages folder of the synthesis run")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--wall", type=int, default=600, help="seconds, after which the check fails")
    parser.add_argument("--sources", nargs="*", help="RTL files, by default rtl/*.sv")
    parser.add_argument("--register", action="append", default=[], metavar="RTL=CELL",
                        help="a register that a metal-only change made from a spare cell of another name")
    args = parser.parse_args()

    # eqcheck refuses paths through links and inputs in its own folder
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    # REFERENCE
    sources = args.sources or sorted(glob.glob(os.path.join(ROOT, "rtl", "*.sv")))
    sources = [os.path.realpath(source) for source in sources]
    libraries = kit_libraries()
    reference = ["gatesyn", "ref", "--top", "hif", "--remove-port", "scan_out",
                 "--findings", os.path.join(inputs, "ref.findings"), "-o", os.path.join(inputs, "ref.v")]
    for library in libraries:
        reference += ["--lib", library]
    subprocess.run(reference + sources, cwd=ROOT, check=True)

    # OPEN VALUES
    # An x of the RTL (a read past the end of an array, a case without a match) lets the netlist hold
    # any value there. Under golden_x free no netlist matches every value of such an x and the check
    # ends without an answer, so free is kept only for RTL that leaves no value open.
    with open(os.path.join(inputs, "ref.findings")) as handle:
        open_values = [line.strip() for line in handle if line.split(" ", 1)[0] in ("x", "undriven", "full_case", "parallel_case")]
    for line in open_values:
        print(f"reference finding: {line}")
    golden_x = "dont_care" if open_values else "free"
    print(f"golden_x: {golden_x}")

    # CANDIDATE AND HINTS
    without_scan_outputs(os.path.realpath(args.netlist), os.path.join(inputs, "net.v"))
    shutil.copytree(os.path.realpath(args.stages), os.path.join(inputs, "stages"))

    # A register made from a spare flop keeps the spare's name. The ladder of the synthesis hints
    # then names that cell for the RTL register, which eqcheck takes as a guide and still proves.
    if args.register:
        ladder = os.path.join(inputs, "stages", "ladder.txt")
        with open(ladder) as handle:
            lines = handle.read().split("\n")
        for item in args.register:
            rtl, _, cell = item.partition("=")
            found = [i for i, line in enumerate(lines) if line.split("\t")[:2] == [rtl, "kept"]]
            if not cell or len(found) != 1:
                sys.exit(f"run.py: the synthesis hints keep no single register {rtl}")
            fields = lines[found[0]].split("\t")
            fields[2] = cell
            lines[found[0]] = "\t".join(fields)
            print(f"hint: {rtl} is the cell {cell}")
        with open(ladder, "w") as handle:
            handle.write("\n".join(lines))

    # JOB
    with open(os.path.join(ROOT, "tools", "eqcheck", "hif.job")) as handle:
        template = string.Template(handle.read())
    job = template.substitute(liberty=", ".join(f"'{library}'" for library in libraries),
                              golden_x=golden_x, threads=args.threads, wall=args.wall)
    with open(os.path.join(work, "hif.job"), "w") as handle:
        handle.write(job)

    # Only exit 0 is a proof. Exit 2 (no answer, or the wall budget spent) fails as a difference does.
    start = time.monotonic()
    result = subprocess.run(["eqcheck", "--config", "hif.job"], cwd=work)
    verdict = "equivalent" if result.returncode == 0 else "not proved"
    print(f"equivalence: {verdict} after {time.monotonic() - start:.0f} s (checker exit {result.returncode})")
    sys.exit(0 if result.returncode == 0 else 1)


if __name__ == "__main__":
    main()
