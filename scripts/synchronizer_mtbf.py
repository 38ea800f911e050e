#!/usr/bin/env python3
import argparse
import csv
import glob
import gzip
import math
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor, as_completed
from pathlib import Path

import numpy

REPOSITORY = Path(__file__).resolve().parent.parent
CORNERS = {"SS": (0.63, 100.0), "TT": (0.70, 25.0), "FF": (0.77, 0.0)}
FLOW_CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
SLACK_COLUMNS = ["synchronizer", "first_cell", "clock", "corner", "period_ps", "slack_ps"]
RESET_CELL = re.compile(r"^DFFASRHQN")
SECONDS_PER_YEAR = 365.25 * 86400.0

# The kit's extraction links nodes with resistors down to 10 micro-ohm, which force
# femtosecond time steps. Those under one ohm are merged into one node; on SDFHx1 at TT
# this moved the clock-to-output by 0.01 ps and cut the run time a hundredfold.
SHORT_BELOW_OHM = 1.0

# Stimulus times (s)
FIRST_EDGE = 100e-12
FALLING_EDGE = 500e-12
TEST_EDGE = 1000e-12
NOMINAL_LEAD = 300e-12

# Test events
# Each event drives one input edge against the clock's test edge. A reset synchronizer
# holds D high and meets the clock with the release of RESETN, so its MTBF uses that event.
DATA_NODES = {"vss": "0", "vdd": "vdd", "clk": "clk", "d": "d", "qn": "qn",
              "se": "0", "si": "0", "resetn": "vdd", "setn": "vdd"}
EVENTS = {
    "data": {"input": "d", "label": "data", "folder": "data", "nodes": DATA_NODES,
             "liberty": ("D", "setup_rising", "hold_rising")},
    "reset release": {"input": "resetn", "label": "RESETN release", "folder": "reset_release",
                      "nodes": dict(DATA_NODES, d="vdd", resetn="resetn"),
                      "liberty": ("RESETN", "recovery_rising", "removal_rising")},
}


class CheckError(Exception):
    pass


# NETLIST
def logical_lines(path):
    lines = []
    with open(path) as handle:
        for raw in handle:
            line = re.sub(r"\s\$.*", "", raw.rstrip("\n")).strip()
            if not line or line.startswith("*"):
                continue
            if line.startswith("+"):
                if not lines:
                    raise CheckError(f"{path}: continuation line before any statement")
                lines[-1] += " " + line[1:]
            else:
                lines.append(line)
    return lines


def read_subcircuits(path, cell):
    wanted = cell.lower()
    blocks = {}
    current = None
    for line in logical_lines(path):
        words = line.lower().split()
        if words[0] == ".subckt":
            name = words[1]
            if name == wanted or name.startswith(f"pm_{wanted}%"):
                current = (name, words[2:], [])
            continue
        if words[0] == ".ends":
            if current:
                blocks[current[0]] = current
            current = None
            continue
        if current:
            current[2].append(words)
    if wanted not in blocks:
        raise CheckError(f"cell {cell} not found in {path}")
    return blocks


def flatten_cell(path, cell):
    blocks = read_subcircuits(path, cell)
    _, ports, body = blocks[cell.lower()]
    devices = []
    capacitors = []
    resistors = []

    def walk(statements, mapping, prefix):
        def node(name):
            return "0" if name == "0" else mapping.get(name, prefix + name)

        for index, words in enumerate(statements):
            kind = words[0][0]
            if kind == "x":
                child = words[-1]
                if child not in blocks:
                    raise CheckError(f"{path}: {cell} uses unknown subcircuit {child}")
                _, child_ports, child_body = blocks[child]
                if len(child_ports) != len(words) - 2:
                    raise CheckError(f"{path}: {words[0]} has {len(words) - 2} nodes for {len(child_ports)} ports")
                child_mapping = {port: node(actual) for port, actual in zip(child_ports, words[1:-1])}
                walk(child_body, child_mapping, f"{prefix}x{index}_")
            elif kind == "m":
                parameters = [word for word in words[6:] if not word.startswith("w=")]
                devices.append((prefix + words[0], [node(name) for name in words[1:5]], words[5], parameters))
            elif kind == "c":
                capacitors.append((node(words[1]), node(words[2]), words[3]))
            elif kind == "r":
                try:
                    resistors.append((node(words[1]), node(words[2]), float(words[3])))
                except (IndexError, ValueError):
                    raise CheckError(f"{path}: unreadable resistor {' '.join(words)}")
            else:
                raise CheckError(f"{path}: unexpected element {words[0]} in {cell}")

    walk(body, {port: port for port in ports}, "")
    if not devices:
        raise CheckError(f"{path}: {cell} has no transistors")

    parent = {}

    def root(name):
        while parent.get(name, name) != name:
            name = parent[name]
        return name

    for first, second, value in resistors:
        if value >= SHORT_BELOW_OHM:
            continue
        first, second = root(first), root(second)
        if first == second:
            continue
        if first in ports and second in ports:
            raise CheckError(f"{path}: ports {first} and {second} of {cell} are joined by {value} ohm")
        if second in ports:
            first, second = second, first
        parent[second] = first

    # OSDI devices must start with N, and BSIM-CMG sizes by fin count, not by width
    lines = [f".subckt {cell} {' '.join(ports)}"]
    for name, nodes, model, parameters in devices:
        lines.append(" ".join(["n" + name] + [root(node) for node in nodes] + [model] + parameters))
    for index, (first, second, value) in enumerate(capacitors):
        first, second = root(first), root(second)
        if first != second:
            lines.append(f"c{index} {first} {second} {value}")
    for index, (first, second, value) in enumerate(resistors):
        first, second = root(first), root(second)
        if value >= SHORT_BELOW_OHM and first != second:
            lines.append(f"r{index} {first} {second} {value}")
    lines.append(".ends")
    return ports, "\n".join(lines) + "\n"


