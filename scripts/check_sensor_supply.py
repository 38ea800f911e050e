#!/usr/bin/env python3
import argparse
import csv
import os
import sys

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def pin_voltages(path, instance, terminal):
    voltages = []
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header != COLUMNS:
            raise ValueError(f"{path}: unexpected header {header}")
        for number, row in enumerate(rows, start=2):
            if len(row) != len(COLUMNS):
                raise ValueError(f"{path}:{number}: cannot parse {row}")
            if row[0].replace("\\", "") == instance and row[1] == terminal:
                voltages.append(float(row[5]))
    if not voltages:
        raise ValueError(f"{path}: no {instance}/{terminal} pin")
    return voltages


def main():
    parser = argparse.ArgumentParser(description="Supply drop at the sensor's pins, from the sign-off IR analysis.")
    parser.add_argument("--ir", required=True, help="folder with the analysis' NET.voltage.csv files")
    parser.add_argument("--instance", default="u_sensor")
    parser.add_argument("--supply", default="VDD_SNS")
    parser.add_argument("--ground", default="VSS")
    parser.add_argument("--volts", type=float, default=0.7, help="nominal sensor supply")
    parser.add_argument("--max-mv", type=float, default=14.0, help="highest drop plus ground rise")
    arguments = parser.parse_args()

    try:
        supply = pin_voltages(os.path.join(arguments.ir, f"{arguments.supply}.voltage.csv"),
                              arguments.instance, arguments.supply)
        ground = pin_voltages(os.path.join(arguments.ir, f"{arguments.ground}.voltage.csv"),
                              arguments.instance, arguments.ground)
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}", file=sys.stderr)
        return 1

    # The sensor sees the difference of its two pins, so the worst of each adds up
    drop = (arguments.volts - min(supply)) * 1000.0
    rise = max(ground) * 1000.0
    total = drop + rise
    print(f"{arguments.instance}: {arguments.supply} drop {drop:.2f} mV, {arguments.ground} rise {rise:.2f} mV, "
          f"total {total:.2f} mV against {arguments.max_mv:.2f} mV")
    if total > arguments.max_mv:
        print("FAIL: sensor supply over its limit", file=sys.stderr)
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
