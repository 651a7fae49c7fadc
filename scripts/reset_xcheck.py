#!/usr/bin/env python3
"""Unknown outputs of the netlist after reset, from an unknown start."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist_sim  # noqa: E402

CONTROL = ["tx_en_a", "tx_en_b", "tx_er_a", "tx_er_b", "tx_clk_a", "tx_clk_b",
           "pready", "pslverr", "irq", "cycle_start_a", "cycle_start_b"]
DATA = ["tx_data_a", "tx_data_b", "prdata"]


def unknown(value):
    return any(character in "xXzZ" for character in value)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="Verilog netlist")
    parser.add_argument("--work", default="build/netcheck/reset_xcheck",
                        help="folder for the model copy, file list and log")
    parser.add_argument("--reset-cycles", type=int, default=20,
                        help="pclk cycles with both resets asserted")
    parser.add_argument("--settle", type=int, default=32,
                        help="core cycles after release before the outputs are checked")
    parser.add_argument("--cycles", type=int, default=250,
                        help="core cycles simulated after release")
    arguments = parser.parse_args()
    if arguments.settle >= arguments.cycles:
        netlist_sim.fail("the settling time leaves no cycle to check")

    lines = netlist_sim.simulate(arguments.netlist, "reset_xcheck_tb.sv", "reset_xcheck_tb",
                                 arguments.work,
                                 [f"+reset_cycles={arguments.reset_cycles}",
                                  f"+cycles={arguments.cycles}"],
                                 "sample done")

    columns = None
    start = None
    samples = []
    for line in lines:
        words = line.split()
        if words[:1] == ["columns"]:
            columns = words[1:]
        elif words[:1] == ["start"]:
            start = dict(zip(columns or [], words[1:]))
        elif words[:1] == ["sample"] and words[1] != "done":
            samples.append((int(words[1]), dict(zip(columns or [], words[2:]))))
    if columns != CONTROL + DATA or start is None or len(samples) != arguments.cycles:
        netlist_sim.fail("the bench's output is not as expected")

    # A simulator that starts from zeros would hide every missing reset
    if not any(unknown(start[name]) for name in CONTROL):
        netlist_sim.fail("no output was unknown before reset, so the run is not four-state")

    checked = [values for cycle, values in samples if cycle > arguments.settle]
    failures = 0
    print(f"{'output':<14} {'kind':<8} {'unknown':>8}  {'first':>5}  result")
    for name in CONTROL + DATA:
        cycles = [cycle for cycle, values in samples
                  if cycle > arguments.settle and unknown(values[name])]
        first = str(cycles[0]) if cycles else "-"
        if name in CONTROL:
            result = "FAIL" if cycles else "pass"
            failures += bool(cycles)
        else:
            result = "unknown bits" if cycles else "known"
        kind = "control" if name in CONTROL else "data"
        print(f"{name:<14} {kind:<8} {len(cycles):>8}  {first:>5}  {result}")

    print(f"checked core cycles {arguments.settle + 1} to {arguments.cycles} after release "
          f"({len(checked)} samples)")
    print(f"{len(CONTROL) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
