import math
import re

import pya

# UNITS AND BUSES
# Macros are found by instance name and pins by name. The box label goes inside each macro
# where it fits, and a group label stands above each cluster of a group.
UNITS = [
    (r"u_buffer_b(?P<bank>\d)_m(?P<group>\d)", "bank {bank}", "buffer lane group {group}", "#cfe2f3", "#2f6ea5"),
    (r"u_desc_m\d", "descriptors", None, "#fbe0b8", "#b86e00"),
    (r"u_window_m(?P<index>\d)", "{index}", "retirement window", "#c9eadb", "#1d7a55"),
    (r"u_entry_m\d", "completions", None, "#e8d2e6", "#8a3c7f"),
    (r"u_msix", "MSI-X table", None, "#f3ecb0", "#857400"),
]
SENSOR_FILL = "#d9480f"
OTHER_MACRO = ("#e4e4e4", "#555555")

BUSES = [
    (r"pkt_.*", "packet core channel", "pkt_*", "#2f5fb3"),
    (r"tx_.*", "controller transmit port", "tx_*", "#1b7a3a"),
    (r"fc_.*", "credit return", "fc_*", "#b5651d"),
    (r"clk|rst_n", "core clock and reset", "clk, rst_n", "#222222"),
    (r"apb_.*|pclk|presetn", "APB", "apb_*, pclk, presetn", "#6a3d9a"),
    (r"sensor_alarm", "sensor_alarm", "", SENSOR_FILL),
    (r"scan_.*|test_mode", "scan", "scan_*, test_mode", "#c2185b"),
]
OTHER_BUS = ("other", "", "#888888")

DENSITY_RGB = 0x8a9099
DENSITY_ALPHA = 130
FONT_FAMILY = "DejaVu Sans"


# LEF: SIZE, CLASS AND SIGNAL PIN SIDE OF EVERY MACRO
def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        pin_use = None
        for line in open(path):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0), "pins": []}
            elif name is None:
                continue
            elif words[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin_use = "SIGNAL"
            elif words[0] == "USE" and pin_use is not None:
                pin_use = words[1]
            elif words[0] == "RECT" and pin_use in ("SIGNAL", "CLOCK"):
                masters[name]["pins"].append(tuple(float(value) for value in words[1:5]))
            elif words[0] == "OBS" or (words[0] == "END" and len(words) > 1 and words[1] == name):
                pin_use = None
    return masters


def pin_side(master, tolerance=0.1):
    width, height = master["size"]
    touching = {"W": 0, "E": 0, "S": 0, "N": 0}
    for x0, y0, x1, y1 in master["pins"]:
        touching["W"] += x0 < tolerance
        touching["E"] += x1 > width - tolerance
        touching["S"] += y0 < tolerance
        touching["N"] += y1 > height - tolerance
    side = max(touching, key=touching.get)
    return side if touching[side] > len(master["pins"]) / 2 else None


# DEF: DIE, COMPONENTS AND PINS
def def_statements(path, section):
    inside = False
    statement = []
    for line in open(path):
        if not inside:
            if line.startswith(section + " "):
                inside = True
            continue
        if line.startswith("END " + section):
            return
        statement.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(statement)
            statement = []


def read_def(path):
    units = 1000.0
    die = None
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
            die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            break

    components = []
    placement = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    halo = re.compile(r"\+\s*HALO\s+(?:SOFT\s+)?(\d+)\s+(\d+)\s+(\d+)\s+(\d+)")
    for statement in def_statements(path, "COMPONENTS"):
        words = statement.split()
        found = placement.search(statement)
        if len(words) < 3 or not found:
            continue
        keep_out = halo.search(statement)
        components.append({
            "name": words[1],
            "master": words[2],
            "x": float(found.group(1)) / units,
            "y": float(found.group(2)) / units,
            "orient": found.group(3),
            "halo": tuple(float(value) / units for value in keep_out.groups()) if keep_out else None,
        })

    pins = []
    for statement in def_statements(path, "PINS"):
        words = statement.split()
        use = re.search(r"\+\s*USE\s+(\w+)", statement)
        found = placement.search(statement)
        if not found or (use and use.group(1) in ("POWER", "GROUND")):
            continue
        pins.append((words[1], float(found.group(1)) / units, float(found.group(2)) / units))
    return die, components, pins


# PLACED GEOMETRY
def transform(orient, x, y):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orient]


