#!/usr/bin/env python3
"""Shift a pattern through every scan chain of the netlist."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist_sim  # noqa: E402

PATTERN_MARGIN = 128


def read_chains(path):
    chains = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "chain":
            match = re.fullmatch(r"scan_in\[(\d+)\]", words[2])
            if len(words) != 5 or not match or words[3] != f"scan_out[{match.group(1)}]":
                netlist_sim.fail(f"{path}:{number}: unreadable chain line")
            current = int(match.group(1))
            chains[current] = {"length": int(words[4]), "flops": []}
        elif current is None:
            netlist_sim.fail(f"{path}:{number}: member before the first chain line")
        elif words[0] != "lockup":
            chains[current]["flops"].append(words[0].replace("\\", ""))
    if not chains:
        netlist_sim.fail(f"{path}: no chain")
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            netlist_sim.fail(f"chain {index}: header gives {chain['length']} flops, "
                             f"the list holds {len(chain['flops'])}")
    return chains


def read_shifts(lines, width):
    inputs = [[] for _ in range(width)]
    outputs = [[] for _ in range(width)]
    for line in lines:
        words = line.split()
        if len(words) != 4 or words[0] != "shift":
            continue
        if int(words[1]) != len(inputs[0]):
            netlist_sim.fail(f"shift cycle {words[1]} out of order")
        for bit in range(width):
            inputs[bit].append(words[2][width - 1 - bit])
            outputs[bit].append(words[3][width - 1 - bit])
    return ["".join(bits) for bits in inputs], ["".join(bits) for bits in outputs]


# The whole sequence must come back, its trailing zeros included, so a bit
# dropped or repeated anywhere in the chain moves or breaks the match.
def find_latency(output, sequence):
    last_one = sequence.rfind("1")
    for latency in range(len(output) - last_one):
        if output[latency:] == sequence[:len(output) - latency]:
            return latency
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="Verilog netlist with stitched chains")
    parser.add_argument("chains", help="chain list written by the stitching step")
    parser.add_argument("--work", default="build/netcheck/scan_shift",
                        help="folder for the model copy, file list and log")
    arguments = parser.parse_args()

    chains = read_chains(arguments.chains)
    width = 8
    if sorted(chains) != list(range(width)):
        netlist_sim.fail(f"expected chains 0 to {width - 1}, found {sorted(chains)}")
    cycles = max(chain["length"] for chain in chains.values()) + PATTERN_MARGIN

    lines = netlist_sim.simulate(arguments.netlist, "scan_shift_tb.sv", "scan_shift_tb",
                                 arguments.work, [f"+cycles={cycles}"], "shift done")
    inputs, outputs = read_shifts(lines, width)
    if len(inputs[0]) != cycles + 1:
        netlist_sim.fail(f"{len(inputs[0])} shift cycles logged, {cycles + 1} expected")

    failures = 0
    print(f"{'chain':>5} {'flops':>6} {'seen':>6}  result")
    for index in range(width):
        expected = chains[index]["length"]
        latency = find_latency(outputs[index], inputs[index])
        if latency == expected:
            result = "pass"
        else:
            failures += 1
            if latency is not None:
                result = "FAIL, length differs"
            else:
                others = [(source, find_latency(outputs[index], inputs[source]))
                          for source in range(width) if source != index]
                others = [f"scan_in[{source}] after {seen}" for source, seen in others
                          if seen is not None]
                result = "FAIL, pattern not seen" + (f" (carries {', '.join(others)})" if others else "")
        # Flops without a reset reach scan_out ahead of the pattern, last flop first
        unknown = [chains[index]["flops"][expected - 1 - cycle]
                   for cycle in range(min(expected, len(outputs[index])))
                   if outputs[index][cycle] not in "01"]
        seen = "-" if latency is None else str(latency)
        print(f"{index:>5} {expected:>6} {seen:>6}  {result}")
        if unknown:
            print(f"        {len(unknown)} flops unknown after reset: {', '.join(unknown[:4])}"
                  + (" ..." if len(unknown) > 4 else ""))

    total = sum(chain["length"] for chain in chains.values())
    print(f"{total} scan flops in {width} chains")
    print(f"{width - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
