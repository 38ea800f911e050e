#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path


def read_slack(path):
    figures = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) < 3:
            raise ValueError(f"{path}: unparsed line {line!r}")
        figures[(words[0], words[1])] = None if words[2] == "untimed" else float(words[2])
    if not figures:
        raise ValueError(f"{path}: no figures")
    return figures


def compare(label, reference, other, tolerance, failures):
    if (reference is None) != (other is None):
        failures.append(f"{label}: timed under one view only")
        return "timed once"
    if reference is None:
        return "untimed"
    difference = other - reference
    if abs(difference) > tolerance:
        failures.append(f"{label}: {other:.2f} against {reference:.2f} ps, {difference:+.2f} over {tolerance} ps")
        return f"{difference:+.2f} FAIL"
    return f"{difference:+.2f}"


# CONSTRAINTS READ BACK

def sdc(arguments):
    folder = Path(arguments.folder)
    failures = []
    print(f"{'mode':6s} {'corner':7s} {'paths':8s} {'side':5s} {'project':>10s} {'hand-off':>10s} {'difference':>12s}")
    for mode in arguments.modes:
        for corner in arguments.corners:
            stem = folder / f"check_{mode}_{corner}"
            project_setup = Path(f"{stem}_project.setup").read_text().splitlines()
            handoff_setup = Path(f"{stem}_handoff.setup").read_text().splitlines()
            extra = [line for line in handoff_setup if line not in project_setup]
            if extra:
                failures.append(f"{mode} {corner}: check_setup warns of more: {extra[:5]}")
            project = read_slack(Path(f"{stem}_project.slack"))
            handoff = read_slack(Path(f"{stem}_handoff.slack"))
            for scope, side in project:
                tolerance = arguments.tolerance
                if corner in arguments.wide_corners:
                    tolerance = arguments.wide_tolerance if side == "max" else arguments.wide_hold_tolerance
                result = compare(f"{mode} {corner} {scope} {side}", project[(scope, side)],
                                 handoff.get((scope, side)), tolerance, failures)
                figures = [project[(scope, side)], handoff.get((scope, side))]
                shown = ["untimed" if value is None else f"{value:.2f}" for value in figures]
                print(f"{mode:6s} {corner:7s} {scope:8s} {side:5s} {shown[0]:>10s} {shown[1]:>10s} {result:>12s}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print("hand-off constraints: same warnings and slack as the project's")


# TEST TOP

def top(arguments):
    folder = Path(arguments.folder)
    failures = []
    print(f"{'mode':6s} {'corner':7s} {'group':10s} {'side':5s} {'netlist':>10s} {'model':>10s} {'difference':>12s}")
    for mode in arguments.modes:
        for corner in arguments.corners:
            netlist = read_slack(folder / f"top_{mode}_{corner}_netlist.slack")
            model = read_slack(folder / f"top_{mode}_{corner}_model.slack")
            if set(netlist) != set(model):
                failures.append(f"{mode} {corner}: the two views report different port groups")
            for group, side in netlist:
                result = compare(f"{mode} {corner} {group} {side}", netlist[(group, side)],
                                 model.get((group, side)), arguments.tolerance, failures)
                figures = [netlist[(group, side)], model.get((group, side))]
                shown = ["untimed" if value is None else f"{value:.2f}" for value in figures]
                print(f"{mode:6s} {corner:7s} {group:10s} {side:5s} {shown[0]:>10s} {shown[1]:>10s} {result:>12s}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"test top: the models agree with the netlist within {arguments.tolerance} ps at every port group")


def main():
    parser = argparse.ArgumentParser()
    checks = parser.add_subparsers(dest="check", required=True)
    constraints = checks.add_parser("sdc")
    constraints.add_argument("--folder", required=True)
    constraints.add_argument("--modes", nargs="+", required=True)
    constraints.add_argument("--corners", nargs="+", required=True)
    constraints.add_argument("--tolerance", type=float, default=1.0)
    constraints.add_argument("--wide-corners", nargs="*", default=[])
    constraints.add_argument("--wide-tolerance", type=float, default=1.0)
    constraints.add_argument("--wide-hold-tolerance", type=float, default=1.0)
    test_top = checks.add_parser("top")
    test_top.add_argument("--folder", required=True)
    test_top.add_argument("--modes", nargs="+", required=True)
    test_top.add_argument("--corners", nargs="+", required=True)
    test_top.add_argument("--tolerance", type=float, required=True)
    arguments = parser.parse_args()
    try:
        {"sdc": sdc, "top": top}[arguments.check](arguments)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
