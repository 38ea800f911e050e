#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)")
SCAN_FLOP = re.compile(r"^SDF[HL]")
FLOP = re.compile(r"^(DFF|SDF)")
ROUTING_LAYERS = [f"M{level}" for level in range(1, 8)]


# SETTINGS
def read_settings(paths):
    settings = {}
    for path in paths:
        for line in Path(path).read_text().splitlines():
            match = re.match(r"^\s*(?:override\s+)?(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[?:]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
            if re.match(r"^\s*-?include\s", line) and "HIF_OUTLINE" in settings:
                outline = settings["HIF_OUTLINE"].replace("$(HIF_FLOW_DIR)", str(Path(path).parent))
                settings.update(read_settings([outline]))
    return settings


# LIBRARY VIEWS
def read_lefs(paths):
    sizes, outputs, inputs = {}, defaultdict(set), defaultdict(set)
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "INPUT":
                inputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return sizes, outputs, inputs


def netlist_masters(path, known):
    masters = defaultdict(int)
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    for match in pattern.finditer(Path(path).read_text()):
        if match.group(1) in known:
            masters[match.group(1)] += 1
    return masters


# DEF
def unescape(name):
    return name.replace("\\", "")


class Layout:
    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.wires = []
        section = None
        for statement in self.statements(Path(path).read_text()):
            words = statement.split()
            if not words:
                continue
            head = words[0]
            if head in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS", "VIAS"):
                section = head
                continue
            if head == "END":
                section = None
                continue
            if head == "UNITS":
                self.units = float(words[3])
            elif head == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", statement)]
                self.die = tuple(value / self.units for value in numbers[:4])
            elif head == "-" and section == "COMPONENTS":
                self.read_component(words)
            elif head == "-" and section == "PINS":
                self.read_pin(words)
            elif head == "-" and section == "BLOCKAGES":
                self.read_blockage(words)
            elif head == "-" and section == "NETS":
                self.read_net(statement, words)

    @staticmethod
    def statements(text):
        text = re.sub(r"#[^\n]*", "", text)
        text = re.sub(r"^(\s*END\s+\w+)\s*$", r"\1 ;", text, flags=re.M)
        return text.split(";")

    def point(self, words, index):
        return float(words[index + 1]) / self.units, float(words[index + 2]) / self.units

    def read_component(self, words):
        name, master = unescape(words[1]), words[2]
        status = place = orient = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                status = word
                place = self.point(words, index + 1)
                orient = words[index + 5]
        self.components[name] = {"master": master, "status": status, "place": place, "orient": orient}

    def read_pin(self, words):
        name = unescape(words[1])
        layer = shape = place = None
        for index, word in enumerate(words):
            if word == "LAYER" and layer is None:
                layer = words[index + 1]
                low = self.point(words, index + 2)
                high = self.point(words, index + 6)
                shape = (low, high)
            elif word in ("PLACED", "FIXED", "COVER") and place is None:
                place = self.point(words, index + 1)
        self.pins[name] = {"layer": layer, "place": place, "shape": shape,
                           "use": words[words.index("USE") + 1] if "USE" in words else "SIGNAL",
                           "direction": words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None}

    def read_blockage(self, words):
        kind = "PLACEMENT" if words[1] == "PLACEMENT" else words[2]
        numbers = [int(value) for value in re.findall(r"-?\d+", " ".join(words[words.index("RECT"):]))]
        box = tuple(value / self.units for value in numbers[:4])
        self.blockages.append({"kind": kind, "box": box, "except_pg": "EXCEPTPGNET" in words})

    def read_net(self, statement, words):
        name = unescape(words[1])
        terms = []
        for match in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0]):
            owner, pin = unescape(match.group(1)), unescape(match.group(2))
            terms.append(("PIN", pin) if owner == "PIN" else (owner, pin))
        self.nets[name] = terms
        routed = re.search(r"\+\s*ROUTED(.*)", statement, re.S)
        if routed:
            for segment in re.split(r"\bNEW\b", routed.group(1)):
                tokens = segment.split()
                if not tokens:
                    continue
                layer = tokens[0]
                segment = re.sub(r"RECT\s*\([^)]*\)", "", segment)
                points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", segment)
                self.wires.append((name, layer, points))