def cell_flavour(cell):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
    if not match:
        raise CheckError(f"cell {cell} is not an ASAP7 7.5-track cell")
    return match.group(1)


# LIBERTY
def braced_block(text, start):
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:position]
    raise CheckError("unbalanced braces in Liberty file")


def numbers(text):
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", text)]


def liberty_cell(directory, cell, corner):
    pattern = os.path.join(directory, f"asap7sc7p5t_SEQ_{FLAVOURS[cell_flavour(cell)]}_{corner}_nldm_*.lib*")
    files = sorted(glob.glob(pattern))
    if not files:
        raise CheckError(f"no Liberty file matches {pattern}")
    path = files[0]
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()

    voltage = re.search(r"nom_voltage\s*:\s*([0-9.]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*([-0-9.]+)", text)
    if not voltage or not temperature:
        raise CheckError(f"{path}: no nominal voltage or temperature")
    if (float(voltage.group(1)), float(temperature.group(1))) != CORNERS[corner]:
        raise CheckError(f"{path}: made for {voltage.group(1)} V and {temperature.group(1)} C, not corner {corner}")
    if not re.search(r'time_unit\s*:\s*"1ps"', text) or not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*ff\s*\)", text):
        raise CheckError(f"{path}: units are not ps and fF")

    cell_start = re.search(rf"\bcell\s*\(\s*\"?{re.escape(cell)}\"?\s*\)", text)
    if not cell_start:
        raise CheckError(f"{path}: no cell {cell}")
    return os.path.basename(path), braced_block(text, cell_start.end())


def timing_groups(name, cell, cell_text, pin):
    pin_start = re.search(rf"\bpin\s*\(\s*\"?{pin}\"?\s*\)", cell_text)
    if not pin_start:
        raise CheckError(f"{name}: {cell} has no pin {pin}")
    pin_text = braced_block(cell_text, pin_start.end())
    for timing_start in re.finditer(r"\btiming\s*\(\s*\)", pin_text):
        yield braced_block(pin_text, timing_start.end())


def table_value(name, cell, kind, table, first, second):
    axes = [re.search(rf"{index}\s*\((.*?)\)", table, re.S) for index in ("index_1", "index_2")]
    values = re.search(r"values\s*\((.*?)\)\s*;", table, re.S)
    if not all(axes) or not values:
        raise CheckError(f"{name}: {cell} {kind} table has no index or values")
    rows, columns = (numpy.array(numbers(axis.group(1))) for axis in axes)
    values = numpy.array(numbers(values.group(1)))
    if values.size != rows.size * columns.size:
        raise CheckError(f"{name}: {cell} {kind} table has {values.size} values")
    if not (rows[0] <= first <= rows[-1] and columns[0] <= second <= columns[-1]):
        raise CheckError(f"{name}: {first:g} and {second:g} lie outside the {cell} {kind} table")
    values = values.reshape(rows.size, columns.size)
    by_row = numpy.array([numpy.interp(second, columns, row) for row in values])
    return float(numpy.interp(first, rows, by_row))


def liberty_clock_to_output(name, cell, cell_text, slew_ps, load_ff):
    for timing_text in timing_groups(name, cell, cell_text, "QN"):
        if not re.search(r'related_pin\s*:\s*"?CLK"?\s*;', timing_text):
            continue
        if not re.search(r"timing_type\s*:\s*rising_edge", timing_text):
            continue
        table_start = re.search(r"\bcell_fall\s*\(", timing_text)
        if not table_start:
            break
        return table_value(name, cell, "CLK to QN cell_fall", braced_block(timing_text, table_start.end()), slew_ps, load_ff)
    raise CheckError(f"{name}: {cell} has no CLK to QN cell_fall table")


