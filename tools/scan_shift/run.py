import argparse
import os
import re
import sys
import time

import chains as scan_chains
import simulator
from netlist import Netlist, NetlistError

BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_tb.sv")
RESULT = re.compile(r"^SCAN chain=(\d+) traced_length=(-?\d+) traced_inverts=(\d) flush_polarity=([01x]) "
                    r"walk_length=(-?\d+) checked=(\d+) wrong=(\d+) unknown=(\d+) first_wrong_cycle=(-?\d+)$", re.M)


def cut_copy(source, chain, work):
    """A copy of the netlist whose chain is cut at its middle flop: that flop's SI is tied low."""
    netlist = Netlist(source)
    traced = scan_chains.trace(netlist, chain + 1)[chain]
    if traced.error or not traced.flops:
        raise NetlistError(f"chain {chain} cannot be traced, so it cannot be cut: {traced.error}")
    flop = traced.flops[len(traced.flops) // 2]
    statement = netlist.text[flop.start:flop.end]
    cut, count = re.subn(r"\.SI\s*\([^)]*\)", ".SI(1'b0)", statement)
    if count != 1:
        raise NetlistError(f"{flop.name} has no SI connection to cut")
    path = os.path.join(work, f"cut_chain_{chain}.v")
    with open(path, "w") as out:
        out.write(netlist.text[:flop.start] + cut + netlist.text[flop.end:])
    print(f"cut: chain {chain} at flop {len(traced.flops) // 2 + 1} of {len(traced.flops)} ({flop.name}), copy {path}")
    return path


def write_header(traced, path):
    lengths = [len(chain.flops) if chain.error is None else -1 for chain in traced]
    inverts = [chain.inversions % 2 if chain.error is None else 0 for chain in traced]
    longest = max(max(lengths), max(len(chain.flops) for chain in traced), 1)
    with open(path, "w") as out:
        out.write(f"localparam int CHAINS = {len(traced)};\n")
        out.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        out.write(f"localparam bit INVERTS [CHAINS] = '{{{', '.join(map(str, inverts))}}};\n")
        # A chain without a trace is measured by the walking one, which must reach its end
        out.write(f"localparam int LONGEST = {longest if all(length >= 0 for length in lengths) else 2 * longest + 64};\n")


def main():
    parser = argparse.ArgumentParser(description="Scan shift through every chain of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--chains", type=int, default=20)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for the simulation")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cut-chain", type=int, help="run on a copy with this chain cut, which must fail")
    arguments = parser.parse_args()
    start = time.monotonic()

    # NETLIST AND CHAINS
    netlist_path = os.path.abspath(arguments.netlist)
    if not os.path.isfile(netlist_path):
        simulator.fail(f"no netlist at {netlist_path}")
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    try:
        if arguments.cut_chain is not None:
            netlist_path = cut_copy(netlist_path, arguments.cut_chain, work)
        netlist = Netlist(netlist_path)
    except (NetlistError, OSError) as error:
        simulator.fail(str(error))
    width = sum(1 for port in netlist.inputs if port.startswith("scan_in["))
    if width != arguments.chains:
        simulator.fail(f"the netlist has {width} scan inputs, {arguments.chains} chains are expected")
    traced = scan_chains.trace(netlist, arguments.chains)
    closed = scan_chains.closed_gates(netlist)
    gated = []
    for chain in traced:
        gated.append(sum(1 for flop in chain.flops
                         if set(scan_chains.gates_on_clock(netlist, flop.net("CLK"))) & closed))
    print(f"netlist: {netlist_path}")
    print(f"scan flops in chains: {sum(len(chain.flops) for chain in traced)}, "
          f"lockup latches: {sum(len(chain.lockups) for chain in traced)}, "
          f"clock gates that shift cannot open: {len(closed)}")
    for chain in traced:
        if chain.error:
            print(f"trace: chain {chain.index}: {chain.error}")
    write_header(traced, os.path.join(work, "chains.svh"))

    # SIMULATION
    try:
        log = simulator.run(work, netlist_path, BENCH, "scan_shift_tb", arguments.timeout,
                            plusargs=[f"+seed={arguments.seed}"])
    except (simulator.SimulationError, OSError) as error:
        simulator.fail(str(error))
    results = {int(match.group(1)): match for match in RESULT.finditer(log)}
    if sorted(results) != list(range(arguments.chains)) or "SCAN done" not in log:
        simulator.fail(f"the bench reported {len(results)} of {arguments.chains} chains")

    # JUDGEMENT
    print()
    print(f"{'chain':>5} {'flops':>5} {'lockups':>7} {'inverts':>7} {'flush':>5} {'walk':>5} "
          f"{'checked':>7} {'wrong':>5} {'X':>5} {'gated':>5}  result")
    failures = 0
    for chain in traced:
        match = results[chain.index]
        polarity, walk = match.group(4), int(match.group(5))
        checked, wrong, unknown = int(match.group(6)), int(match.group(7)), int(match.group(8))
        expected_polarity = str(chain.inversions % 2)
        reasons = []
        if chain.error:
            reasons.append("not traced")
        elif polarity != expected_polarity:
            reasons.append(f"flush returns {polarity}, {expected_polarity} expected")
        if walk < 0:
            reasons.append("walking one lost")
        elif chain.error is None and walk != len(chain.flops):
            reasons.append(f"walking one after {walk} cycles")
        if checked == 0:
            reasons.append("nothing checked")
        if wrong:
            reasons.append(f"{wrong} bits wrong from cycle {match.group(9)}")
        result = "pass" if not reasons else "FAIL: " + "; ".join(reasons)
        failures += bool(reasons)
        print(f"{chain.index:>5} {len(chain.flops):>5} {len(chain.lockups):>7} {chain.inversions:>7} {polarity:>5} "
              f"{walk:>5} {checked:>7} {wrong:>5} {unknown:>5} {gated[chain.index]:>5}  {result}")
    print()
    print("flops: scan flops traced from scan_in to scan_out; inverts: inversions along the chain; "
          "flush: scan_out after the all-zero flush; walk: cycles until the walking one returns; "
          "gated: flops behind a clock gate that shift cannot open")
    print(f"scan shift: {arguments.chains - failures} of {arguments.chains} chains pass "
          f"({time.monotonic() - start:.0f} s)")
    if failures:
        simulator.fail(f"{failures} chains do not return their pattern")


if __name__ == "__main__":
    sys.exit(main())
