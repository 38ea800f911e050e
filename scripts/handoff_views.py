#!/usr/bin/env python3
import argparse
import os
import re
import sys

WRITER = "{} and scripts/handoff_views.py (make handoff)"
EXCEPTIONS = ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path")
COMMENTED = EXCEPTIONS + ("set_case_analysis", "set_timing_derate")
OBJECTS = re.compile(r"get_(ports|pins|clocks|cells|lib_cells|nets)\s+(\{[^}]*\}|[^\]\s]+)")
OPTIONS = ("-from", "-to", "-through", "-rise_from", "-fall_from", "-rise_to", "-fall_to")


def fail(message):
    print(f"handoff_views: {message}", file=sys.stderr)
    sys.exit(1)


# CONSTRAINTS

def statements(text):
    """Joins continued lines; yields (comment lines above, statement, index of first line)."""
    comments = []
    lines = text.split("\n")
    index = 0
    while index < len(lines):
        start = index
        line = lines[index]
        while line.endswith("\\") and index + 1 < len(lines):
            index += 1
            line = line[:-1] + " " + lines[index].strip()
        index += 1
        stripped = line.strip()
        if stripped.startswith("#"):
            comments.append(stripped)
        elif not stripped:
            comments = []
        elif stripped.endswith("{"):
            continue
        else:
            yield comments, stripped, start
            comments = []


def objects(segment):
    found = set()
    for kind, names in OBJECTS.findall(segment):
        for name in names.strip("{}").split():
            found.add((kind, name))
    return frozenset(found)


