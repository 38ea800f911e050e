#!/usr/bin/env python3
"""Checks that each named output port is driven by a flop through buffers and inverters alone,
and that the flop is clocked from the named clock port through clock buffers alone."""
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L"}
REPEATER = re.compile(r"^(BUF|INV|HB)")
FLOP = re.compile(r"^(SDF|DFF)")


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    module = re.search(r"\bmodule\s+hif\b(.*?)\bendmodule\b", text, re.S)
    if module is None:
        sys.exit(f"no module hif in {path}")
    drivers = {}
    count = 0
    for master, name, body in INSTANCE.findall(module.group(1)):
        if master in ("input", "output", "wire", "inout", "assign"):
            continue
        pins = dict(PIN.findall(body))
        if not pins:
            continue
        count += 1
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, master, pins)
    if count == 0:
        sys.exit(f"no cells read from {path}")
    return drivers


def trace_to_flop(drivers, net):
    """The flop behind a net, through repeaters alone, or the first other cell."""
    path = []
    for _ in range(16):
        if net not in drivers:
            return None, path + [f"{net} has no driving cell"]
        name, master, pins = drivers[net]
        path.append(f"{name} ({master})")
        if FLOP.match(master):
            return (name, pins), path
        if not REPEATER.match(master) or "A" not in pins:
            return None, path
        net = pins["A"]
    return None, path + ["more than 16 repeaters"]


def clock_root(drivers, net):
    for _ in range(64):
        if net not in drivers:
            return net
        name, master, pins = drivers[net]
        if not REPEATER.match(master) or "A" not in pins:
            return None
        net = pins["A"]
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--port", action="append", required=True, help="PORT=CLOCK, e.g. sensor_alarm=pclk")
    args = parser.parse_args()

    drivers = read_netlist(args.netlist)
    failed = 0
    for item in args.port:
        if "=" not in item:
            sys.exit(f"--port takes PORT=CLOCK, not {item}")
        port, clock = item.split("=", 1)
        flop, path = trace_to_flop(drivers, port)
        if flop is None:
            print(f"FAIL {port}: not a register output: {' <- '.join(path)}")
            failed += 1
            continue
        name, pins = flop
        root = clock_root(drivers, pins.get("CLK", ""))
        if root != clock:
            print(f"FAIL {port}: {name} is clocked from {root}, not {clock} through buffers alone")
            failed += 1
            continue
        print(f"PASS {port}: {' <- '.join(path)}, clocked from {clock}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
