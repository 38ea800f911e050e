import argparse
import os
import re
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "scan_shift"))

import simulator  # noqa: E402
from netlist import NetlistError  # noqa: E402

BENCH = os.path.join(HERE, "reset_xcheck_tb.sv")
CONTROLS = ["pkt_ready", "tx_valid", "tx_sop", "tx_eop", "fc_ready", "apb_pready", "apb_pslverr", "sensor_alarm"]
RESULT = re.compile(r"^XCHECK output=(\w+) unknown_cycles=(\d+) first_unknown_cycle=(-?\d+) last_value=([01xz])$", re.M)


def main():
    parser = argparse.ArgumentParser(description="Control outputs after both resets, from an unknown state.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--cycles", type=int, default=600, help="core cycles checked after the resets")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for the simulation")
    parser.add_argument("--drop-reset", metavar="PORT",
                        help="run on a copy whose register behind PORT has lost its reset")
    arguments = parser.parse_args()
    start = time.monotonic()

    netlist_path = os.path.abspath(arguments.netlist)
    if not os.path.isfile(netlist_path):
        simulator.fail(f"no netlist at {netlist_path}")
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    if arguments.drop_reset:
        import drop_reset
        try:
            netlist_path = drop_reset.write_copy(netlist_path, arguments.drop_reset, work)
        except (NetlistError, OSError) as error:
            simulator.fail(str(error))
    print(f"netlist: {netlist_path}")

    # SIMULATION
    try:
        log = simulator.run(work, netlist_path, BENCH, "reset_xcheck_tb", arguments.timeout,
                            plusargs=[f"+cycles={arguments.cycles}"])
    except (simulator.SimulationError, OSError) as error:
        simulator.fail(str(error))
    results = {match.group(1): match for match in RESULT.finditer(log)}
    done = re.search(r"^XCHECK done cycles=(\d+)$", log, re.M)
    if sorted(results) != sorted(CONTROLS) or not done or int(done.group(1)) != arguments.cycles:
        simulator.fail(f"the bench reported {len(results)} of {len(CONTROLS)} outputs")

    # JUDGEMENT
    print()
    print(f"{'output':<13} {'X cycles':>8} {'first X':>8} {'last':>5}  result")
    failures = 0
    for name in CONTROLS:
        match = results[name]
        unknown = int(match.group(2))
        failures += unknown > 0
        result = "pass" if unknown == 0 else "FAIL"
        print(f"{name:<13} {unknown:>8} {match.group(3):>8} {match.group(4):>5}  {result}")
    print()
    print(f"reset X check: {len(CONTROLS) - failures} of {len(CONTROLS)} control outputs known in each of "
          f"{arguments.cycles} core cycles after both resets ({time.monotonic() - start:.0f} s)")
    if failures:
        simulator.fail(f"{failures} control outputs are unknown after reset")


if __name__ == "__main__":
    sys.exit(main())
