#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

# Port groups, as the block's constraints and the integration notes name them
GROUPS = [
    ("north_in", "input", ["pkt_*"]),
    ("north_out", "output", ["pkt_*"]),
    ("south_in", "input", ["tx_*", "fc_*"]),
    ("south_out", "output", ["tx_*", "fc_*"]),
    ("east_in", "input", ["apb_*"]),
    ("east_out", "output", ["apb_*", "sensor_alarm"]),
    ("scan_in", "input", ["scan_in*"]),
    ("scan_out", "output", ["scan_out*"]),
]
APB = ("east_in", "east_out")
DIRECT = ["clk", "pclk", "rst_n", "presetn", "scan_en", "test_mode"]
FLOP = "DFFHQNx1_ASAP7_75t_L"


def ports(netlist):
    text = open(netlist).read(200000)
    header = re.search(r"module hif\b.*?;(.*?)\n\s*(wire|[A-Za-z_]\w*\s+\S+\s*\()", text, re.S)
    if not header:
        raise ValueError(f"{netlist}: no module hif")
    found = []
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;",
                                                 header.group(1), re.M):
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            found += [(direction, name, index) for index in range(low, high + 1)]
        else:
            found.append((direction, name, None))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--spef", required=True)
    arguments = parser.parse_args()
    try:
        block = ports(arguments.netlist)
    except (OSError, ValueError) as error:
        print(f"test_top: {error}", file=sys.stderr)
        sys.exit(1)

    connections = {}
    cells = []
    wires = []
    seeds = []
    spef = []
    counts = {}
    for direction, name, index in block:
        bit = name if index is None else f"{name}[{index}]"
        if name in DIRECT:
            connections.setdefault(name, name)
            spef.append((name, f"{name} I", f"u_hif:{name} I"))
            continue
        group = next((g for g, d, patterns in GROUPS
                      if d == direction and any(fnmatch.fnmatchcase(name, p) for p in patterns)), None)
        if group is None:
            print(f"test_top: port {bit} is in no group", file=sys.stderr)
            sys.exit(1)
        counts[group] = counts.get(group, 0) + 1
        label = f"{name}_{index}" if index is not None else name
        wire = f"{direction}_{label}"
        wires.append(wire)
        connections.setdefault(name, {})
        if index is None:
            connections[name] = wire
        else:
            connections[name][index] = wire
        clock = "pclk_top" if group in APB else "clk_top"
        if direction == "input":
            seeds.append(f"seed_{label}")
            cells.append(f"  {FLOP} {group}_{label} (.CLK({clock}), .D(seed_{label}), .QN({wire}));")
            spef.append((wire, f"{group}_{label}:QN O", f"u_hif:{bit} I"))
        else:
            cells.append(f"  {FLOP} {group}_{label} (.CLK({clock}), .D({wire}), .QN());")
            spef.append((wire, f"u_hif:{bit} O", f"{group}_{label}:D I"))

    pins = []
    for name, value in connections.items():
        if isinstance(value, dict):
            bits = ", ".join(value[index] for index in sorted(value, reverse=True))
            pins.append(f"    .{name}({{{bits}}})")
        else:
            pins.append(f"    .{name}({value})")

    # Each launching register takes its own input, because the router's timer counts gates whose
    # inputs carry one signal as switching together.
    inputs = DIRECT + ["clk_top", "pclk_top"] + seeds
    lines = [f"module hif_test_top ({', '.join(inputs)});"]
    lines += [f"  input {name};" for name in inputs]
    lines += [f"  wire {wire};" for wire in wires]
    lines.append("")
    lines.append("  hif u_hif (")
    lines.append(",\n".join(pins))
    lines.append("  );")
    lines.append("")
    lines += cells
    lines.append("endmodule")
    open(arguments.out, "w").write("\n".join(lines) + "\n")

    # Each top net joins its register or port straight to the block's pin. Without a parasitic of
    # its own, the timer leaves the block's wire from that pin unannotated too, the clock's included.
    text = ['*SPEF "ieee 1481-1999"', '*DESIGN "hif_test_top"', '*DATE ""', '*VENDOR ""', '*PROGRAM ""',
            '*VERSION ""', '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"', "*DIVIDER /", "*DELIMITER :",
            "*BUS_DELIMITER []", "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", ""]
    # The clock, reset and test inputs run from a port of the top, so their driver is a *P entry
    for wire, driver, load in spef:
        kind = "*P" if wire in DIRECT else "*I"
        text += [f"*D_NET {wire} 0", "*CONN", f"{kind} {driver}", f"*I {load}", "*CAP", "*RES",
                 f"1 {driver.split()[0]} {load.split()[0]} 0.001", "*END", ""]
    open(arguments.spef, "w").write("\n".join(text))
    print(" ".join(f"{group} {counts.get(group, 0)}" for group, _, _ in GROUPS))


if __name__ == "__main__":
    main()