def placed_box(component, local_box):
    width, height = component["size"]
    corners = [transform(component["orient"], x, y) for x, y in ((0, 0), (width, height))]
    shift_x = component["x"] - min(x for x, _ in corners)
    shift_y = component["y"] - min(y for _, y in corners)
    points = [transform(component["orient"], x, y) for x, y in
              ((local_box[0], local_box[1]), (local_box[2], local_box[3]))]
    xs = [x + shift_x for x, _ in points]
    ys = [y + shift_y for _, y in points]
    return (min(xs), min(ys), max(xs), max(ys))


def placed_side(component, side):
    width, height = component["size"]
    middle = {"W": (0, height / 2), "E": (width, height / 2), "S": (width / 2, 0), "N": (width / 2, height)}[side]
    x, y, _, _ = placed_box(component, middle + middle)
    box = placed_box(component, (0, 0, width, height))
    distances = {"W": abs(x - box[0]), "E": abs(x - box[2]), "S": abs(y - box[1]), "N": abs(y - box[3])}
    return min(distances, key=distances.get)


def classify_macro(component):
    if component["master"] == "hif_sensor":
        return {"text": "sensor", "group": None, "fill": SENSOR_FILL, "line": "#8a2a00", "sensor": True}
    for pattern, text, group, fill, line in UNITS:
        found = re.search(pattern, component["name"])
        if found:
            fields = found.groupdict()
            return {"text": text.format(**fields), "group": group.format(**fields) if group else None,
                    "fill": fill, "line": line, "sensor": False}
    return {"text": component["master"], "group": None, "fill": OTHER_MACRO[0], "line": OTHER_MACRO[1],
            "sensor": False}


def classify_pin(name):
    for pattern, label, names, colour in BUSES:
        if re.fullmatch(pattern, name):
            return label, names, colour
    return OTHER_BUS


def nearest_edge(die, x, y):
    distances = {"W": x - die[0], "E": die[2] - x, "S": y - die[1], "N": die[3] - y}
    return min(distances, key=distances.get)


def cluster(boxes, gap):
    clusters = []
    for box in sorted(boxes):
        if clusters and box[0] - clusters[-1][2] <= gap:
            last = clusters[-1]
            clusters[-1] = (min(last[0], box[0]), min(last[1], box[1]), max(last[2], box[2]), max(last[3], box[3]))
        else:
            clusters.append(box)
    return clusters


# READ THE LAYOUT
# The script runs in KLayout, whose Python has Qt's painter. The inputs def_file, lef_files,
# image_file and, if given, width (pixels) arrive as KLayout's -rd variables.
WIDTH = int(globals().get("width", 1200))
masters = read_lefs(lef_files.split())
die, components, pins = read_def(def_file)

macros = []
cell_area = []
for component in components:
    master = masters.get(component["master"])
    if master is None:
        raise RuntimeError("overview_picture: no LEF view of master %s" % component["master"])
    component["size"] = master["size"]
    box = placed_box(component, (0, 0) + master["size"])
    if master["class"].startswith("BLOCK"):
        side = pin_side(master)
        side = placed_side(component, side) if side else None
        macros.append(dict(component, box=box, side=side, **classify_macro(component)))
    elif master["class"] == "CORE":
        cell_area.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, (box[2] - box[0]) * (box[3] - box[1])))
if not macros:
    raise RuntimeError("overview_picture: no macros in %s" % def_file)

# PICTURE FRAME
margin_left, margin_right, margin_top, margin_bottom = 46, 60, 44, 44
scale = (WIDTH - margin_left - margin_right) / (die[2] - die[0])
height = int(round(margin_top + margin_bottom + (die[3] - die[1]) * scale))