def liberty_constraint(name, cell, cell_text, pin, timing_type, slew_ps):
    # Take the group without a when condition, which is the arc a timer checks by default.
    # Clock and input share one slew, so the order of the template's axes does not matter.
    for timing_text in timing_groups(name, cell, cell_text, pin):
        if re.search(r"\bwhen\s*:", timing_text):
            continue
        if not re.search(r'related_pin\s*:\s*"?CLK"?\s*;', timing_text):
            continue
        if not re.search(rf"timing_type\s*:\s*{timing_type}\s*;", timing_text):
            continue
        table_start = re.search(r"\brise_constraint\s*\(", timing_text)
        if not table_start:
            break
        return table_value(name, cell, f"{pin} {timing_type}", braced_block(timing_text, table_start.end()), slew_ps, slew_ps)
    raise CheckError(f"{name}: {cell} has no {timing_type} rise_constraint from {pin} to CLK")


# SIMULATION
def ramp(time_center, duration, start_level, end_level):
    return [(time_center - duration / 2, start_level), (time_center + duration / 2, end_level)]


def relative_to_clock(lead):
    return f"{abs(lead) * 1e12:g} ps {'before' if lead >= 0 else 'after'} the clock"


def source(points):
    return "pwl(0 " + f"{points[0][1]}" + "".join(f" {moment:.17e} {level}" for moment, level in points) + ")"


