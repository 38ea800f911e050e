#!/usr/bin/env python3
import argparse
import gzip
import re
import sys

FLAVOURS = [("L", "LVT"), ("SL", "SLVT"), ("R", "RVT")]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)", re.M)


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def cell_names(path):
    text = read(path)
    if re.search(r"^\s*COMPONENTS\s+\d+\s*;", text, re.M):
        section = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
        if not section:
            raise ValueError(f"{path}: COMPONENTS section without its end")
        return [match.group(2) for match in COMPONENT.finditer(section.group(1))]
    return [match.group(1) for match in INSTANCE.finditer(text) if match.group(1) not in KEYWORDS]


def flavour(cell):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
    return match.group(1) if match else None


def main():
    parser = argparse.ArgumentParser(description="Share of standard cells for each threshold flavour.")
    parser.add_argument("design", help="netlist (.v) or DEF")
    parser.add_argument("--max-slvt", type=float, default=25.0, help="highest SLVT share in percent")
    arguments = parser.parse_args()

    try:
        cells = cell_names(arguments.design)
    except (OSError, UnicodeDecodeError, ValueError) as error:
        print(f"FAIL: cannot read {arguments.design}: {error}", file=sys.stderr)
        return 1

    # Tap, filler and decap cells carry no logic, so they count apart
    counts = {suffix: 0 for suffix, _ in FLAVOURS}
    physical = 0
    others = {}
    for cell in cells:
        suffix = flavour(cell)
        if suffix and PHYSICAL.match(cell):
            physical += 1
        elif suffix:
            counts[suffix] += 1
        else:
            others[cell] = others.get(cell, 0) + 1
    standard = sum(counts.values())
    if standard == 0:
        print(f"FAIL: no standard cells in {arguments.design}", file=sys.stderr)
        return 1

    print(f"{arguments.design}")
    print(f"{'flavour':<8} {'cells':>8} {'share':>8}")
    for suffix, name in FLAVOURS:
        print(f"{name:<8} {counts[suffix]:>8} {100.0 * counts[suffix] / standard:>7.1f}%")
    print(f"{'total':<8} {standard:>8}")
    print(f"not counted: {physical} tap, filler and decap cells; "
          f"{sum(others.values())} macros and other cells ({', '.join(sorted(others)) or 'none'})")

    share = 100.0 * counts["SL"] / standard
    if share > arguments.max_slvt:
        print(f"FAIL: SLVT is {share:.1f}% of the standard cells, above {arguments.max_slvt:g}%")
        return 1
    print(f"pass: SLVT is {share:.1f}% of the standard cells, at most {arguments.max_slvt:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
