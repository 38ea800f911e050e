#!/usr/bin/env python3
import argparse
import collections
import json
import math
import re
import sys
import tomllib
from pathlib import Path


class InputError(Exception):
    pass


UNITS = ["u_stage", "u_window", "u_arbiter", "u_tlp", "u_completion", "u_regs"]
UNIT_NAMES = {
    "u_stage": "staging (u_stage)",
    "u_window": "retirement window (u_window)",
    "u_arbiter": "arbiter (u_arbiter)",
    "u_tlp": "TLP builder (u_tlp)",
    "u_completion": "completion (u_completion)",
    "u_regs": "registers (u_regs)",
    "reset": "reset synchronizers (u_core_reset, u_apb_reset)",
    "sensor": "sensor (u_sensor)",
    "clock": "clock tree",
    "spare": "spares (spare_*)",
    "unassigned": "no unit found",
}
PREFIX_UNITS = {unit: unit for unit in UNITS}
PREFIX_UNITS.update({"u_core_reset": "reset", "u_apb_reset": "reset", "u_sensor": "sensor"})

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
FLAVOUR_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")
FILL_CELLS = re.compile(r"^(DECAP|FILLER|TAPCELL)")
HOLD_BUFFER = re.compile(r"^hold\d+$|^eco_\w+_hold_\d+$")

CLASSES = ["flop", "clock", "logic", "hold", "spare"]
CLASS_NAMES = {
    "flop": "flops and latches",
    "clock": "clock tree cells",
    "logic": "logic",
    "hold": "hold buffers",
    "spare": "spares",
}

SLACK_BINS = [(-math.inf, 0.0), (0.0, 20.0), (20.0, 50.0), (50.0, 100.0), (100.0, 200.0),
              (200.0, 500.0), (500.0, math.inf)]
SLACK_BOUNDS = [20.0, 50.0, 100.0]


# ACTIVITY OF THE WORKLOAD
# Data lines give transitions per second and the static probability of a pin (inst.PIN) or port.
# The lines after them only apply the values, and are not read.
DATA_LINE = re.compile(r'^set "::so::activity\((?P<name>.+)\)" \{(?P<density>\S+) (?P<duty>\S+)\}$')


def tcl_unquote(text, where):
    name = []
    escaped = False
    for char in text:
        if escaped:
            name.append(char)
            escaped = False
        elif char == "\\":
            escaped = True
        elif char in "[$":
            raise InputError(f"{where}: unescaped {char!r} in a name")
        else:
            name.append(char)
    if escaped:
        raise InputError(f"{where}: name ends in a backslash")
    return "".join(name)