# CHECKS
class Checker:
    def __init__(self, layout, settings, sizes, outputs, inputs):
        self.layout = layout
        self.settings = settings
        self.sizes = sizes
        self.outputs = outputs
        self.inputs = inputs
        self.misses = []
        self.notes = []

    def miss(self, text):
        self.misses.append(text)

    def numbers(self, key):
        return [float(value) for value in self.settings[key].split()]

    def macros(self):
        return {name: item for name, item in self.layout.components.items()
                if item["master"] in self.sizes and self.sizes[item["master"]][1] > 0.3}

    def box(self, name):
        item = self.layout.components[name]
        width, height = self.sizes[item["master"]]
        if item["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = item["place"]
        return (x, y, x + width, y + height)

    def utilization(self, netlist):
        die = self.numbers("DIE_AREA")
        core = self.numbers("CORE_AREA")
        if self.layout.die is None or any(abs(a - b) > 0.002 for a, b in zip(self.layout.die, die)):
            self.miss(f"die {self.layout.die} is not the outline of the settings {tuple(die)}")
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        if netlist:
            masters = netlist_masters(netlist, self.sizes)
        else:
            masters = defaultdict(int)
            for item in self.layout.components.values():
                if item["master"] in self.sizes and not item["master"].startswith(("TAPCELL", "FILLER", "DECAP")):
                    masters[item["master"]] += 1
        cells = sum(count * self.sizes[m][0] * self.sizes[m][1] for m, count in masters.items()
                    if self.sizes[m][1] < 0.3)
        macros = sum(self.sizes[item["master"]][0] * self.sizes[item["master"]][1] for item in self.macros().values())
        taps = sum(self.sizes[item["master"]][0] * self.sizes[item["master"]][1]
                   for item in self.layout.components.values() if item["master"].startswith("TAPCELL"))
        start = (cells + taps + macros) / core_area
        placed = sum(self.sizes[item["master"]][0] * self.sizes[item["master"]][1]
                     for item in self.layout.components.values()
                     if item["master"] in self.sizes and not item["master"].startswith(("FILLER", "DECAP")))
        self.notes.append(f"utilization: {start:.1%} at the start (netlist cells {cells:.0f}, taps {taps:.0f},"
                          f" macros {macros:.0f} um2 over {core_area:.0f} um2), {placed / core_area:.1%} placed")
        target = float(self.settings.get("HIF_UTILIZATION", "0.46"))
        if abs(start - target) > 0.01:
            self.miss(f"starting utilization {start:.1%} is not {target:.0%}")

    def sensor(self):
        sensors = [name for name, item in self.layout.components.items() if item["master"] == "hif_sensor"]
        if len(sensors) != 1:
            self.miss(f"{len(sensors)} sensors in the layout")
            return
        x1, y1, x2, y2 = self.box(sensors[0])
        halo = float(self.settings["HIF_SENSOR_HALO"])
        first, last = self.numbers("HIF_SENSOR_THIRD")
        die_width = self.layout.die[2] - self.layout.die[0]
        if x1 - halo < first * die_width - 1e-3 or x2 + halo > last * die_width + 1e-3:
            self.miss(f"sensor with its keep-out ({x1 - halo:.1f} to {x2 + halo:.1f} um) leaves the middle third"
                      f" ({first * die_width:.1f} to {last * die_width:.1f} um)")
        keepout = (x1 - halo, y1 - halo, x2 + halo, y2 + halo)
        covered = any(b["kind"] == "PLACEMENT" and contains(b["box"], keepout) for b in self.layout.blockages)
        if not covered:
            self.miss("no placement blockage covers the sensor's 5 um keep-out")
        intruders = [name for name, item in self.layout.components.items()
                     if name != sensors[0] and item["place"] and item["master"] in self.sizes
                     and overlaps(self.box(name), keepout)]
        if intruders:
            self.miss(f"{len(intruders)} instances in the sensor keep-out, such as {intruders[0]}")
        # The flow drops routing blockages in its last step, so a routed layout is judged by its
        # wires alone.
        pin_strip = 0.5
        routed = any(layer in ROUTING_LAYERS for _, layer, _ in self.layout.wires)
        for layer in ROUTING_LAYERS:
            needed = (x1, y1, x2, y2 - pin_strip)
            if not routed and not any(b["kind"] == layer and contains(b["box"], needed) for b in self.layout.blockages):
                self.miss(f"no routing blockage on {layer} over the sensor")
        sensor_nets = {net for net, terms in self.layout.nets.items() if any(t[0] == sensors[0] for t in terms)}
        for net, layer, points in self.layout.wires:
            if layer not in ROUTING_LAYERS:
                continue
            for box in segment_boxes(points, self.layout.units):
                over = overlaps(box, (x1, y1, x2, y2))
                into_pin = net in sensor_nets and box[1] >= y2 - pin_strip - 1e-3
                if over and not into_pin:
                    self.miss(f"signal wire of {net} on {layer} crosses the sensor")
                    break

    def macro_orientation(self):
        channel = float(self.settings["HIF_CHANNEL"])
        macros = {name: item for name, item in self.macros().items() if item["master"].startswith("fakeram")}
        for name, item in macros.items():
            if item["orient"] not in ("N", "FN"):
                self.miss(f"macro {name} has orientation {item['orient']}, not R0 or MY")
                continue
            box = self.box(name)
            facing_west = item["orient"] == "N"
            for other, other_item in macros.items():
                if other == name:
                    continue
                neighbour = self.box(other)
                if neighbour[1] >= box[3] or neighbour[3] <= box[1]:
                    continue
                gap = box[0] - neighbour[2] if facing_west else neighbour[0] - box[2]
                if -1e-3 < gap < channel - 0.05:
                    self.miss(f"pins of {name} face {other} across {gap:.2f} um, less than the {channel} um channel")

    def pins(self, order_dir):
        die = self.layout.die
        split = self.numbers("HIF_LANE_SPLIT")
        core = self.numbers("CORE_AREA")
        width = core[2] - core[0]
        west_end, east_start = core[0] + split[0] * width, core[0] + split[1] * width
        slot = (west_end - core[0]) / 32.0
        sides = {}
        for name, pin in self.layout.pins.items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            if pin["place"] is None:
                self.miss(f"pin {name} is not placed")
                continue
            x, y = pin["place"]
            if pin["layer"] not in ROUTING_LAYERS:
                self.miss(f"pin {name} is on {pin['layer']}, outside M1 to M7")
            distances = {"north": die[3] - y, "south": y - die[1], "east": die[2] - x, "west": x - die[0]}
            sides[name] = min(distances, key=distances.get)

        for edge in ("north", "south"):
            order = [line.strip() for line in (Path(order_dir) / f"{edge}.txt").read_text().splitlines()
                     if line.strip() and not line.startswith("#")]
            previous = None
            missing = [name for name in order if name not in sides]
            if missing:
                self.miss(f"{len(missing)} pins of the {edge} order are missing, such as {missing[0]}")
            for name in order:
                if name not in sides:
                    continue
                if sides[name] != edge:
                    self.miss(f"pin {name} is on the {sides[name]} edge, not {edge}")
                x = self.layout.pins[name]["place"][0]
                if previous is not None and x <= previous[1]:
                    self.miss(f"pin {name} breaks the {edge} order after {previous[0]}")
                previous = (name, x)
            lanes = defaultdict(list)
            for name in order:
                lane = byte_lane(name)
                if name in self.layout.pins and lane is not None:
                    lanes[lane].append(self.layout.pins[name]["place"][0])
            for lane, xs in lanes.items():
                start = core[0] + lane * slot if lane < 32 else east_start + (lane - 32) * slot
                if min(xs) < start - 0.1 or max(xs) > start + slot + 0.1:
                    self.miss(f"{edge} pins of byte {lane} leave its slot {start:.1f} to {start + slot:.1f} um")
        for name in ("clk", "rst_n"):
            middle = (die[0] + die[2]) / 2
            if name in self.layout.pins and abs(self.layout.pins[name]["place"][0] - middle) > 0.05 * (die[2] - die[0]):
                self.miss(f"{name} is not at the middle of the south edge")
        for name, side in sides.items():
            if re.match(r"^(apb_|pclk$|presetn$|sensor_alarm$)", name) and side != "east":
                self.miss(f"pin {name} is on the {side} edge, not east")
            if re.match(r"^(scan_|test_mode$)", name) and side != "west":
                self.miss(f"pin {name} is on the {side} edge, not west")
            if re.match(r"^(pkt_)", name) and side != "north":
                self.miss(f"pin {name} is on the {side} edge, not north")
            if re.match(r"^(tx_|fc_|clk$|rst_n$)", name) and side != "south":
                self.miss(f"pin {name} is on the {side} edge, not south")
        for name in sides:
            lane = byte_lane(name)
            if lane is None and re.match(r"^(pkt_|tx_)", name):
                x = self.layout.pins[name]["place"][0]
                if not west_end - 0.1 <= x <= east_start + 0.1:
                    self.miss(f"sideband pin {name} at {x:.1f} um is not above the cluster")

    def routing_layers(self):
        low, high = self.settings.get("MIN_ROUTING_LAYER"), self.settings.get("MAX_ROUTING_LAYER")
        for key, layer in (("MIN_ROUTING_LAYER", low), ("MAX_ROUTING_LAYER", high)):
            if layer not in ROUTING_LAYERS:
                self.miss(f"{key} is {layer}, outside M1 to M7")
        for net, layer, points in self.layout.wires:
            if layer not in ROUTING_LAYERS:
                self.miss(f"signal net {net} is routed on {layer}")
                break

    def scan(self):
        layout = self.layout
        driver = {}
        loads = defaultdict(list)
        pin_net = {}
        for net, terms in layout.nets.items():
            for owner, pin in terms:
                pin_net[(owner, pin)] = net
                if owner == "PIN":
                    if layout.pins.get(pin, {}).get("direction") == "INPUT":
                        driver[net] = ("PIN", pin)
                    continue
                if pin in self.outputs.get(layout.components.get(owner, {}).get("master", ""), ()):
                    driver[net] = (owner, pin)
                else:
                    loads[net].append((owner, pin))

        def master_of(name):
            return layout.components.get(name, {}).get("master", "")

        def clock_port(cell):
            net = pin_net.get((cell, "CLK"))
            for _ in range(64):
                owner, pin = driver.get(net, (None, None))
                if owner is None or owner == "PIN":
                    return pin
                master = master_of(owner)
                if master.startswith("ICG"):
                    net = pin_net.get((owner, "CLK"))
                elif REPEATER.match(master):
                    net = pin_net.get((owner, "A"))
                else:
                    return None
            return None

        # The first stage of a synchronizer takes its data, through at most a few gates, from
        # a flop of another clock.
        def first_stage(cell):
            own = clock_port(cell)
            pending, seen = [(pin_net.get((cell, "D")), 3)], set()
            while pending:
                net, depth = pending.pop()
                if net is None or net in seen:
                    continue
                seen.add(net)
                owner = driver.get(net, (None, None))[0]
                if owner is None or owner == "PIN":
                    continue
                if FLOP.match(master_of(owner)):
                    if clock_port(owner) != own:
                        return True
                elif depth > 0:
                    for pin in self.inputs.get(master_of(owner), ()):
                        pending.append((pin_net.get((owner, pin)), depth - 1))
            return False

        def fanout(net):
            pending, seen, cells, ports = [net], set(), [], []
            while pending:
                current = pending.pop()
                if current is None or current in seen:
                    continue
                seen.add(current)
                ports += [pin for owner, pin in layout.nets.get(current, []) if owner == "PIN"]
                for owner, pin in loads.get(current, []):
                    master = master_of(owner)
                    if pin == "SI" or (pin == "D" and master.startswith("DLL")):
                        cells.append(owner)
                    elif REPEATER.match(master) and pin == "A":
                        pending.append(pin_net.get((owner, "Y")))
            return cells, ports

        count = int(self.settings["HIF_SCAN_CHAINS"])
        flops = {name for name, item in layout.components.items() if FLOP.match(item["master"])}
        plain = [name for name in flops if not SCAN_FLOP.match(master_of(name)) and "ASR" not in master_of(name)]
        if plain:
            self.miss(f"{len(plain)} flops without scan, such as {plain[0]}")
        chained = set()
        lengths = []
        for chain in range(count):
            net = pin_net.get(("PIN", f"scan_in[{chain}]"))
            members, latch = [], None
            while net is not None:
                cells, ports = fanout(net)
                if len(cells) != 1:
                    if cells:
                        self.miss(f"scan chain {chain} forks after {members[-1] if members else 'its input'}")
                    break
                cell = cells[0]
                if cell in chained:
                    self.miss(f"scan chain {chain} meets {cell} a second time")
                    break
                chained.add(cell)
                if not SCAN_FLOP.match(master_of(cell)):
                    latch = cell
                    net = pin_net.get((cell, "Q"))
                    continue
                if members and clock_port(members[-1]) != clock_port(cell):
                    if latch is None:
                        self.miss(f"scan chain {chain} passes from {members[-1]} to {cell} without a lockup latch")
                    elif clock_port(latch) != clock_port(members[-1]):
                        self.miss(f"lockup latch {latch} is not on the clock of {members[-1]}")
                elif latch is not None:
                    self.miss(f"lockup latch {latch} stands between flops of one clock")
                latch = None
                members.append(cell)
                net = pin_net.get((cell, "QN"))
            end = fanout(net)[1] if net else []
            if f"scan_out[{chain}]" not in end:
                self.miss(f"scan chain {chain} does not end at scan_out[{chain}]")
            if members and first_stage(members[-1]):
                self.miss(f"scan chain {chain} ends on synchronizer stage {members[-1]}")
            lengths.append(len(members))
        scan_flops = {name for name in flops if SCAN_FLOP.match(master_of(name))}

        # An unused spare flop stays out of the chains: D, SE and SI tied, QN open
        def tied(cell, pin):
            owner = driver.get(pin_net.get((cell, pin)), (None, None))[0]
            return owner not in (None, "PIN") and master_of(owner).startswith("TIE")

        spares = {name for name in scan_flops - chained
                  if all(tied(name, pin) for pin in ("D", "SE", "SI")) and not loads.get(pin_net.get((name, "QN")))}
        if spares:
            self.notes.append(f"scan: {len(spares)} unused spare flops, tied and out of the chains")
        loose = scan_flops - chained - spares
        if loose:
            self.miss(f"{len(loose)} scan flops on no chain, such as {sorted(loose)[0]}")
        if lengths and min(lengths) > 0:
            spread = (max(lengths) - min(lengths)) / min(lengths)
            self.notes.append(f"scan: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops"
                              f" ({spread:.1%} apart), {len(scan_flops)} scan flops")
            if spread > 0.10:
                self.miss(f"scan chains differ by {spread:.1%}, more than 10%")
        else:
            self.miss("a scan chain is empty")


def byte_lane(name):
    match = re.match(r"^(pkt_data|tx_data)\[(\d+)\]$", name)
    if match:
        return int(match.group(2)) // 8
    match = re.match(r"^tx_strb\[(\d+)\]$", name)
    return int(match.group(1)) if match else None


def contains(outer, inner):
    return (outer[0] <= inner[0] + 1e-3 and outer[1] <= inner[1] + 1e-3
            and outer[2] >= inner[2] - 1e-3 and outer[3] >= inner[3] - 1e-3)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def segment_boxes(points, units):
    boxes, last = [], None
    for x, y in points:
        x = last[0] if x == "*" else int(x) / units
        y = last[1] if y == "*" else int(y) / units
        if last is not None:
            boxes.append((min(x, last[0]), min(y, last[1]), max(x, last[0]), max(y, last[1])))
        last = (x, y)
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--netlist", help="synthesized netlist for the starting utilization; default the placed cells")
    parser.add_argument("--pins", help="folder of the pin order files; default beside the config")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--outline", help="outline settings in place of the committed ones")
    args = parser.parse_args()

    settings = read_settings([args.config])
    if args.outline:
        settings.update(read_settings([args.outline]))
    sizes, outputs, inputs = read_lefs(args.lef)
    layout = Layout(args.def_path)
    checker = Checker(layout, settings, sizes, outputs, inputs)
    checker.utilization(args.netlist)
    checker.routing_layers()
    checker.sensor()
    checker.macro_orientation()
    checker.pins(args.pins or Path(args.config).parent / "pins")
    checker.scan()

    for note in checker.notes:
        print(note)
    for miss in checker.misses[:40]:
        print(f"MISS {miss}")
    if len(checker.misses) > 40:
        print(f"MISS and {len(checker.misses) - 40} more")
    print(f"floorplan check: {len(checker.misses)} misses")
    return 1 if checker.misses else 0


if __name__ == "__main__":
    sys.exit(main())
