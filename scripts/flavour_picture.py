import os
import re

import pya

# FLAVOURS
# Suffix of the master, name in the key and colour. The order is the key's order.
FLAVOURS = [
    ("R", "RVT", "#2f6ea5"),
    ("L", "LVT", "#5aa55a"),
    ("SL", "SLVT", "#d9480f"),
]
OTHER = ("other", "#9e9e9e")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")

MACRO_FILL = ("#dddddd", "#666666")
SENSOR_FILL = ("#8c8c8c", "#333333")
FONT_FAMILY = "DejaVu Sans"

# The inputs def_file, lef_files (macro LEFs), image_file and, if given, cell_lef_files, title and
# width (pixels) arrive as KLayout's -rd variables.
WIDTH = int(globals().get("width", 1600))
PLATFORM_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
CELL_LEFS = globals().get("cell_lef_files") or " ".join(
    os.path.join(PLATFORM_LEF, "asap7sc7p5t_28_%s_1x_220121a.lef" % suffix) for suffix, _, _ in FLAVOURS)


def lines(path):
    try:
        with open(path) as handle:
            for line in handle:
                yield line
    except (OSError, UnicodeDecodeError) as error:
        raise RuntimeError("flavour_picture: cannot read %s: %s" % (path, error))


# LEF: CLASS AND SIZE OF EVERY MASTER
def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        for line in lines(path):
            words = line.replace(";", " ; ").split()
            if words[:1] == ["MACRO"]:
                name = words[1]
                masters[name] = {"class": "", "size": None}
            elif name is None or not words:
                continue
            elif words[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = words[1]
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and words[1:2] == [name]:
                name = None
    return masters


# DEF: DIE AND COMPONENTS
def read_def(path):
    units = 1000.0
    die = None
    components = []
    declared = None
    inside = False
    ended = False
    statement = ""
    placement = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    halo = re.compile(r"\+\s*HALO\s+(?:SOFT\s+)?(\d+)\s+(\d+)\s+(\d+)\s+(\d+)")
    for line in lines(path):
        if not inside:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith("COMPONENTS "):
                declared = int(line.split()[1])
                inside = True
            continue
        if line.startswith("END COMPONENTS"):
            ended = True
            break
        statement += line
        if not line.rstrip().endswith(";"):
            continue
        words = statement.split()
        text, statement = statement, ""
        if len(words) < 3:
            continue
        found = placement.search(text)
        keep_out = halo.search(text)
        components.append({
            "name": words[1],
            "master": words[2],
            "place": (float(found.group(1)) / units, float(found.group(2)) / units, found.group(3)) if found else None,
            "halo": tuple(float(value) / units for value in keep_out.groups()) if keep_out else None,
        })
    if die is None:
        raise RuntimeError("flavour_picture: %s has no DIEAREA" % path)
    if not components:
        raise RuntimeError("flavour_picture: %s has no components" % path)
    if not ended or len(components) != declared:
        raise RuntimeError("flavour_picture: %s declares %d components but holds %d%s" %
                           (path, declared, len(components), "" if ended else " before it ends"))
    return die, components


def placed_box(component, size):
    x, y, orient = component["place"]
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


# READ THE LAYOUT
masters = read_lefs(lef_files.split() + CELL_LEFS.split())
die, components = read_def(def_file)

macros = []
cells = {label: [] for label in [name for _, name, _ in FLAVOURS] + [OTHER[0]]}
names = dict((suffix, name) for suffix, name, _ in FLAVOURS)
physical = 0
unplaced = 0
missing = set()
for component in components:
    master = masters.get(component["master"])
    if master and master["class"] == "BLOCK":
        if component["place"]:
            macros.append({"box": placed_box(component, master["size"]), "halo": component["halo"],
                           "sensor": component["master"] == "hif_sensor"})
        continue
    if PHYSICAL.match(component["master"]):
        physical += 1
        continue
    if not master or not master["size"]:
        missing.add(component["master"])
        continue
    suffix = SUFFIX.search(component["master"])
    label = names[suffix.group(1)] if suffix else OTHER[0]
    if component["place"]:
        cells[label].append(placed_box(component, master["size"]))
    else:
        unplaced += 1
        cells[label].append(None)

if missing:
    raise RuntimeError("flavour_picture: %d masters have no LEF size, such as %s" %
                       (len(missing), ", ".join(sorted(missing)[:5])))
total = sum(len(boxes) for boxes in cells.values())
if total == 0:
    raise RuntimeError("flavour_picture: %s has no standard cells apart from tap, filler and decap" % def_file)

# PICTURE
margin = 40
title_band = 56
key_band = 48
scale = (WIDTH - 2 * margin) / (die[2] - die[0])
height = int(round(title_band + (die[3] - die[1]) * scale + key_band + margin / 2))


def px(x):
    return margin + (x - die[0]) * scale


def py(y):
    return title_band + (die[3] - y) * scale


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


def text_size(text, size, bold=False):
    metrics = pya.QFontMetrics(font(size, bold))
    return metrics.horizontalAdvance(text) + 4, metrics.height()


def draw_text(text, left, centre_y, size, text_colour, bold=False, align=pya.Qt.AlignLeft):
    text_width, text_height = text_size(text, size, bold)
    if align == pya.Qt.AlignRight:
        left -= text_width
    elif align == pya.Qt.AlignHCenter:
        left -= text_width / 2
    painter.setFont(font(size, bold))
    painter.setPen(colour(text_colour))
    painter.drawText(pya.QRectF(left, centre_y - text_height / 2, text_width, text_height),
                     int(align) | int(pya.Qt.AlignVCenter), text)
    return text_width


image = pya.QImage(WIDTH, height, pya.QImage.Format_RGB32)
image.fill(colour("#ffffff"))
painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing, True)
painter.setRenderHint(pya.QPainter.TextAntialiasing, True)
painter.fillRect(rect(die), colour("#fbfbfb"))