def px(x):
    return margin_left + (x - die[0]) * scale


def py(y):
    return margin_top + (die[3] - y) * scale


def rect(box):
    return pya.QRectF(px(box[0]), py(box[3]), (box[2] - box[0]) * scale, (box[3] - box[1]) * scale)


def colour(text, alpha=255):
    value = pya.QColor(text)
    value.setAlpha(alpha)
    return value


def pen(text, width, style=None):
    value = pya.QPen(colour(text))
    value.setWidthF(width)
    if style is not None:
        value.setStyle(style)
    return value


def font(size, bold=False):
    value = pya.QFont(FONT_FAMILY)
    value.setPixelSize(size)
    value.setBold(bold)
    return value


image = pya.QImage(WIDTH, height, pya.QImage.Format_RGB32)
image.fill(colour("#ffffff"))
painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing, True)
painter.setRenderHint(pya.QPainter.TextAntialiasing, True)

# CELL DENSITY
# Cells are binned by their centres, one bin to a pixel of a small image that is then
# stretched smoothly over the die. Fill, tap and decap cells are left out because after
# routing they cover every free site.
bin_size = 2.0
columns = int(math.ceil((die[2] - die[0]) / bin_size))
rows = int(math.ceil((die[3] - die[1]) / bin_size))
density = [[0.0] * columns for _ in range(rows)]
for x, y, area in cell_area:
    density[min(rows - 1, int((y - die[1]) / bin_size))][min(columns - 1, int((x - die[0]) / bin_size))] += area

# A box average over 5 x 5 bins keeps the shade calm.
reach = 2
smooth = [[0.0] * columns for _ in range(rows)]
for row in range(rows):
    for column in range(columns):
        window = [density[r][c] for r in range(max(0, row - reach), min(rows, row + reach + 1))
                  for c in range(max(0, column - reach), min(columns, column + reach + 1))]
        smooth[row][column] = sum(window) / len(window)

# Full shade at the 95th percentile, so a few crowded bins do not wash out the rest.
ranked = sorted(value for line in smooth for value in line if value > 0)
full = ranked[int(0.95 * (len(ranked) - 1))] if ranked else 1.0
shade = pya.QImage(columns, rows, pya.QImage.Format_ARGB32)
for row in range(rows):
    for column in range(columns):
        share = min(1.0, smooth[row][column] / full)
        shade.setPixel(column, rows - 1 - row, (int(DENSITY_ALPHA * share) << 24) | DENSITY_RGB)
painter.fillRect(rect(die), colour("#fbfbfb"))
target = rect((die[0], die[1], die[0] + columns * bin_size, die[1] + rows * bin_size))
shade = shade.scaled(int(round(target.width)), int(round(target.height)), pya.Qt.IgnoreAspectRatio,
                     pya.Qt.SmoothTransformation)
painter.drawImage(pya.QPointF(target.left, target.top), shade)
painter.setPen(pen("#555555", 1.2))
painter.setBrush(pya.Qt.NoBrush)
painter.drawRect(rect(die))


def draw_text(text, centre_x, centre_y, size, text_colour, rotated=False, bold=False, backdrop=None):
    painter.save()
    painter.setFont(font(size, bold))
    metrics = pya.QFontMetrics(font(size, bold))
    text_width = metrics.horizontalAdvance(text) + 4
    text_height = metrics.height()
    painter.translate(centre_x, centre_y)
    if rotated:
        painter.rotate(-90)
    area = pya.QRectF(-text_width / 2, -text_height / 2, text_width, text_height)
    if backdrop:
        painter.setPen(pya.Qt.NoPen)
        painter.setBrush(pya.QBrush(colour(backdrop, 215)))
        painter.drawRoundedRect(area, 3, 3)
    painter.setPen(colour(text_colour))
    painter.drawText(area, int(pya.Qt.AlignCenter), text)
    painter.restore()
    return text_width, text_height


def text_size(text, size, bold=False):
    metrics = pya.QFontMetrics(font(size, bold))
    return metrics.horizontalAdvance(text) + 4, metrics.height()


