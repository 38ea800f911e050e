#!/usr/bin/env python3
"""Compares two sets of hand-off views: the abstract, and each timing model arc by arc."""
import argparse
import filecmp
import os
import re
import sys

PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{', re.M)
TIMING = re.compile(r'timing\(\)\s*\{')
TABLE = re.compile(r'(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)'
                   r'\(\w+\)\s*\{[^}]*?values\(\s*"([^"]*)"', re.S)


def block_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced braces")


def arcs(path):
    """Each arc's first table value (least slew and load), by pin, related pin, type and table."""
    with open(path) as handle:
        text = handle.read()
    found = {}
    for pin in PIN.finditer(text):
        body = text[pin.end() - 1:block_end(text, pin.end() - 1) + 1]
        for timing in TIMING.finditer(body):
            group = body[timing.end() - 1:block_end(body, timing.end() - 1) + 1]
            related = re.search(r'related_pin\s*:\s*"?([^";]+)"?\s*;', group)
            kind = re.search(r'timing_type\s*:\s*"?([^";]+)"?\s*;', group)
            for table in TABLE.finditer(group):
                key = (pin.group(1), related.group(1) if related else "", kind.group(1) if kind else "combinational",
                       table.group(1))
                found[key] = float(table.group(2).split(",")[0])
    if not found:
        raise ValueError(f"no timing arcs in {path}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="folder of the earlier views")
    parser.add_argument("--new", required=True, help="folder of the later views")
    parser.add_argument("--models", nargs="+", required=True, help="model file names, in both folders")
    parser.add_argument("--groups", nargs="*", default=[],
                        help="port name prefixes; each model's arcs are then summed up by group")
    args = parser.parse_args()

    status = 0
    lef_same = filecmp.cmp(os.path.join(args.old, "hif.lef"), os.path.join(args.new, "hif.lef"), shallow=False)
    print(f"abstract hif.lef: {'equal' if lef_same else 'differs'}")

    print(f"{'model':<24} {'arcs':>6} {'>=1 ps':>6} {'delay max (ps)':>15} {'check max (ps)':>15}  largest")
    for name in args.models:
        old = arcs(os.path.join(args.old, name))
        new = arcs(os.path.join(args.new, name))
        if set(old) != set(new):
            print(f"{name}: the arcs differ ({len(set(old) ^ set(new))} only on one side)")
            status = 1
            continue
        delays = [(abs(new[key] - old[key]), key) for key in old if key[3].startswith(("cell", "rise_t", "fall_t"))]
        checks = [(abs(new[key] - old[key]), key) for key in old if key[3].endswith("constraint")]
        moved = sum(1 for key in old if abs(new[key] - old[key]) >= 1.0)
        worst = max(delays + checks)
        print(f"{name:<24} {len(old):>6} {moved:>6} {max(delays)[0]:>15.3f} {max(checks, default=(0.0,))[0]:>15.3f}"
              f"  {worst[1][0]} from {worst[1][1]} ({worst[1][2]}, {worst[1][3]}): "
              f"{old[worst[1]]:.3f} to {new[worst[1]]:.3f}")
        if args.groups:
            print_groups(args.groups, old, new)
    return status


def print_groups(prefixes, old, new):
    """The change of each port group's arcs, in the earliest first table value (least slew and load)."""
    rows = {}
    for key in old:
        group = next((prefix for prefix in prefixes if key[0].startswith(prefix)), "other")
        if not key[3].endswith("constraint"):
            kind = "delay"
        elif key[2].startswith(("hold", "removal")):
            kind = "hold"
        else:
            kind = "setup"
        rows.setdefault((group, kind), []).append(new[key] - old[key])
    print(f"    {'ports':<14} {'kind':<6} {'arcs':>5} {'moved':>6} {'least (ps)':>11} {'most (ps)':>10}")
    for group in prefixes + ["other"]:
        for kind in ("delay", "setup", "hold"):
            changes = rows.get((group, kind))
            if not changes:
                continue
            moved = sum(1 for change in changes if abs(change) >= 1.0)
            print(f"    {group:<14} {kind:<6} {len(changes):>5} {moved:>6} {min(changes):>11.3f} {max(changes):>10.3f}")


if __name__ == "__main__":
    sys.exit(main())