def read_activity(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: no activity file")
    activity = {}
    trailer = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{number}"
        if trailer or not line.strip() or line.startswith("#"):
            continue
        match = DATA_LINE.match(line)
        if match:
            name = tcl_unquote(match["name"], where)
            if any(char in name for char in "{}*?\\ "):
                raise InputError(f"{where}: name {name!r} cannot be looked up")
            try:
                density = float(match["density"])
                duty = float(match["duty"])
            except ValueError:
                raise InputError(f"{where}: unparsed values") from None
            if not (math.isfinite(density) and density >= 0 and 0 <= duty <= 1):
                raise InputError(f"{where}: values out of range")
            if name in activity:
                raise InputError(f"{where}: {name} given twice")
            activity[name] = (density, duty)
        elif line.startswith("foreach ") and activity:
            trailer = True
        else:
            raise InputError(f"{where}: unparsed line")
    if not activity:
        raise InputError(f"{path}: no data lines")
    return activity


def object_name(name):
    # inst.PIN: Liberty pin names hold no dot, so the last dot ends the instance name
    if "." in name:
        instance, pin = name.rsplit(".", 1)
        return "pin", f"{instance}/{pin}"
    return "port", name


def write_activity(activity, path, time_unit, title):
    groups = collections.defaultdict(lambda: {"pin": [], "port": []})
    for name, (density, duty) in activity.items():
        kind, sta_name = object_name(name)
        groups[(f"{density * time_unit:.6g}", f"{duty:.6g}")][kind].append(sta_name)
    lines = [f"# {title}"]
    for (density, duty), names in sorted(groups.items(), key=lambda item: (float(item[0][0]), float(item[0][1]))):
        ports = names["port"]
        if ports:
            # Output ports take no activity of their own, so their values are dropped quietly
            lines.append(f"set_power_activity -input_ports [get_ports {{{' '.join(ports)}}}] "
                         f"-density {density} -duty {duty}")
        pins = names["pin"]
        for start in range(0, len(pins), 2000):
            chunk = " ".join(pins[start:start + 2000])
            lines.append(f"set_power_activity -pins [get_pins {{{chunk}}}] -density {density} -duty {duty}")
    Path(path).write_text("\n".join(lines) + "\n")
    return len(groups)


# TABLES OF THE ROUTER
PIN_COLUMNS = ["instance", "cell", "pin", "direction", "net", "density", "duty", "origin", "slack_ps"]
CELL_COLUMNS = ["instance", "cell", "sequential", "clock_gate"]


def read_tsv(path, columns):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != columns:
        raise InputError(f"{path}:1: header is not {' '.join(columns)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise InputError(f"{path}:{number}: unparsed line")
        rows.append((number, fields))
    if not rows:
        raise InputError(f"{path}: no rows")
    return rows


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: unparsed number {text!r}") from None
    if not math.isfinite(value):
        raise InputError(f"{where}: number {text!r} out of range")
    return value


def read_pins(path):
    pins = []
    for line, fields in read_tsv(path, PIN_COLUMNS):
        where = f"{path}:{line}"
        instance, cell, pin, direction, net, density, duty, origin, slack = fields
        if direction not in ("input", "output", "bidirect", "tristate", "internal", "power", "ground"):
            raise InputError(f"{where}: unknown direction {direction}")
        slack_value = math.inf if slack == "INF" else number(slack, where)
        pins.append({"instance": instance, "cell": cell, "pin": pin, "direction": direction, "net": net,
                     "density": number(density, where), "duty": number(duty, where), "origin": origin,
                     "slack": slack_value})
    return pins


def read_cells(path):
    cells = {}
    for line, fields in read_tsv(path, CELL_COLUMNS):
        where = f"{path}:{line}"
        flags = fields[2:]
        if any(flag not in ("0", "1") for flag in flags):
            raise InputError(f"{where}: flags are not 0 or 1")
        if fields[0] in cells:
            raise InputError(f"{where}: {fields[0]} given twice")
        cells[fields[0]] = {"cell": fields[1], "sequential": flags[0] == "1", "clock_gate": flags[1] == "1"}
    return cells


def read_power(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: missing")
    try:
        entries = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: unparsed ({error})") from None
    if not isinstance(entries, list) or not entries:
        raise InputError(f"{path}: no instances")
    power = {}
    for index, entry in enumerate(entries):
        where = f"{path}: entry {index}"
        if not isinstance(entry, dict) or set(entry) != {"name", "internal", "switching", "leakage", "total"}:
            raise InputError(f"{where}: unparsed entry")
        values = []
        for key in ("internal", "switching", "leakage", "total"):
            value = entry[key]
            # Liberty's internal power tables may hold negative energies, so only the others are bounded
            if not isinstance(value, (int, float)) or not math.isfinite(value) or (value < 0 and key != "internal"):
                raise InputError(f"{where}: {key} is not a power")
            values.append(value * 1e3)
        if abs(sum(values[:3]) - values[3]) > 1e-4 * max(values[3], 1e-6):
            raise InputError(f"{where}: total is not the sum of its parts")
        # The report escapes brackets in instance names, the pin table does not
        name = entry["name"].replace("\\", "")
        if name in power:
            raise InputError(f"{where}: {name} given twice")
        power[name] = values[:3]
    return power


def read_macro_power(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: missing")
    try:
        limits = tomllib.loads(path.read_text())
        macro_mw = limits["power"]["macro_mw"]
    except (tomllib.TOMLDecodeError, KeyError) as error:
        raise InputError(f"{path}: no [power] macro_mw ({error})") from None
    return {cell: float(value) for cell, value in macro_mw.items()}


# STRUCTURE
class Design:
    def __init__(self, pins, cells, macro_power):
        self.cells = cells
        self.macro_power = macro_power
        self.pins = pins
        self.net_loads = collections.defaultdict(list)
        self.net_drivers = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        for pin in pins:
            instance = pin["instance"]
            if instance and instance not in cells:
                raise InputError(f"pin {instance}/{pin['pin']} of a cell that the cell table lacks")
            if not pin["net"] or pin["direction"] in ("power", "ground"):
                continue
            if instance:
                if pin["direction"] == "input":
                    self.net_loads[pin["net"]].append(instance)
                    self.inputs[instance].append(pin["net"])
                else:
                    self.net_drivers[pin["net"]].append(instance)
                    self.outputs[instance].append(pin["net"])
        self.find_clock_network()
        self.classify()
        self.assign_units()

    def is_macro(self, instance):
        return self.cells[instance]["cell"] in self.macro_power

    def find_clock_network(self):
        # From the clock ports through every cell that is not a register or macro. Nets after a
        # clock gate are gated, the others run free.
        starts = [pin["net"] for pin in self.pins
                  if not pin["instance"] and pin["direction"] == "input" and pin["origin"] == "clock" and pin["net"]]
        if not starts:
            raise InputError("no clock port in the pin table")
        self.clock_ports = sorted(pin["pin"] for pin in self.pins
                                  if not pin["instance"] and pin["direction"] == "input" and pin["origin"] == "clock")
        self.clock_nets = {net: False for net in starts}
        self.clock_cells = set()
        frontier = list(starts)
        while frontier:
            net = frontier.pop()
            gated = self.clock_nets[net]
            for instance in self.net_loads[net]:
                cell = self.cells[instance]
                if self.is_macro(instance) or (cell["sequential"] and not cell["clock_gate"]):
                    continue
                self.clock_cells.add(instance)
                for output in self.outputs[instance]:
                    if output not in self.clock_nets:
                        self.clock_nets[output] = gated or cell["clock_gate"]
                        frontier.append(output)

    def classify(self):
        self.kind = {}
        for instance, cell in self.cells.items():
            name = cell["cell"]
            if name in self.macro_power:
                kind = "macro"
            elif FILL_CELLS.match(name):
                kind = "fill"
            elif instance.startswith("spare_"):
                kind = "spare"
            elif instance in self.clock_cells or instance.startswith("clockgate$"):
                # Synthesis leaves a tie cell beside each clock gate (clockgate$_N_M)
                kind = "clock"
            elif HOLD_BUFFER.match(instance):
                kind = "hold"
            elif cell["sequential"]:
                kind = "flop"
            else:
                kind = "logic"
            self.kind[instance] = kind

    def assign_units(self):
        # A unit prefix names the unit. A cell without one takes the unit that most of the cells it
        # drives have, and failing that the unit that most of its drivers have, repeated until
        # nothing changes. Clock tree cells and spares are units of their own and give no vote.
        self.unit = {}
        self.unit_rule = {}
        for instance, kind in self.kind.items():
            if kind == "fill":
                continue
            prefix = instance.split(".", 1)[0]
            if kind == "clock":
                self.unit[instance] = "clock"
            elif kind == "spare":
                self.unit[instance] = "spare"
            elif "." in instance and prefix in PREFIX_UNITS:
                self.unit[instance] = PREFIX_UNITS[prefix]
            else:
                continue
            self.unit_rule[instance] = "name"
        open_cells = [instance for instance, kind in self.kind.items() if kind != "fill" and instance not in self.unit]

        def neighbours_by_loads(instance):
            return [load for net in self.outputs[instance] for load in self.net_loads[net]]

        def neighbours_by_drivers(instance):
            return [driver for net in self.inputs[instance] for driver in self.net_drivers[net]]

        for rule, neighbours in (("loads", neighbours_by_loads), ("drivers", neighbours_by_drivers)):
            changed = True
            while changed:
                changed = False
                votes_by_cell = {}
                for instance in open_cells:
                    if instance in self.unit:
                        continue
                    votes = collections.Counter(self.unit[other] for other in neighbours(instance)
                                                if self.unit.get(other) not in (None, "clock", "spare"))
                    if votes:
                        best = max(votes.values())
                        votes_by_cell[instance] = min(unit for unit, count in votes.items() if count == best)
                for instance, unit in votes_by_cell.items():
                    self.unit[instance] = unit
                    self.unit_rule[instance] = rule
                    changed = True
        for instance in open_cells:
            if instance not in self.unit:
                self.unit[instance] = "unassigned"
                self.unit_rule[instance] = "none"


def flavour(cell, macro_power):
    if cell in macro_power:
        return "macro"
    match = FLAVOUR_SUFFIX.search(cell)
    return FLAVOURS[match.group(1)] if match else "other"


# IDLE ACTIVITY
# Clocks run at their rate up to the clock gates and the register and SRAM clock pins behind them.
# Every other pin is held: gated clocks low, data at the static probability of the workload.
def idle_activity(activity, design):
    free_nets = {net for net, gated in design.clock_nets.items() if not gated}
    pin_nets = {}
    for pin in design.pins:
        key = f"{pin['instance']}.{pin['pin']}" if pin["instance"] else pin["pin"]
        pin_nets[key] = pin["net"]
    idle = {}
    for name, (density, duty) in activity.items():
        if name not in pin_nets:
            raise InputError(f"{name} of the activity is not in the pin table")
        net = pin_nets[name]
        if net in free_nets or name in design.clock_ports:
            idle[name] = (density, duty)
        elif net in design.clock_nets:
            idle[name] = (0.0, 0.0)
        else:
            idle[name] = (0.0, duty)
    return idle


def command_idle(arguments):
    activity = read_activity(arguments.activity)
    design = Design(read_pins(arguments.pins), read_cells(arguments.cells), read_macro_power(arguments.limits))
    idle = idle_activity(activity, design)
    running = sum(1 for value in idle.values() if value[0] > 0)
    free = sum(1 for gated in design.clock_nets.values() if not gated)
    gated = len(design.clock_nets) - free
    groups = write_activity(idle, arguments.out, arguments.time_unit,
                            f"idle activity: the clocks of {arguments.activity} on {free} free-running clock "
                            f"nets, all else held")
    print(f"idle: {running} pins and ports keep their clock, {gated} gated clock nets held low, "
          f"{len(idle) - running} held, in {groups} groups")


def command_activity(arguments):
    activity = read_activity(arguments.activity)
    groups = write_activity(activity, arguments.out, arguments.time_unit,
                            f"workload activity from {arguments.activity}, density per {arguments.time_unit:g} s")
    pins = sum(1 for name in activity if "." in name)
    print(f"activity: {pins} pins and {len(activity) - pins} ports in {groups} groups of equal values")


# CHECKS OF A RUN
def check_annotation(pins, activity, label):
    # Every pin of a cell and every input port must carry the activity given, or the clock's rate
    # where the timer puts it on the clock network
    failures = []
    names = {f"{pin['instance']}.{pin['pin']}" if pin["instance"] else pin["pin"] for pin in pins}
    missing = [name for name in activity if name not in names]
    if missing:
        failures.append(f"{label}: {len(missing)} pins of the activity are not in the pin table, first {missing[0]}")
    for pin in pins:
        if pin["direction"] in ("power", "ground") or (not pin["instance"] and pin["direction"] != "input"):
            continue
        key = f"{pin['instance']}.{pin['pin']}" if pin["instance"] else pin["pin"]
        if pin["origin"] == "clock":
            continue
        if pin["origin"] != "user":
            failures.append(f"{label}: {key} has {pin['origin']} activity")
            continue
        expected = activity.get(key)
        if expected is None:
            failures.append(f"{label}: {key} is not in the activity")
        elif abs(pin["density"] - expected[0]) > 1e-4 * max(expected[0], 1.0):
            failures.append(f"{label}: {key} toggles {pin['density']:.6g}/s, the activity says {expected[0]:.6g}/s")
    return failures


# REPORT
def add(target, values):
    for index, value in enumerate(values):
        target[index] += value


def table(title, header, rows, note=None):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = [title, "=" * len(title), ""]
    separator = "  ".join("-" * width for width in widths)
    lines.append(separator)
    lines.append("  ".join(str(cell).ljust(width) if column == 0 else str(cell).rjust(width)
                           for column, (cell, width) in enumerate(zip(header, widths))))
    lines.append(separator)
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) if column == 0 else str(cell).rjust(width)
                               for column, (cell, width) in enumerate(zip(row, widths))))
    lines.append(separator)
    if note:
        lines.append("")
        lines.extend(note)
    lines.append("")
    return "\n".join(lines) + "\n"


def power_rows(sums, order, names, cells, total):
    rows = []
    for key in order:
        if key not in sums:
            continue
        internal, switching, leakage, fixed = sums[key]
        whole = internal + switching + leakage + fixed
        rows.append([names.get(key, key), cells[key], f"{internal:.3f}", f"{switching:.3f}", f"{leakage:.3f}",
                     f"{fixed:.3f}", f"{whole:.3f}", f"{100 * whole / total:.1f}"])
    return rows


def breakdown(design, power, label):
    groups = collections.defaultdict(lambda: [0.0] * 4)
    units = collections.defaultdict(lambda: [0.0] * 4)
    group_cells = collections.Counter()
    unit_cells = collections.Counter()
    for instance, values in power.items():
        kind = design.kind.get(instance)
        if kind is None:
            raise InputError(f"{label}: power of {instance}, which the cell table lacks")
        if kind == "fill":
            if sum(values) > 0:
                raise InputError(f"{label}: fill cell {instance} draws power")
            continue
        cell = design.cells[instance]["cell"]
        fixed = design.macro_power.get(cell, 0.0)
        group = cell if kind == "macro" else kind
        add(groups[group], values + [fixed])
        group_cells[group] += 1
        if kind == "macro" and cell == "hif_sensor":
            unit = "sensor"
        elif kind == "macro":
            unit = PREFIX_UNITS.get(instance.split(".", 1)[0], "unassigned")
        else:
            unit = design.unit[instance]
        add(units[unit], values + [fixed])
        unit_cells[unit] += 1
    total = sum(sum(values) for values in groups.values())
    return groups, group_cells, units, unit_cells, total


GROUP_NAMES = {
    "clock": "clock network with its gates",
    "flop": "registers",
    "logic": "combinational logic",
    "hold": "hold buffers",
    "spare": "spares",
    "fakeram_256x128": "SRAM 256x128",
    "fakeram7_256x32": "SRAM 256x32",
    "fakeram7_64x256": "SRAM 64x256",
    "hif_sensor": "sensor",
}
GROUP_ORDER = ["clock", "flop", "logic", "hold", "spare", "fakeram_256x128", "fakeram7_256x32",
               "fakeram7_64x256", "hif_sensor"]
UNIT_ORDER = UNITS + ["reset", "sensor", "clock", "spare", "unassigned"]
POWER_HEADER = ["", "cells", "internal", "switching", "leakage", "fixed", "total mW", "share %"]


def power_tables(design, power, label, title, run):
    groups, group_cells, units, unit_cells, total = breakdown(design, power, label)
    fixed_note = [f"Run {run}. Fixed: the specification's flat power per macro (signoff [power] macro_mw), "
                  "added to the SRAMs and the sensor as sign-off does. Figures of the SRAMs and the sensor "
                  "rest on their abstract models and are estimates."]
    text = table(f"{title} by group, TT (mW)", POWER_HEADER,
                 power_rows(groups, GROUP_ORDER, GROUP_NAMES, group_cells, total)
                 + [["total", sum(group_cells.values()), *[f"{sum(v[i] for v in groups.values()):.3f}" for i in range(4)],
                     f"{total:.3f}", "100.0"]], fixed_note)
    rule_counts = collections.Counter(design.unit_rule[instance] for instance in design.unit_rule
                                      if design.kind[instance] != "macro")
    unit_note = [f"Run {run}. Unit of a cell: its name prefix ({rule_counts['name']} cells); for cells "
                 f"without one, the unit most of the cells that it drives belong to ({rule_counts['loads']}), "
                 f"else the unit most of its drivers belong to ({rule_counts['drivers']}); "
                 f"{rule_counts['none']} cells found no unit. SRAMs count with their unit, fixed power included."]
    text += table(f"{title} by unit, TT (mW)", POWER_HEADER,
                  power_rows(units, UNIT_ORDER, UNIT_NAMES, unit_cells, total), unit_note)
    return text, groups, total


def leakage_tables(design, leakage_by_corner, default_ss, run):
    header = ["", "cells"] + [f"{corner} uW" for corner in leakage_by_corner]
    by_flavour = collections.defaultdict(lambda: [0.0] * len(leakage_by_corner))
    by_class = collections.defaultdict(lambda: [0.0] * len(leakage_by_corner))
    flavour_cells = collections.Counter()
    class_cells = collections.Counter()
    macro = [0.0] * len(leakage_by_corner)
    for instance, kind in design.kind.items():
        if kind == "fill":
            continue
        cell = design.cells[instance]["cell"]
        values = []
        for corner, power in leakage_by_corner.items():
            if instance not in power:
                raise InputError(f"{corner}: no power of {instance}")
            values.append(power[instance][2] * 1e3)
        if kind == "macro":
            add(macro, values)
            continue
        add(by_flavour[flavour(cell, design.macro_power)], values)
        flavour_cells[flavour(cell, design.macro_power)] += 1
        add(by_class[kind], values)
        class_cells[kind] += 1
    total = [sum(values[i] for values in by_class.values()) for i in range(len(leakage_by_corner))]
    rows = [[flavour_name, flavour_cells[flavour_name], *[f"{value:.1f}" for value in by_flavour[flavour_name]]]
            for flavour_name in ["LVT", "RVT", "SLVT", "other"] if flavour_name in by_flavour or flavour_name == "RVT"]
    rows.append(["standard cells", sum(flavour_cells.values()), *[f"{value:.1f}" for value in total]])
    note = [f"Run {run}, leakage under the workload's static probabilities. SRAMs and sensor, not in the "
            f"rows (estimate): " + ", ".join(f"{corner} {value:.1f} uW" for corner, value in zip(leakage_by_corner, macro)) + "."]
    note.append(f"At SS with the timer's default activity, as the flow's leakage report: "
                f"{default_ss:.1f} uW of standard cells.")
    text = table("Cell leakage by flavour", header, rows, note)
    rows = [[CLASS_NAMES[kind], class_cells[kind], *[f"{value:.1f}" for value in by_class[kind]]] for kind in CLASSES]
    rows.append(["standard cells", sum(class_cells.values()), *[f"{value:.1f}" for value in total]])
    text += table("Cell leakage by class", header, rows, [f"Run {run}."])
    first = next(iter(leakage_by_corner))
    flavours = ["LVT", "RVT", "SLVT"]
    rows = []
    for kind in CLASSES + ["all"]:
        members = [instance for instance, member_kind in design.kind.items()
                   if member_kind not in ("fill", "macro") and (kind == "all" or member_kind == kind)]
        row = [CLASS_NAMES.get(kind, "standard cells")]
        for flavour_name in flavours:
            chosen = [instance for instance in members
                      if flavour(design.cells[instance]["cell"], design.macro_power) == flavour_name]
            leakage = sum(leakage_by_corner[first][instance][2] * 1e3 for instance in chosen)
            row += [len(chosen), f"{leakage:.1f}"]
        rows.append(row)
    header = [""] + [f"{name} {column}" for name in flavours for column in ("cells", "uW")]
    text += table(f"Cell leakage by class and flavour, {first}", header, rows, [f"Run {run}."])
    return text, total


def slack_table(design, pins_ss, leakage_ss, run):
    worst = collections.defaultdict(lambda: math.inf)
    for pin in pins_ss:
        if pin["instance"]:
            worst[pin["instance"]] = min(worst[pin["instance"]], pin["slack"])
    cells = [(instance, worst[instance], leakage_ss[instance][2] * 1e3, kind)
             for instance, kind in design.kind.items() if kind not in ("fill", "macro")]
    total_leakage = sum(item[2] for item in cells)
    data_cells = [item for item in cells if item[3] != "clock"]

    def describe(label, members):
        leakage = sum(item[2] for item in members)
        swappable = sum(item[2] for item in members
                        if flavour(design.cells[item[0]]["cell"], design.macro_power) in ("LVT", "SLVT"))
        return [label, len(members), f"{100 * len(members) / len(cells):.1f}", f"{leakage:.1f}",
                f"{100 * leakage / total_leakage:.1f}", f"{swappable:.1f}"]

    rows = []
    for low, high in SLACK_BINS:
        members = [item for item in data_cells if low <= item[1] < high]
        if low == -math.inf:
            label = f"below {high:g}"
        elif high == math.inf:
            label = f"{low:g} and above"
        else:
            label = f"{low:g} to {high:g}"
        rows.append(describe(label, members))
    rows.append(describe("no timed path", [item for item in data_cells if item[1] == math.inf]))
    rows.append(describe("clock tree cells, not binned", [item for item in cells if item[3] == "clock"]))
    rows.append(describe("standard cells", cells))
    header = ["worst setup slack at SS, ps", "cells", "cells %", "SS leakage uW", "leakage %", "of it LVT and SLVT uW"]
    text = table("Worst setup slack of each cell, SS, function mode", header, rows,
                 [f"Run {run}. A cell's slack is the least of its pins' worst setup slack. Clock tree cells "
                  "carry the slack of the paths that they clock at both ends, so they are shown apart. "
                  "Shares are of all standard cells."])
    rows = [describe(f"above {bound:g}", [item for item in data_cells if item[1] > bound]) for bound in SLACK_BOUNDS]
    text += table("Cells other than the clock tree with setup slack to spare, SS", header, rows,
                  [f"Run {run}. Cells with no timed path are counted as above every bound."])
    worst_cell = min(cells, key=lambda item: item[1])
    return text, worst_cell


def command_report(arguments):
    folder = Path(arguments.folder)
    macro_power = read_macro_power(arguments.limits)
    run = arguments.run
    failures = []

    # sign-off's figure first, so that a missing report stops the run before the long reads
    signoff_path = Path(arguments.signoff_report)
    if not signoff_path.is_file():
        raise InputError(f"{signoff_path}: missing")
    try:
        signoff_mw = float(json.loads(signoff_path.read_text())["figures"]["power_mw"])
    except (json.JSONDecodeError, KeyError, TypeError, ValueError) as error:
        raise InputError(f"{signoff_path}: no figures.power_mw ({error})") from None

    workload = read_activity(arguments.activity)
    pins_tt = read_pins(folder / "pins_TT_workload.tsv")
    design = Design(pins_tt, read_cells(folder / "cells_TT_workload.tsv"), macro_power)
    failures += check_annotation(pins_tt, workload, "TT workload")

    idle_pins = read_pins(folder / "pins_TT_idle.tsv")
    failures += check_annotation(idle_pins, idle_activity(workload, design), "TT idle")
    busy = [pin for pin in idle_pins if pin["origin"] == "user" and pin["density"] > 0
            and not (pin["net"] in design.clock_nets and not design.clock_nets[pin["net"]])
            and pin["pin"] not in design.clock_ports]
    if busy:
        failures.append(f"TT idle: {len(busy)} pins off the free-running clock nets toggle, "
                        f"first {busy[0]['instance']}/{busy[0]['pin']}")

    pins_ss = read_pins(folder / "pins_SS_workload.tsv")
    for label, other in (("TT idle", idle_pins), ("SS workload", pins_ss)):
        if [(pin["instance"], pin["pin"]) for pin in other] != [(pin["instance"], pin["pin"]) for pin in pins_tt]:
            failures.append(f"{label}: the pins differ from those of the TT workload run")

    power = {case: read_power(folder / f"power_{case}.json")
             for case in ("TT_workload", "TT_idle", "SS_workload", "FF_workload")}
    default_power = read_power(folder / "power_SS_default.json")
    default_ss = sum(values[2] * 1e3 for instance, values in default_power.items()
                     if design.kind.get(instance) not in ("macro", "fill", None))
    for case, values in list(power.items()) + [("SS_default", default_power)]:
        if set(values) != set(design.cells):
            failures.append(f"{case}: the cells differ from those of the TT workload run")
    if failures:
        for failure in failures[:20]:
            print(f"FAIL {failure}")
        if len(failures) > 20:
            print(f"FAIL and {len(failures) - 20} more")
        return 1

    report = []
    workload_text, workload_groups, workload_total = power_tables(design, power["TT_workload"], "TT workload",
                                                                  "Workload power", run)
    idle_text, idle_groups, idle_total = power_tables(design, power["TT_idle"], "TT idle",
                                                      "Idle power (estimate)", run)
    difference = 100 * (workload_total - signoff_mw) / signoff_mw
    summary = [f"Power breakdown of {arguments.level}, run {run}", "",
               f"workload power at TT: {workload_total:.3f} mW, sign-off {signoff_mw:.3f} mW, "
               f"difference {difference:+.2f}% (limit 2%)",
               f"idle power at TT (estimate): {idle_total:.3f} mW",
               f"clock ports: {' '.join(design.clock_ports)}; clock tree cells: "
               f"{sum(1 for kind in design.kind.values() if kind == 'clock')}; clock nets: "
               f"{sum(1 for gated in design.clock_nets.values() if not gated)} free-running, "
               f"{sum(1 for gated in design.clock_nets.values() if gated)} gated", ""]
    report.append("\n".join(summary) + "\n")
    report.append(workload_text)
    report.append(idle_text)

    leakage_text, leakage_total = leakage_tables(design, {"SS": power["SS_workload"], "TT": power["TT_workload"],
                                                          "FF": power["FF_workload"]}, default_ss, run)
    report.append(leakage_text)
    slack_text, worst_cell = slack_table(design, pins_ss, power["SS_workload"], run)
    report.append(slack_text)

    rows = []
    for label, groups, total in (("workload", workload_groups, workload_total), ("idle", idle_groups, idle_total)):
        ranked = sorted(groups.items(), key=lambda item: -sum(item[1]))[:3]
        for rank, (group, values) in enumerate(ranked, 1):
            rows.append([f"{label} {rank}", GROUP_NAMES[group], f"{sum(values):.3f}", f"{100 * sum(values) / total:.1f}"])
    report.append(table("Largest contributors, TT", ["", "group", "mW", "share %"], rows, [f"Run {run}."]))

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "breakdown.txt").write_text("\n".join(report))
    print(f"workload power at TT: {workload_total:.3f} mW; sign-off: {signoff_mw:.3f} mW; "
          f"difference {difference:+.2f}%")
    print(f"idle power at TT (estimate): {idle_total:.3f} mW")
    print(f"cell leakage SS, TT, FF: {leakage_total[0]:.1f}, {leakage_total[1]:.1f}, {leakage_total[2]:.1f} uW "
          f"(SS with default activity {default_ss:.1f} uW)")
    print(f"worst setup slack at SS: {worst_cell[1]:.2f} ps ({worst_cell[0]})")
    print(f"wrote {out / 'breakdown.txt'}")
    status = 0
    if abs(difference) > arguments.tolerance:
        print(f"FAIL workload power differs from sign-off's by {difference:+.2f}%, over {arguments.tolerance}%")
        status = 1
    # The bound is held on the default-activity figure, the basis of the earlier releases' leakage
    if arguments.max_leakage_ss is not None:
        if default_ss > arguments.max_leakage_ss:
            print(f"FAIL cell leakage at SS {default_ss:.1f} uW, above {arguments.max_leakage_ss:g} uW")
            status = 1
        else:
            print(f"pass: cell leakage at SS {default_ss:.1f} uW, at most {arguments.max_leakage_ss:g} uW")
    return status