# MACROS
for macro in macros:
    area = rect(macro["box"])
    if macro["halo"]:
        left, bottom, right, top = macro["halo"]
        box = macro["box"]
        ring = rect((box[0] - left, box[1] - bottom, box[2] + right, box[3] + top))
        painter.setPen(pya.Qt.NoPen)
        painter.setBrush(pya.QBrush(colour(macro["fill"], 150), pya.Qt.BDiagPattern))
        painter.drawRect(ring)
        painter.setPen(pen(macro["fill"], 1.4, pya.Qt.DashLine))
        painter.setBrush(pya.Qt.NoBrush)
        painter.drawRect(ring)
    painter.setPen(pen(macro["line"], 1.2))
    painter.setBrush(pya.QBrush(colour(macro["fill"])))
    painter.drawRect(area)

    # A heavier line marks the side that holds the signal pins.
    if macro["side"]:
        painter.setPen(pen(macro["line"], 3.0))
        edge = {
            "W": (area.left, area.top, area.left, area.bottom),
            "E": (area.right, area.top, area.right, area.bottom),
            "S": (area.left, area.bottom, area.right, area.bottom),
            "N": (area.left, area.top, area.right, area.top),
        }[macro["side"]]
        painter.drawLine(pya.QLineF(*edge))

    # Box label: across the box if it fits, else along it
    text_colour = "#ffffff" if macro["sensor"] else macro["line"]
    for size, rotated in ((13, False), (12, False), (11, False), (13, True), (12, True), (11, True), (10, False),
                          (10, True), (9, True)):
        text_width, text_height = text_size(macro["text"], size)
        long_side, short_side = (area.height, area.width) if rotated else (area.width, area.height)
        if text_width <= long_side - 2 and text_height <= short_side - 2:
            draw_text(macro["text"], area.center().x, area.center().y, size, text_colour, rotated=rotated)
            break

    if macro["halo"]:
        keep_out = max(macro["halo"])
        label = "%g um keep-out" % keep_out
        _, label_height = text_size(label, 11)
        draw_text(label, area.center().x, ring.bottom + label_height / 2 + 2, 11, macro["line"],
                  backdrop="#ffffff")

# GROUP LABELS
# Macros of one group that stand within a channel's width of each other share one label,
# placed in the band above them.
groups = {}
for macro in macros:
    if macro["group"]:
        groups.setdefault(macro["group"], []).append(macro)
for group, members in groups.items():
    for box in cluster([member["box"] for member in members], gap=14.0):
        _, label_height = text_size(group, 12, True)
        draw_text(group, (px(box[0]) + px(box[2])) / 2, py(box[3]) - label_height / 2 - 2, 12,
                  members[0]["line"], bold=True, backdrop="#ffffff")

# PINS
tick = 7
edges = {}
for name, x, y in pins:
    label, names, pin_colour = classify_pin(name)
    edge = nearest_edge(die, x, y)
    edges.setdefault(edge, {}).setdefault((label, names, pin_colour), []).append((x, y))