def key(statement):
    words = statement.split()
    command = words[0]
    flags = frozenset(word for word in words if word in ("-setup", "-hold", "-ignore_clock_latency", "-rise", "-fall"))
    parts = {}
    current = None
    depth = 0
    for word in re.split(r"(\s+)", statement):
        if depth == 0 and word in OPTIONS:
            current = word
            parts[current] = ""
            continue
        if current:
            parts[current] += word
        depth += word.count("[") - word.count("]")
    ends = tuple(sorted((option, objects(segment)) for option, segment in parts.items()))
    value = None
    if command in ("set_max_delay", "set_min_delay", "set_multicycle_path", "set_case_analysis"):
        numbers = [word for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
        value = float(numbers[-1]) if command != "set_case_analysis" else numbers[0]
    return command, flags, ends, value


def comment_lines(comments):
    return [line for line in comments if not re.fullmatch(r"# [A-Z0-9 :,]+", line)]


def sdc(arguments):
    source = open(arguments.source).read()
    written = open(arguments.raw).read()

    reasons = []
    for comments, statement, _ in statements(source):
        command = statement.split()[0]
        if command in COMMENTED and comment_lines(comments):
            reasons.append((key(statement), comment_lines(comments), statement))

    def find(statement):
        command, flags, ends, value = key(statement)
        for number, ((source_command, source_flags, source_ends, source_value), comments, text) in enumerate(reasons):
            if command != source_command:
                continue
            if command == "set_timing_derate":
                if "get_lib_cells" in statement and "get_lib_cells" in text and flags == source_flags:
                    return number
                continue
            if command == "set_case_analysis":
                if value == source_value and objects(statement) <= objects(text):
                    return number
                continue
            if (flags, ends, value) == (source_flags, source_ends, source_value):
                return number
        return None

    constraints = "constraints/" + os.path.basename(arguments.source)
    output = [f"# Written by {WRITER.format('flow/handoff_sdc.tcl')} from {constraints}, {arguments.mode} mode, "
              f"{arguments.corner} corner."]
    lines = written.split("\n")
    last_exception = None
    last_reason = None
    position = 0
    for _, statement, start in statements(written):
        while position < start:
            if not lines[position].startswith("# generated-by"):
                output.append(lines[position])
            position += 1
        command = statement.split()[0]
        number = find(statement) if command in COMMENTED else None
        if command in EXCEPTIONS:
            if number is None:
                fail(f"no reason in {arguments.source} for: {statement}")
            comments = reasons[number][1]
            if comments[0].startswith("# As above"):
                earlier = [n for n in range(number) if reasons[n][0][0] in EXCEPTIONS]
                if not earlier or last_exception != earlier[-1]:
                    fail(f"'{comments[0]}' would not follow its exception in the written file")
            last_exception = number
        if number is not None and number != last_reason:
            output.extend(reasons[number][1])
        last_reason = number
        end = start + 1
        while lines[end - 1].endswith("\\"):
            end += 1
        output.extend(lines[start:end])
        position = end
    output.extend(line for line in lines[position:] if not line.startswith("# generated-by"))
    if arguments.mode == "func" and last_exception is None:
        fail("the written constraints hold no exception")
    open(arguments.out, "w").write("\n".join(output).rstrip("\n") + "\n")


# TIMING MODEL

def lib(arguments):
    text = open(arguments.raw).read()
    first, rest = text.split("\n", 1)
    if not first.startswith("/* generated-by"):
        fail(f"{arguments.raw}: unexpected first line {first!r}")
    open(arguments.out, "w").write(f"/* Written by {WRITER.format('flow/handoff.tcl')} from the final layout. */\n{rest}")


# ABSTRACT

def lef(arguments):
    text = open(arguments.raw).read()
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", text)
    width, height = float(size.group(1)), float(size.group(2))
    settings = dict(re.findall(r"^export\s+(HIF_BUMP_\w+)\s*=\s*([\d.]+)", open(arguments.config).read(), re.M))
    pitch, pad = float(settings["HIF_BUMP_PITCH"]), float(settings["HIF_BUMP_PAD"])

    pins = []
    for match in re.finditer(r"  PIN (\S+)\n(.*?)\n  END \1\n", text, re.S):
        pins.append((match.group(1), match.group(0)))
    body_start = text.index("  PIN ")
    obs_start = text.index("  OBS")
    head = text[:body_start]
    if not head.startswith("# generated-by"):
        fail(f"{arguments.raw}: unexpected first line")
    head = f"# Written by {WRITER.format('flow/handoff.tcl')} from the final layout.\n" + head.split("\n", 1)[1]

    # Supply pins are the bump pads alone. Their straps go to the M9 obstruction, so that the
    # top can reach a pad and never the strap beside it.
    supplies = {}
    columns = {}
    signal_text = []
    edges = {}
    for name, block in pins:
        use = re.search(r"USE (\w+) ;", block).group(1)
        rects = [tuple(map(float, r)) for r in re.findall(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", block)]
        layers = re.findall(r"LAYER (\w+) ;", block)
        if use == "SIGNAL":
            if len(rects) != 1 or len(layers) != 1:
                fail(f"signal pin {name} has {len(rects)} shapes")
            x0, y0, x1, y1 = rects[0]
            side = ("west" if x0 == 0 else "east" if x1 == width else "south" if y0 == 0
                    else "north" if y1 == height else None)
            if side is None:
                fail(f"signal pin {name} is not on the block's edge")
            edges[(side, layers[0])] = edges.get((side, layers[0]), 0) + 1
            signal_text.append(block)
            continue
        if set(layers) != {"M9"}:
            fail(f"supply pin {name} on {layers}")
        pads = []
        for x0, y0, x1, y1 in rects:
            columns.setdefault(round((x0 + x1) / 2, 3), []).append((x0, y0, x1, y1))
            if abs((y1 - y0) - pad) < 1e-6:
                pads.append((x0, y0, x1, y1))
        supplies[name] = (use, block, sorted(pads, key=lambda r: (r[0], r[1])))

    # Every pad must stand on the bump grid: VDD in even columns, VSS in odd, VDD_SNS on VDD sites.
    sites = {}
    for name, (use, block, pads) in supplies.items():
        for x0, y0, x1, y1 in pads:
            column = ((x0 + x1) / 2 - pitch / 2) / pitch
            row = ((y0 + y1) / 2 - pitch / 2) / pitch
            if abs(column - round(column)) > 1e-6 or abs(row - round(row)) > 1e-6:
                fail(f"{name} pad at {x0} {y0} is off the bump grid")
            expected = "VDD" if round(column) % 2 == 0 else "VSS"
            if name != expected and not (name == "VDD_SNS" and expected == "VDD"):
                fail(f"{name} pad in a {expected} column at {x0} {y0}")
            sites[(round(column), round(row))] = name
    all_columns = int((width - pitch / 2) // pitch) + 1
    all_rows = int((height - pitch / 2) // pitch) + 1
    missing = [(c, r) for c in range(all_columns) for r in range(all_rows) if (c, r) not in sites]
    if missing:
        fail(f"no pad at bump sites {missing}")

    supply_text = []
    for name in sorted(supplies):
        use, block, pads = supplies[name]
        rects = "\n".join(f"        RECT  {x0:g} {y0:g} {x1:g} {y1:g} ;" for x0, y0, x1, y1 in pads)
        supply_text.append(
            f"  PIN {name}\n    DIRECTION INOUT ;\n    USE {use} ;\n    PORT\n      LAYER M9 ;\n{rects}\n    END\n  END {name}\n")

    # Obstructions: M1 to M8 over the whole block as written, the sensor's keep-out within it,
    # and on M9 each strap column less its pads. Implant layers are left out.
    obs = text[obs_start:text.index("  END\n", obs_start)]
    layers = re.findall(r"LAYER (\S+) ;\n\s+RECT\s+([\d. ]+) ;", obs)
    obs_lines = ["  OBS"]
    for layer, rect in layers:
        if re.fullmatch(r"M[1-8]", layer):
            obs_lines += [f"    LAYER {layer} ;", f"     RECT  {rect} ;"]
    obs_lines.append("    LAYER M9 ;")
    for centre in sorted(columns):
        shapes = columns[centre]
        x0 = min(r[0] for r in shapes)
        x1 = max(r[2] for r in shapes)
        bottom = min(r[1] for r in shapes)
        top = max(r[3] for r in shapes)
        pads = sorted({(r[1], r[3]) for r in shapes if abs((r[3] - r[1]) - pad) < 1e-6})
        y = bottom
        for pad_bottom, pad_top in pads:
            if pad_bottom > y:
                obs_lines.append(f"     RECT  {x0:g} {y:g} {x1:g} {pad_bottom:g} ;")
            y = max(y, pad_top)
        if top > y:
            obs_lines.append(f"     RECT  {x0:g} {y:g} {x1:g} {top:g} ;")
    obs_lines.append("  END")

    tail = text[text.index("  END\n", obs_start) + len("  END\n"):]
    out = head + "".join(signal_text) + "".join(supply_text) + "\n".join(obs_lines) + "\n" + tail
    open(arguments.out, "w").write(out)

    for (side, layer), count in sorted(edges.items()):
        print(f"{side:6s} {layer}  {count} signal pins")
    for name in sorted(supplies):
        print(f"{name:7s} M9  {len(supplies[name][2])} pads")
    print("obstructions " + " ".join(layer for layer, _ in layers if re.fullmatch(r"M[1-8]", layer)) + " M9")


def main():
    parser = argparse.ArgumentParser()
    views = parser.add_subparsers(dest="view", required=True)
    constraints = views.add_parser("sdc")
    constraints.add_argument("--raw", required=True)
    constraints.add_argument("--source", required=True)
    constraints.add_argument("--mode", required=True)
    constraints.add_argument("--corner", required=True)
    constraints.add_argument("--out", required=True)
    model = views.add_parser("lib")
    model.add_argument("--raw", required=True)
    model.add_argument("--out", required=True)
    abstract = views.add_parser("lef")
    abstract.add_argument("--raw", required=True)
    abstract.add_argument("--out", required=True)
    abstract.add_argument("--config", required=True)
    arguments = parser.parse_args()
    {"sdc": sdc, "lib": lib, "lef": lef}[arguments.view](arguments)


if __name__ == "__main__":
    main()