# STANDARD CELLS
# A row is under one pixel high at this scale, so cells blend into a shade of their flavour.
# The most common flavour is drawn first and the rarer ones over it, so that a few swapped
# cells stay visible among many of another flavour.
painter.setPen(pya.Qt.NoPen)
palette = dict((name, fill) for _, name, fill in FLAVOURS)
palette[OTHER[0]] = OTHER[1]
for label in sorted(cells, key=lambda name: -len(cells[name])):
    painter.setBrush(pya.QBrush(colour(palette[label])))
    for box in cells[label]:
        if box:
            painter.drawRect(rect(box))

# MACROS
for macro in sorted(macros, key=lambda item: item["sensor"]):
    fill, line = SENSOR_FILL if macro["sensor"] else MACRO_FILL
    area = rect(macro["box"])
    if macro["halo"]:
        left, bottom, right, top = macro["halo"]
        box = macro["box"]
        painter.setPen(pen(line, 1.2, pya.Qt.DashLine))
        painter.setBrush(pya.Qt.NoBrush)
        painter.drawRect(rect((box[0] - left, box[1] - bottom, box[2] + right, box[3] + top)))
    painter.setPen(pen(line, 1.0))
    painter.setBrush(pya.QBrush(colour(fill)))
    painter.drawRect(area)
    if macro["sensor"]:
        for size in (13, 12, 11, 10, 9):
            if text_size("sensor", size, True)[0] <= area.width - 2:
                draw_text("sensor", area.center().x, area.center().y, size, "#ffffff", bold=True,
                          align=pya.Qt.AlignHCenter)
                break

painter.setPen(pen("#444444", 1.2))
painter.setBrush(pya.Qt.NoBrush)
painter.drawRect(rect(die))

# TITLE
title_text = globals().get("title") or "Standard cells by threshold flavour"
draw_text(title_text, px(die[0]), 18, 17, "#111111", bold=True)
draw_text(def_file, px(die[0]), 40, 11, "#555555")

# KEY
# Shares are of the logic cells only, the same base as the Vt mix target.
key_y = py(die[1]) + 24
cursor = px(die[0])
entries = [(name, fill) for _, name, fill in FLAVOURS]
if cells[OTHER[0]]:
    entries.append(OTHER)
for name, fill in entries:
    count = len(cells[name])
    painter.setPen(pya.Qt.NoPen)
    painter.setBrush(pya.QBrush(colour(fill)))
    painter.drawRect(pya.QRectF(cursor, key_y - 7, 14, 14))
    cursor += 20
    cursor += draw_text(name, cursor, key_y, 13, "#111111", bold=True) + 2
    cursor += draw_text("{:,} cells, {:.1f}%".format(count, 100.0 * count / total), cursor, key_y, 13, "#222222") + 26

painter.setPen(pen("#333333", 1.2, pya.Qt.DashLine))
painter.setBrush(pya.QBrush(colour(SENSOR_FILL[0])))
painter.drawRect(pya.QRectF(cursor, key_y - 7, 14, 14))
cursor += 20 + draw_text("sensor and keep-out", cursor + 20, key_y, 12, "#222222") + 18
painter.setPen(pen(MACRO_FILL[1], 1.0))
painter.setBrush(pya.QBrush(colour(MACRO_FILL[0])))
painter.drawRect(pya.QRectF(cursor, key_y - 7, 14, 14))
cursor += 20 + draw_text("SRAM", cursor + 20, key_y, 12, "#222222") + 18

notes = "{:,} logic cells, {:,} tap, filler and decap cells not drawn".format(total, physical)
if unplaced:
    notes += ", {:,} unplaced".format(unplaced)
draw_text(notes, px(die[2]), key_y - 8, 11, "#444444", align=pya.Qt.AlignRight)
draw_text("die %.1f x %.1f um" % (die[2] - die[0], die[3] - die[1]), px(die[2]), key_y + 8, 11, "#444444",
          align=pya.Qt.AlignRight)

painter.end()
if not image.save(image_file):
    raise RuntimeError("flavour_picture: cannot write %s" % image_file)
print("flavour_picture: %s, %s" % (", ".join("%s %d" % (name, len(cells[name])) for name, _ in entries), image_file))
