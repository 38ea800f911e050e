import os
import signal
import subprocess
import sys
import time

import cell_models

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
MACRO_MODELS = [
    "models/fakeram_256x128.sv",
    "models/fakeram7_256x32.sv",
    "models/fakeram7_64x256.sv",
    "models/hif_sensor_stim.sv",
    "models/hif_sensor.sv",
]


class SimulationError(Exception):
    pass


def kit_models(work):
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    output = os.path.join(work, "cells.v")
    cell_models.write(kit, output)
    return output


def run(work, netlist, bench, top, timeout, plusargs=()):
    """Compiles and runs the bench; returns the log text, or raises on any failure."""
    files = [kit_models(work)]
    files += [os.path.join(ROOT, path) for path in MACRO_MODELS]
    files += [netlist, bench]
    for path in files:
        if not os.path.isfile(path):
            raise SimulationError(f"missing input {path}")

    # Paths and checks are off: the cells carry no delays beyond the flops' own 10 ps, and a
    # zero-delay netlist would only report false violations.
    command = ["poppy", "sim", *files, "--top", top, "-nospecify", "+incdir+" + work,
               "--threads", os.environ.get("SIM_THREADS", "8"), "--seed", "1"]
    command += list(plusargs)
    log_path = os.path.join(work, f"{top}.log")
    print("run:", " ".join(command), flush=True)

    start = time.monotonic()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, cwd=work, stdout=log, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise SimulationError(f"the simulator ran past {timeout} s (log {log_path})")
    seconds = time.monotonic() - start
    with open(log_path) as log:
        text = log.read()
    if code != 0:
        tail = "\n".join(text.splitlines()[-20:])
        raise SimulationError(f"the simulator exited with {code} (log {log_path}):\n{tail}")
    print(f"simulation: {seconds:.1f} s, log {log_path}", flush=True)
    return text


def fail(message):
    print(f"FAIL: {message}", file=sys.stderr)
    sys.exit(1)