def main():
    parser = argparse.ArgumentParser(description="Power breakdown of a final layout")
    commands = parser.add_subparsers(dest="command", required=True)

    activity = commands.add_parser("activity", help="workload activity as set_power_activity commands")
    activity.add_argument("--activity", required=True)
    activity.add_argument("--time-unit", type=float, default=1e-12, help="library time unit in seconds")
    activity.add_argument("--out", required=True)
    activity.set_defaults(handler=command_activity)

    idle = commands.add_parser("idle", help="idle activity from the workload's and the TT run's tables")
    idle.add_argument("--activity", required=True)
    idle.add_argument("--pins", required=True)
    idle.add_argument("--cells", required=True)
    idle.add_argument("--limits", required=True)
    idle.add_argument("--time-unit", type=float, default=1e-12, help="library time unit in seconds")
    idle.add_argument("--out", required=True)
    idle.set_defaults(handler=command_idle)

    report = commands.add_parser("report", help="breakdown tables from the router's tables")
    report.add_argument("--folder", required=True)
    report.add_argument("--activity", required=True)
    report.add_argument("--limits", required=True)
    report.add_argument("--signoff-report", required=True)
    report.add_argument("--level", required=True)
    report.add_argument("--run", required=True)
    report.add_argument("--tolerance", type=float, default=2.0, help="percent")
    report.add_argument("--max-leakage-ss", type=float, help="highest cell leakage at SS, default activity, in uW")
    report.add_argument("--out", required=True)
    report.set_defaults(handler=command_report)

    arguments = parser.parse_args()
    try:
        return arguments.handler(arguments) or 0
    except InputError as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
