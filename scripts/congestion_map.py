#!/usr/bin/env python3
"""Draws a global-route congestion report as a PNG over the die and its macros."""
import argparse
import re
import struct
import zlib


def read_macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


def read_def(path, sizes):
    units = 1000.0
    die = None
    macros = []
    in_components = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
            die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*-\s+\S+\s+(\S+).*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
            if match and match.group(1) in sizes:
                width, height = sizes[match.group(1)]
                if match.group(4) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x = float(match.group(2)) / units
                y = float(match.group(3)) / units
                macros.append((x, y, x + width, y + height))
    return die, macros


def read_report(path):
    items = []
    text = open(path).read()
    pattern = r"violation type: (\w+) congestion.*?congestion:(\d+).*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)"
    for kind, amount, x0, y0, x1, y1 in re.findall(pattern, text, re.S):
        items.append((kind, int(amount), float(x0), float(y0), float(x1), float(y1)))
    return items


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--scale", type=float, default=3.0, help="pixels per micron")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, macros = read_def(args.def_path, read_macro_sizes(args.lef))
    items = read_report(args.report)
    scale = args.scale
    width = int((die[2] - die[0]) * scale) + 1
    height = int((die[3] - die[1]) * scale) + 1
    pixels = [[255] * (3 * width) for _ in range(height)]

    def fill(box, color, outline=False):
        x0 = max(0, int((box[0] - die[0]) * scale))
        x1 = min(width - 1, int((box[2] - die[0]) * scale))
        y0 = max(0, int((die[3] - box[3]) * scale))
        y1 = min(height - 1, int((die[3] - box[1]) * scale))
        for y in range(y0, y1 + 1):
            row = pixels[y]
            for x in range(x0, x1 + 1):
                if not outline or y in (y0, y1) or x in (x0, x1):
                    row[3 * x:3 * x + 3] = color

    # Macros in grey, overflowed gcells from yellow (1 track) to red (6 and more)
    for box in macros:
        fill(box, (200, 200, 200))
        fill(box, (120, 120, 120), outline=True)
    for kind, amount, x0, y0, x1, y1 in sorted(items, key=lambda item: item[1]):
        level = min(amount, 6) / 6.0
        fill((x0, y0, x1, y1), (255, int(230 * (1.0 - level)), 0 if kind == "Horizontal" else 160))
    fill(die, (0, 0, 0), outline=True)
    write_png(args.out, width, height, pixels)
    total = sum(item[1] for item in items)
    print(f"{len(items)} congested gcells, {total} tracks over, {len(macros)} macros: {args.out}")


if __name__ == "__main__":
    main()
