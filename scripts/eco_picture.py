import re

import pya

# GROUPS
# The ECO's cells by the name that the ECO script gives them, and the wires of the nets it routed
# again. The slew repair buffers carry the router's own names. groups picks the ECO.
GROUP_SETS = {
    "function_mask": [
        (r"eco_fmask_(nor_|decode|paddr|setup)", "address decode and remap", "#6a3d9a"),
        (r"eco_fmask_read_|eco_fmask_core_(qn_buffer|inv)", "FMASK read select", "#1b7a3a"),
        (r"u_regs\.|u_completion\.function_mask", "new flops", "#d9480f"),
        (r"eco_", "mask, search and request terms", "#c2185b"),
        (r".*", "slew repair buffers on long new nets", "#2f5fb3"),
    ],
    "spares": [
        (r"spare_.*_flop_", "spare flops", "#d9480f"),
        (r"spare_.*_tielo_", "tie-low cells", "#888888"),
        (r"spare_", "spare gates and tie-high cells", "#2f5fb3"),
    ],
    "alarm_enable": [
        (r"spare_.*_flop_", "enable flop", "#d9480f"),
        (r"spare_grid_south_", "SENSOR_CTRL word decode", "#6a3d9a"),
        (r"spare_grid_north_", "write data buffer", "#1b7a3a"),
        (r"spare_", "enable, alarm and read gates", "#c2185b"),
    ],
}
GROUPS = GROUP_SETS[globals().get("groups", "function_mask")]
FONT_FAMILY = "DejaVu Sans"
WIDTH = int(globals().get("width", 1600))


def read_macros(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["CLASS"]:
                if words[1] != "BLOCK":
                    name = None
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


def read_report(path):
    cells = {}
    nets = set()
    for line in open(path):
        words = line.split()
        if words[:1] in (["cell"], ["spare"]):
            cells[words[1]] = words[2]
        elif words[:1] in (["rerouted"], ["routed"]):
            nets.add(words[1])
    if not cells or not nets:
        raise RuntimeError("eco_picture: no cells or nets in %s" % path)
    return cells, nets


def read_def(path, cells, nets, sizes):
    units = 1000.0
    die = None
    macros = []
    placed = {}
    wires = {}
    section = None
    statement = ""
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)[^)]*\)")
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
            die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif line.startswith(("COMPONENTS ", "NETS ")):
            section = line.split()[0]
        elif line.startswith("END "):
            section = None
        elif section:
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            words = statement.split()
            text, statement = statement, ""
            if section == "COMPONENTS" and len(words) > 2:
                found = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", text)
                if not found:
                    continue
                x, y = float(found.group(1)) / units, float(found.group(2)) / units
                if words[2] in sizes:
                    width, height = sizes[words[2]]
                    if found.group(3) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    macros.append((x, y, x + width, y + height))
                elif words[1] in cells:
                    placed[words[1]] = (x, y)
            elif section == "NETS" and len(words) > 1 and words[1] in nets:
                segments = []
                routed = re.sub(r"RECT\s*\([^)]*\)", "", text)
                for part in re.split(r"\bNEW\b|\+\s*ROUTED", routed)[1:]:
                    previous = None
                    for found in point.finditer(part):
                        x = previous[0] if found.group(1) == "*" else float(found.group(1)) / units
                        y = previous[1] if found.group(2) == "*" else float(found.group(2)) / units
                        if previous is not None:
                            segments.append((previous, (x, y)))
                        previous = (x, y)
                wires[words[1]] = segments
    missing = sorted(set(cells) - set(placed))
    if die is None or missing:
        raise RuntimeError("eco_picture: %s lacks the die or cells %s" % (path, ", ".join(missing[:5])))
    return die, macros, placed, wires


cells, nets = read_report(report_file)
die, macros, placed, wires = read_def(def_file, cells, nets, read_macros(lef_files.split()))

# PICTURE
margin = 40
scale = (WIDTH - 2 * margin) / (die[2] - die[0])
height = int(round(2 * margin + 40 + (die[3] - die[1]) * scale))


def px(x):
    return margin + (x - die[0]) * scale


def py(y):
    return margin + (die[3] - y) * scale


image = pya.QImage(WIDTH, height, pya.QImage.Format_RGB32)
image.fill(pya.QColor("#ffffff"))
painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing, True)
painter.setPen(pya.QPen(pya.QColor("#444444")))
painter.setBrush(pya.QBrush(pya.QColor("#fafafa")))
painter.drawRect(pya.QRectF(px(die[0]), py(die[3]), (die[2] - die[0]) * scale, (die[3] - die[1]) * scale))
painter.setBrush(pya.QBrush(pya.QColor("#dddddd")))
for box in macros:
    painter.drawRect(pya.QRectF(px(box[0]), py(box[3]), (box[2] - box[0]) * scale, (box[3] - box[1]) * scale))

# Rerouted wires, then the cells on top of them
wire_pen = pya.QPen(pya.QColor(120, 120, 120, 170))
wire_pen.setWidthF(1.0)
painter.setPen(wire_pen)
for segments in wires.values():
    for (x0, y0), (x1, y1) in segments:
        painter.drawLine(pya.QLineF(px(x0), py(y0), px(x1), py(y1)))

counts = {}
for name, (x, y) in placed.items():
    for pattern, label, colour in GROUPS:
        if re.match(pattern, name):
            break
    counts[label] = counts.get(label, 0) + 1
    painter.setPen(pya.QPen(pya.QColor("#000000")))
    painter.setBrush(pya.QBrush(pya.QColor(colour)))
    painter.drawEllipse(pya.QPointF(px(x), py(y)), 4.0, 4.0)

# Key
font = pya.QFont(FONT_FAMILY)
font.setPixelSize(13)
painter.setFont(font)
cursor = px(die[0])
key_y = py(die[1]) + 26
for pattern, label, colour in GROUPS:
    if label not in counts:
        continue
    painter.setPen(pya.QPen(pya.QColor("#000000")))
    painter.setBrush(pya.QBrush(pya.QColor(colour)))
    painter.drawEllipse(pya.QPointF(cursor + 5, key_y), 5.0, 5.0)
    text = "%s (%d)" % (label, counts[label])
    painter.setPen(pya.QPen(pya.QColor("#222222")))
    painter.drawText(pya.QPointF(cursor + 14, key_y + 5), text)
    cursor += 14 + pya.QFontMetrics(font).horizontalAdvance(text) + 22
text = "grey: %d rerouted nets" % len(wires)
painter.setPen(pya.QPen(pya.QColor("#222222")))
painter.drawText(pya.QPointF(cursor, key_y + 5), text)
painter.end()
if not image.save(image_file):
    raise RuntimeError("eco_picture: cannot write %s" % image_file)
print("eco_picture: %d cells, %d nets with wires, %s" % (len(placed), len(wires), image_file))
