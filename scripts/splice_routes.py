#!/usr/bin/env python3
"""Splice the wires of the routed nets from a scratch DEF into the rewired DEF."""
import argparse
import re
import sys

ROUTING = re.compile(r"^\s*\+ (ROUTED|FIXED|COVER|NOSHIELD)\b")


def net_entries(lines):
    """Start and end line of each entry of the NETS section, by net name."""
    entries = {}
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    name = None
    for i in range(start + 1, end):
        match = re.match(r"\s+- (\S+)", lines[i])
        if match:
            name = match.group(1)
            entries[name] = [i, None]
        if name is not None and lines[i].rstrip().endswith(";"):
            entries[name][1] = i
            name = None
    return entries


def split_entry(entry):
    """An entry's lines before its routing, and its routing without the closing semicolon."""
    text = "".join(entry).rstrip()
    if not text.endswith(";"):
        raise ValueError("entry does not end with a semicolon: " + entry[0].strip())
    text = text[:-1].rstrip()
    lines = text.split("\n")
    first = next((i for i, line in enumerate(lines) if ROUTING.match(line)), None)
    if first is None:
        return lines, []
    return lines[:first], lines[first:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rewired", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    wanted = []
    with open(args.nets) as nets_file:
        for line in nets_file:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 1:
                sys.exit(f"unparsed line in {args.nets}: {line.rstrip()}")
            wanted.append(fields[0])

    with open(args.rewired) as rewired_file:
        rewired = rewired_file.readlines()
    with open(args.routed) as routed_file:
        routed = routed_file.readlines()
    rewired_entries = net_entries(rewired)
    routed_entries = net_entries(routed)

    replacement = {}
    for name in wanted:
        if name not in rewired_entries or name not in routed_entries:
            sys.exit(f"net {name} is missing from a DEF")
        start, end = rewired_entries[name]
        head, wires = split_entry(rewired[start:end + 1])
        start, end = routed_entries[name]
        _, new_wires = split_entry(routed[start:end + 1])
        if not new_wires:
            sys.exit(f"net {name} has no wires in the routed DEF")
        if wires:
            sys.exit(f"net {name} is to be routed anew but still has wires")
        wires = new_wires
        start, end = rewired_entries[name]
        replacement[start] = (end, "\n".join(head + wires) + " ;\n")

    out = []
    skip_to = -1
    for i, line in enumerate(rewired):
        if i <= skip_to:
            continue
        if i in replacement:
            skip_to, text = replacement[i]
            out.append(text)
        else:
            out.append(line)
    with open(args.out, "w") as out_file:
        out_file.writelines(out)
    print(f"spliced the wires of {len(wanted)} nets into {args.out}")


if __name__ == "__main__":
    main()