for edge, buses in edges.items():
    # Larger buses first, so the few pins of a small bus stay visible on top.
    for (label, names, pin_colour), points in sorted(buses.items(), key=lambda item: -len(item[1])):
        length = tick if len(points) >= 50 else tick + 5
        painter.setPen(pen(pin_colour, 1.6 if len(points) >= 50 else 2.2))
        for x, y in points:
            if edge == "N":
                painter.drawLine(pya.QLineF(px(x), py(die[3]), px(x), py(die[3]) - length))
            elif edge == "S":
                painter.drawLine(pya.QLineF(px(x), py(die[1]), px(x), py(die[1]) + length))
            elif edge == "W":
                painter.drawLine(pya.QLineF(px(die[0]), py(y), px(die[0]) - length, py(y)))
            else:
                painter.drawLine(pya.QLineF(px(die[2]), py(y), px(die[2]) + length, py(y)))

    # EDGE LABEL
    # A swatch and the bus name with its pin count, largest bus first. Entries that do not fit
    # along the edge go on further lines, away from the die.
    size = 12
    swatch = 10
    spacing = 16
    entries = []
    for (label, names, pin_colour), points in sorted(buses.items(), key=lambda item: -len(item[1])):
        count = "%d pin%s" % (len(points), "" if len(points) == 1 else "s")
        text = "%s (%s, %s)" % (label, names, count) if names else "%s (%s)" % (label, count)
        entries.append((text, pin_colour, text_size(text, size)[0] + swatch + 4))
    room = (die[2] - die[0] if edge in "NS" else die[3] - die[1]) * scale - 8
    lines = [[]]
    for entry in entries:
        used = sum(width for _, _, width in lines[-1]) + spacing * len(lines[-1])
        if lines[-1] and used + entry[2] > room:
            lines.append([])
        lines[-1].append(entry)

    painter.setFont(font(size))
    line_height = text_size("X", size)[1] + 2
    for number, line in enumerate(lines):
        offset = tick + 18 + number * line_height
        painter.save()
        if edge == "N":
            painter.translate((px(die[0]) + px(die[2])) / 2, py(die[3]) - offset)
        elif edge == "S":
            painter.translate((px(die[0]) + px(die[2])) / 2, py(die[1]) + offset)
        elif edge == "W":
            painter.translate(px(die[0]) - offset, (py(die[1]) + py(die[3])) / 2)
            painter.rotate(-90)
        else:
            painter.translate(px(die[2]) + offset, (py(die[1]) + py(die[3])) / 2)
            painter.rotate(-90)
        cursor = -(sum(width for _, _, width in line) + spacing * (len(line) - 1)) / 2
        for text, pin_colour, width in line:
            painter.setPen(pya.Qt.NoPen)
            painter.setBrush(pya.QBrush(colour(pin_colour)))
            painter.drawRect(pya.QRectF(cursor, -swatch / 2, swatch, swatch))
            painter.setPen(colour("#222222"))
            text_area = pya.QRectF(cursor + swatch + 4, -line_height / 2 - 2, width - swatch - 4, line_height + 4)
            painter.drawText(text_area, int(pya.Qt.AlignLeft) | int(pya.Qt.AlignVCenter), text)
            cursor += width + spacing
        painter.restore()

# KEY AND SIZE
size = 11
line_height = text_size("X", size)[1]
key_y = py(die[3]) - tick - 18
cursor = px(die[0])
painter.setPen(pen("#444444", 3.0))
painter.drawLine(pya.QLineF(cursor + 1.5, key_y - 6, cursor + 1.5, key_y + 6))
painter.setFont(font(size))
painter.setPen(colour("#222222"))
text = "SRAM and sensor pin side"
painter.drawText(pya.QRectF(cursor + 8, key_y - line_height / 2, text_size(text, size)[0], line_height),
                 int(pya.Qt.AlignLeft) | int(pya.Qt.AlignVCenter), text)
cursor += 8 + text_size(text, size)[0] + 16
painter.setPen(pya.Qt.NoPen)
painter.setBrush(pya.QBrush(colour("#%06x" % DENSITY_RGB, DENSITY_ALPHA)))
painter.drawRect(pya.QRectF(cursor, key_y - 5, 10, 10))
painter.setPen(colour("#222222"))
text = "standard-cell density"
painter.drawText(pya.QRectF(cursor + 14, key_y - line_height / 2, text_size(text, size)[0], line_height),
                 int(pya.Qt.AlignLeft) | int(pya.Qt.AlignVCenter), text)
text = "die %.1f x %.1f um" % (die[2] - die[0], die[3] - die[1])
text_width = text_size(text, size)[0]
painter.drawText(pya.QRectF(px(die[2]) - text_width, key_y - line_height / 2, text_width, line_height),
                 int(pya.Qt.AlignRight) | int(pya.Qt.AlignVCenter), text)

painter.end()
if not image.save(image_file):
    raise RuntimeError("overview_picture: cannot write %s" % image_file)
print("overview_picture: %d macros, %d pins, %d cells, %s" % (len(macros), len(pins), len(cell_area), image_file))