class Characterization:
    halted = threading.Event()

    def __init__(self, cell, corner, event, settings, netlist_text, ports):
        self.cell = cell
        self.corner = corner
        self.event = event
        self.label = EVENTS[event]["label"]
        self.settings = settings
        self.ports = ports
        self.supply, self.temperature = CORNERS[corner]
        self.folder = Path(settings.work) / f"{cell}_{corner}_{EVENTS[event]['folder']}"
        self.folder.mkdir(parents=True, exist_ok=True)
        (self.folder / "cell.sp").write_text(netlist_text)
        # ngspice reads .spiceinit from its working folder, so each folder gets its own
        (self.folder / ".spiceinit").write_text(
            f"set num_threads=1\nosdi {settings.model_dir}/osdi/bsimcmg.osdi\n")
        self.runs = 0
        self.points = []

    def deck(self, name, lead):
        full_ramp = self.settings.slew_ps * 1e-12 / 0.8  # slew counts from 10 to 90 percent, as in the Liberty tables
        clock = (ramp(FIRST_EDGE, full_ramp, 0, self.supply) + ramp(FALLING_EDGE, full_ramp, self.supply, 0)
                 + ramp(TEST_EDGE, full_ramp, 0, self.supply))
        edge = ramp(TEST_EDGE - lead, full_ramp, 0, self.supply)
        input_node = EVENTS[self.event]["input"]
        end = TEST_EDGE + self.settings.window_ps * 1e-12
        nodes = " ".join(EVENTS[self.event]["nodes"][port] for port in self.ports)
        text = f"""{self.cell} {self.corner} {self.label} {lead:.17e} s before clock
.include "{self.settings.model_dir}/ngspice/7nm_{self.corner}.pm"
.include "cell.sp"
.temp {self.temperature}

* Tighter than the default reltol, which left steps of a few ps in the resolution curve
.options reltol=1e-4 {self.settings.spice_options}

* SUPPLY AND STIMULUS
vsupply vdd 0 {self.supply}
vclock clk 0 {source(clock)}
v{input_node} {input_node} 0 {source(edge)}

* CELL UNDER TEST
xcell {nodes} {self.cell}
cload qn 0 {self.settings.cell_loads.get(self.cell, self.settings.load_ff)}f

.tran 1p {end:.6e}
.control
set wr_singlescale
set numdgt=12
run
wrdata {name}.txt v(qn)
.endc
.end
"""
        path = self.folder / f"{name}.sp"
        path.write_text(text)
        return path, end

    def simulate(self, name, lead):
        if self.halted.is_set():
            raise CheckError(f"{self.cell} {self.corner} {self.label}: stopped after another job failed")
        deck, end = self.deck(name, lead)
        wave = self.folder / f"{name}.txt"
        if wave.exists():
            wave.unlink()
        try:
            result = subprocess.run([self.settings.ngspice, "-b", deck.name], cwd=self.folder,
                                    capture_output=True, text=True, timeout=self.settings.run_timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{deck}: ngspice ran past {self.settings.run_timeout} s")
        self.runs += 1
        log = result.stdout + result.stderr
        (self.folder / f"{name}.log").write_text(re.sub(r"(Reference value\s*:\s*\S+\s*)+", "", log))
        trouble = re.search(r"Timestep too small.*|simulation\(s\) aborted|^Error.*|doAnalyses.*", log, re.M)
        if result.returncode != 0 or trouble or not wave.exists():
            reason = trouble.group(0) if trouble else f"exit code {result.returncode}"
            raise CheckError(f"{deck}: did not converge ({reason.strip()})")
        try:
            table = numpy.loadtxt(wave, ndmin=2)
        except ValueError as error:
            raise CheckError(f"{wave}: unreadable waveform ({error})")
        if table.shape[0] < 10 or table.shape[1] < 2 or not numpy.all(numpy.isfinite(table)):
            raise CheckError(f"{wave}: empty or not finite")
        if table[-1, 0] < end * (1 - 1e-9):
            raise CheckError(f"{wave}: stops at {table[-1, 0]:.3e} s before {end:.3e} s")
        wave.unlink()
        return self.measure(table[:, 0], table[:, 1], wave)

    def measure(self, moments, output, wave):
        # QN is high from the first edge (data) or from the start (reset), and falls once
        # the clock captures D high
        before = output[(moments > FALLING_EDGE) & (moments < TEST_EDGE - 0.2 * (TEST_EDGE - FALLING_EDGE))]
        if before.size == 0 or before.min() < 0.9 * self.supply:
            raise CheckError(f"{wave}: QN is not high before the test edge")
        after = moments >= TEST_EDGE
        moments, output = moments[after], output[after]
        if output[0] < self.supply / 2:
            raise CheckError(f"{wave}: QN already low at the test edge")

        # The last half-supply crossing marks resolution. A metastable master can hold QN
        # on a plateau below half the supply (DFFASRHQNx1 at SS sat near 6 percent, after a
        # rising D or a RESETN release alike), and then only a late return to high on the
        # uncaptured side shows the resolution time.
        high = output >= self.supply / 2
        changes = numpy.nonzero(high[1:] != high[:-1])[0]
        crossings = []
        for index in changes:
            fraction = (output[index] - self.supply / 2) / (output[index] - output[index + 1])
            crossings.append(moments[index] + fraction * (moments[index + 1] - moments[index]) - TEST_EDGE)
        captured = not high[-1]
        return captured, (crossings[0] if crossings else None), (crossings[-1] if crossings else None)

    def run(self):
        started = time.time()
        name = f"{self.cell} {self.corner} {self.label}"
        captured, first, last = self.simulate("nominal", NOMINAL_LEAD)
        if not captured or first != last:
            raise CheckError(f"{name} {relative_to_clock(NOMINAL_LEAD)} is not captured cleanly")
        self.nominal = first

        # BISECTION ON THE CAPTURE BOUNDARY
        early, late = self.settings.sweep_from_ps * 1e-12, self.settings.sweep_to_ps * 1e-12
        if not self.simulate("bisect_early", early)[0]:
            raise CheckError(f"{name} {relative_to_clock(early)} is not captured, sweep never flips")
        if self.simulate("bisect_late", late)[0]:
            raise CheckError(f"{name} {relative_to_clock(late)} is still captured, sweep never flips")
        step = 0
        while early - late > self.settings.smallest_dt / 10:
            middle = 0.5 * (early + late)
            step += 1
            if self.simulate(f"bisect_{step:02d}", middle)[0]:
                early = middle
            else:
                late = middle
        self.boundary = 0.5 * (early + late)
        self.bracket = early - late

        # SWEEP TOWARD THE BOUNDARY
        # Both sides are simulated at each distance, since the output may show the late
        # resolution on one side only.
        exponent = math.log10(self.settings.largest_dt)
        while 10 ** exponent >= self.settings.smallest_dt * (1 - 1e-9):
            distance = 10 ** exponent
            index = len(self.points)
            captured_side = self.simulate(f"sweep_{index:02d}_early", self.boundary + distance)
            missed_side = self.simulate(f"sweep_{index:02d}_late", self.boundary - distance)
            self.points.append((distance, captured_side, missed_side))
            exponent -= self.settings.sweep_step
        self.seconds = time.time() - started

        rows = []
        for distance, captured_side, missed_side in self.points:
            rows.append([f"{distance:.3e}", captured_side[0], picoseconds(captured_side[2]),
                         missed_side[0], picoseconds(missed_side[2]), picoseconds(self.resolution(captured_side, missed_side))])
        write_csv(self.folder / "sweep.csv", ["dt_s", "early_captured", "early_last_crossing_ps",
                                              "late_captured", "late_last_crossing_ps", "resolution_ps"], rows)
        self.fit()

    @staticmethod
    def resolution(captured_side, missed_side):
        if not captured_side[0] or missed_side[0]:
            return None
        moments = [side[2] for side in (captured_side, missed_side) if side[2] is not None]
        return max(moments) if moments else None

    def resolved_points(self):
        # A side that lands in the wrong state is simulator noise and is skipped. Below the
        # floor, or once the resolution time stops growing, the simulator has lost the boundary.
        kept = []
        self.skipped = 0
        for distance, captured_side, missed_side in self.points:
            if distance < self.settings.fit_floor * (1 - 1e-9):
                break
            delay = self.resolution(captured_side, missed_side)
            if delay is None:
                self.skipped += 1
                continue
            if kept and delay <= kept[-1][1]:
                break
            kept.append((distance, delay))
        return kept

    def fit(self):
        used = [(distance, delay) for distance, delay in self.resolved_points() if distance <= self.settings.fit_below * (1 + 1e-9)]
        self.fit_points = used
        if len(used) < self.settings.min_points:
            raise CheckError(f"{self.cell} {self.corner} {self.label}: {len(used)} resolved points from {self.settings.fit_below:.0e} s "
                             f"down to {self.settings.fit_floor:.0e} s, {self.settings.min_points} needed "
                             f"(see {self.folder / 'sweep.csv'})")
        logarithm = numpy.log([distance for distance, _ in used])
        delays = numpy.array([delay for _, delay in used])
        # Theil-Sen line, so that one noisy point near the floor does not tilt the slope
        pairs = [(delays[j] - delays[i]) / (logarithm[j] - logarithm[i])
                 for i in range(len(used)) for j in range(i + 1, len(used))]
        slope = float(numpy.median(pairs))
        intercept = float(numpy.median(delays - slope * logarithm))
        predicted = slope * logarithm + intercept
        total = float(numpy.sum((delays - delays.mean()) ** 2))
        self.r2 = 1.0 - float(numpy.sum((delays - predicted) ** 2)) / total if total > 0 else 0.0
        self.tau = -slope
        self.intercept = intercept
        if self.tau <= 0 or self.r2 < self.settings.min_r2:
            raise CheckError(f"{self.cell} {self.corner} {self.label}: poor fit (tau {self.tau * 1e12:.3f} ps, R^2 {self.r2:.4f}, "
                             f"see {self.folder / 'sweep.csv'})")
        # Both sides of the boundary count, because the linearized latch is symmetric in dt
        self.window = 2.0 * math.exp((intercept - self.nominal) / self.tau)


# SLACK TABLE
def parse_cell_loads(values):
    loads = {}
    for value in values:
        cell, _, number = value.partition("=")
        try:
            loads[cell.strip()] = float(number)
        except ValueError:
            raise CheckError(f"--cell-load {value}: expected CELL=FEMTOFARADS")
        if not cell.strip() or loads[cell.strip()] <= 0:
            raise CheckError(f"--cell-load {value}: a cell and a positive load are needed")
    return loads


def parse_assignments(values):
    periods = {}
    for value in values:
        name, _, number = value.partition("=")
        try:
            periods[name.strip()] = float(number)
        except ValueError:
            raise CheckError(f"--clock-period {value}: expected NAME=PICOSECONDS")
        if periods[name.strip()] <= 0:
            raise CheckError(f"--clock-period {value}: period must be positive")
    if len(periods) != 2:
        raise CheckError(f"--clock-period names {len(periods)} clocks, the source rule needs exactly two")
    return periods


def read_slack(path, cells, corners, periods):
    rows = []
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")
    with handle:
        reader = csv.DictReader(handle)
        missing = [column for column in SLACK_COLUMNS if column not in (reader.fieldnames or [])]
        if missing:
            raise CheckError(f"{path}: missing column(s) {', '.join(missing)}")
        for row in reader:
            line = reader.line_num
            if None in row or any(row[column] is None or not row[column].strip() for column in SLACK_COLUMNS):
                raise CheckError(f"{path}:{line}: incomplete or overlong row")
            entry = {column: row[column].strip() for column in SLACK_COLUMNS}
            try:
                entry["period_ps"] = float(entry["period_ps"])
                entry["slack_ps"] = float(entry["slack_ps"])
            except ValueError:
                raise CheckError(f"{path}:{line}: period_ps or slack_ps is not a number")
            if not (math.isfinite(entry["period_ps"]) and entry["period_ps"] > 0 and math.isfinite(entry["slack_ps"])):
                raise CheckError(f"{path}:{line}: period_ps must be positive and slack_ps finite")
            entry["corner"] = FLOW_CORNERS.get(entry["corner"], entry["corner"])
            if entry["corner"] not in CORNERS:
                raise CheckError(f"{path}:{line}: corner {entry['corner']} is none of {', '.join(CORNERS)}")
            if entry["corner"] not in corners or (cells and entry["first_cell"] not in cells):
                raise CheckError(f"{path}:{line}: {entry['first_cell']} at {entry['corner']} is not characterized in this run")
            if not RESET_CELL.match(entry["first_cell"]) and entry["clock"] not in periods:
                raise CheckError(f"{path}:{line}: clock {entry['clock']} is none of {', '.join(periods)}")
            rows.append(entry)
    if not rows:
        raise CheckError(f"{path}: no rows")
    return rows


def mtbf_rows(slack_rows, results, periods, settings):
    table = []
    for row in slack_rows:
        event = "reset release" if RESET_CELL.match(row["first_cell"]) else "data"
        result = results[(row["first_cell"], row["corner"], event)]
        clock_frequency = 1e12 / row["period_ps"]
        if event == "reset release":
            data_frequency = 1.0 / (2.0 * settings.reset_length_ns * 1e-9)
            data_rule = f"reset, 1/(2 x {settings.reset_length_ns:g} ns)"
        else:
            source = next(name for name in periods if name != row["clock"])
            data_frequency = settings.data_factor * 1e12 / periods[source]
            data_rule = f"{settings.data_factor:g} x {source}"
        resolution = row["slack_ps"] * 1e-12
        log10_seconds = (resolution / result.tau / math.log(10)
                         - math.log10(result.window * clock_frequency * data_frequency))
        log10_years = log10_seconds - math.log10(SECONDS_PER_YEAR)
        table.append({
            "synchronizer": row["synchronizer"], "clock": row["clock"], "corner": row["corner"],
            "cell": row["first_cell"], "event": event, "tau_ps": result.tau * 1e12, "T0_ps": result.window * 1e12,
            "t_r_ps": row["slack_ps"], "f_clk_MHz": clock_frequency / 1e6, "f_data_MHz": data_frequency / 1e6,
            "data_rate": data_rule, "MTBF_years": power_of_ten(log10_years), "log10_MTBF_years": log10_years,
        })
    return table


def picoseconds(value):
    return "" if value is None else f"{value * 1e12:.4f}"


def power_of_ten(exponent):
    whole = math.floor(exponent)
    mantissa = 10 ** (exponent - whole)
    if mantissa >= 9.995:
        mantissa, whole = 1.0, whole + 1
    return f"{mantissa:.2f}e{whole:+d}"


# REPORT
def print_table(title, header, rows):
    widths = [max(len(str(name)), *(len(str(row[index])) for row in rows)) for index, name in enumerate(header)]
    print(f"\n{title}")
    print("  ".join(str(name).ljust(width) for name, width in zip(header, widths)))
    print("  ".join("-" * width for width in widths))
    for row in rows:
        print("  ".join(str(value).ljust(width) for value, width in zip(row, widths)))


def write_csv(path, header, rows):
    path.parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(header)
        writer.writerows(rows)


def main():
    parser = argparse.ArgumentParser(description="Metastability time constant and MTBF of the synchronizer flops from ngspice.")
    parser.add_argument("work", nargs="?", default=str(REPOSITORY / "build" / "mtbf"), help="folder for decks and results")
    parser.add_argument("--slack", required=True, help="CSV: synchronizer,first_cell,clock,corner,period_ps,slack_ps")
    parser.add_argument("--output", help="MTBF CSV (default WORK/mtbf.csv)")
    parser.add_argument("--cells", nargs="+", help="cells to characterize (default: the first stages in the slack file)")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--clock-period", action="append", metavar="NAME=PS",
                        help="period of each clock as a data source (default clk=833 pclk=10000)")
    parser.add_argument("--data-factor", type=float, default=0.5,
                        help="data toggle rate of a data synchronizer as a share of the other clock's frequency")
    parser.add_argument("--reset-length-ns", type=float, default=40.0,
                        help="minimum reset length; reset synchronizers toggle at 1/(2 x length)")
    parser.add_argument("--slew-ps", type=float, default=20.0, help="clock and data slew, 10 to 90 percent")
    parser.add_argument("--load-ff", type=float, default=1.0, help="capacitance on QN")
    parser.add_argument("--cell-load", action="append", metavar="CELL=FF",
                        help="capacitance on QN for one cell whose Liberty tables start above --load-ff")
    parser.add_argument("--window-ps", type=float, default=1000.0, help="simulated time after the test edge")
    parser.add_argument("--sweep-from-ps", type=float, default=300.0,
                        help="lead of the D or RESETN edge over the clock at the captured end of the bisection")
    parser.add_argument("--sweep-to-ps", type=float, default=-100.0,
                        help="lead at the missed end of the bisection (negative is after the clock)")
    parser.add_argument("--largest-dt", type=float, default=1e-11, help="first sweep distance from the boundary (s)")
    parser.add_argument("--smallest-dt", type=float, default=1e-20, help="last sweep distance from the boundary (s)")
    parser.add_argument("--sweep-step", type=float, default=0.5, help="sweep step in decades")
    parser.add_argument("--fit-below", type=float, default=1e-16, help="largest distance in the fit (s)")
    parser.add_argument("--fit-floor", type=float, default=1e-19, help="smallest distance in the fit (s)")
    parser.add_argument("--min-points", type=int, default=5)
    parser.add_argument("--min-r2", type=float, default=0.98)
    parser.add_argument("--jobs", type=int, default=4, help="parallel ngspice runs, at most 4")
    parser.add_argument("--run-timeout", type=float, default=300.0, help="seconds for one ngspice run")
    parser.add_argument("--ngspice", default="ngspice")
    parser.add_argument("--spice-options", default="", help="extra .options for every deck, such as method=gear")
    parser.add_argument("--netlist-dir", default="/opt/pdk/asap7/netlist")
    parser.add_argument("--model-dir", default="/opt/pdk/asap7/models")
    parser.add_argument("--liberty-dir", default="/opt/orfs/flow/platforms/asap7/lib/NLDM")
    settings = parser.parse_args()
    started = time.time()

    try:
        # INPUTS
        if not 1 <= settings.jobs <= 4:
            raise CheckError("--jobs must be between 1 and 4")
        if settings.sweep_from_ps <= settings.sweep_to_ps:
            raise CheckError("--sweep-from-ps must be larger than --sweep-to-ps")
        if shutil.which(settings.ngspice) is None:
            raise CheckError(f"ngspice not found ({settings.ngspice})")
        for required in [f"{settings.model_dir}/osdi/bsimcmg.osdi"] + [f"{settings.model_dir}/ngspice/7nm_{corner}.pm" for corner in settings.corners]:
            if not os.path.isfile(required):
                raise CheckError(f"missing model file {required}")
        periods = parse_assignments(settings.clock_period or ["clk=833", "pclk=10000"])
        settings.cell_loads = parse_cell_loads(settings.cell_load or [])
        slack_rows = read_slack(settings.slack, settings.cells, settings.corners, periods)
        if not settings.cells:
            settings.cells = sorted({row["first_cell"] for row in slack_rows})
        settings.work = str(Path(settings.work).resolve())

        netlists = {}
        for cell in settings.cells:
            path = os.path.join(settings.netlist_dir, f"asap7sc7p5t_28_{cell_flavour(cell)}.sp")
            if not os.path.isfile(path):
                raise CheckError(f"missing cell netlist {path}")
            ports, text = flatten_cell(path, cell)
            events = ["data", "reset release"] if RESET_CELL.match(cell) else ["data"]
            needed = {"qn", "clk"} | {EVENTS[event]["input"] for event in events}
            unknown = [port for port in ports if port not in DATA_NODES]
            if unknown or not needed <= set(ports):
                raise CheckError(f"{cell}: ports {' '.join(ports)} do not fit the testbench")
            netlists[cell] = (ports, text, events)

        liberty = {}
        for cell in settings.cells:
            for corner in settings.corners:
                name, cell_text = liberty_cell(settings.liberty_dir, cell, corner)
                delay = liberty_clock_to_output(name, cell, cell_text, settings.slew_ps,
                                                settings.cell_loads.get(cell, settings.load_ff))
                for event in netlists[cell][2]:
                    pin, lead_check, lag_check = EVENTS[event]["liberty"]
                    lead = liberty_constraint(name, cell, cell_text, pin, lead_check, settings.slew_ps)
                    lag = liberty_constraint(name, cell, cell_text, pin, lag_check, settings.slew_ps)
                    liberty[(cell, corner, event)] = (name, delay, lead, lag)

        # CHARACTERIZATION
        jobs = [Characterization(cell, corner, event, settings, netlists[cell][1], netlists[cell][0])
                for corner in settings.corners for cell in settings.cells for event in netlists[cell][2]]
        lock = threading.Lock()

        def characterize(job):
            job.run()
            with lock:
                print(f"{job.cell} {job.corner} {job.label}: tau {job.tau * 1e12:.3f} ps, {job.runs} runs in {job.seconds:.0f} s", flush=True)
            return job

        # Stop the other jobs at their next run once one fails, so that a bad setting is
        # reported in seconds rather than after the whole sweep.
        with ThreadPoolExecutor(max_workers=settings.jobs) as pool:
            futures = [pool.submit(characterize, job) for job in jobs]
            try:
                for future in as_completed(futures):
                    future.result()
            except BaseException:
                Characterization.halted.set()
                pool.shutdown(cancel_futures=True)
                raise
        results = {(job.cell, job.corner, job.event): job for job in jobs}

        # RESULTS
        loads = "".join(f" ({cell} {load:g} fF)" for cell, load in sorted(settings.cell_loads.items()))
        print(f"\nSettings: clock and input slew {settings.slew_ps:g} ps (10 to 90 percent), load on QN {settings.load_ff:g} fF{loads}, "
              f"kit netlists with extracted parasitics, resistors under {SHORT_BELOW_OHM:g} ohm merged. "
              "Data event: D rises with SE, SI low (SDFHx1) or SETN, RESETN high (DFFASRHQNx1). "
              "Reset release event (DFFASRHQNx1): D and SETN high, RESETN low from the start and rising. "
              "boundary_ps is the lead of that edge over the clock where capture flips, "
              "to be compared with the Liberty setup and hold or recovery and removal.")
        print(f"Fit: t_cq = t_0 - tau ln(dt), Theil-Sen, on resolved points with {settings.fit_floor:.0e} s <= dt <= {settings.fit_below:.0e} s, "
              "t_cq being the last half-supply crossing of QN on either side of the boundary. "
              "T_0 = 2 exp((t_0 - t_cq,nom)/tau), so that MTBF = exp(t_r/tau) / (T_0 f_clk f_data) "
              "with t_r counted beyond the nominal clock-to-output.")
        header = ["cell", "corner", "event", "vdd_V", "temp_C", "t_cq_spice_ps", "t_cq_liberty_ps", "liberty",
                  "boundary_ps", "liberty_check", "liberty_lead_ps", "liberty_lag_ps", "bracket_s", "tau_ps", "T0_ps",
                  "r2", "fit_points", "skipped", "dt_fit_s", "runs", "seconds"]
        rows = []
        for job in jobs:
            liberty_file, liberty_delay, liberty_lead, liberty_lag = liberty[(job.cell, job.corner, job.event)]
            checks = "/".join(check.split("_")[0] for check in EVENTS[job.event]["liberty"][1:])
            rows.append([job.cell, job.corner, job.event, f"{job.supply:.2f}", f"{job.temperature:g}", f"{job.nominal * 1e12:.2f}",
                         f"{liberty_delay:.2f}", liberty_file, f"{job.boundary * 1e12:.3f}", checks, f"{liberty_lead:.2f}",
                         f"{liberty_lag:.2f}", f"{job.bracket:.1e}", f"{job.tau * 1e12:.3f}",
                         f"{job.window * 1e12:.4g}", f"{job.r2:.5f}", len(job.fit_points), job.skipped,
                         f"{job.fit_points[0][0]:.0e}..{job.fit_points[-1][0]:.0e}", job.runs, f"{job.seconds:.0f}"])
        print_table("Characterization", header, rows)
        write_csv(Path(settings.work) / "characterization.csv", header, rows)

        print(f"\nData rates: {settings.data_factor:g} x the other clock for data synchronizers "
              f"({', '.join(f'{name} {period:g} ps' for name, period in periods.items())}), "
              f"1/(2 x {settings.reset_length_ns:g} ns) for reset synchronizers, which take tau and T_0 "
              "from the reset release event. t_r is the sign-off slack.")
        table = mtbf_rows(slack_rows, results, periods, settings)
        header = ["synchronizer", "clock", "corner", "cell", "event", "tau_ps", "T0_ps", "t_r_ps", "f_clk_MHz",
                  "f_data_MHz", "data_rate", "MTBF_years", "log10_MTBF_years"]
        rows = [[entry["synchronizer"], entry["clock"], entry["corner"], entry["cell"], entry["event"], f"{entry['tau_ps']:.3f}",
                 f"{entry['T0_ps']:.4g}", f"{entry['t_r_ps']:g}", f"{entry['f_clk_MHz']:.1f}",
                 f"{entry['f_data_MHz']:.1f}", entry["data_rate"], entry["MTBF_years"],
                 f"{entry['log10_MTBF_years']:.1f}"] for entry in table]
        print_table("MTBF", header, rows)
        output = Path(settings.output) if settings.output else Path(settings.work) / "mtbf.csv"
        write_csv(output, header, rows)
        print(f"\nWrote {output} and {Path(settings.work) / 'characterization.csv'} in {time.time() - started:.0f} s")
    except CheckError as error:
        print(f"synchronizer_mtbf: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
