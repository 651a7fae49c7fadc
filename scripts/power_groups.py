#!/usr/bin/env python3
"""Power at the workload by cell group and by unit, from the sign-off power step's instance table."""

import argparse
import collections
import csv
import re
import sys

GROUPS = [
    ("flip-flops and lockup latches", re.compile(r"^sg13g2_(s?df|dll|dlh)")),
    ("clock gates", re.compile(r"^sg13g2_s?lgcp")),
    ("SRAMs", re.compile(r"^RM_IHPSG13_")),
]
BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate)")
FILL = re.compile(r"^sg13g2_(fill|decap)")
CLOCK_NAME = re.compile(r"^(clkbuf|clkload)|_tree_|_test_feed|_read_skew|_clock_|clk_core_")

# named by the place step's planned trees
TREE_BUFFER = re.compile(r"^(reset|scan_enable)_buffer_\d+$")


def group_of(instance, cell, clock_nets):
    if TREE_BUFFER.match(instance.replace("\\", "")):
        return "reset and scan_en tree buffers"
    for name, pattern in GROUPS:
        if pattern.match(cell):
            return name
    if BUFFER.match(cell):
        return "clock tree buffers" if CLOCK_NAME.search(instance) or instance in clock_nets else "other buffers and inverters"
    if re.match(r"^sg13g2_(antenna|tie)", cell):
        return "diodes and ties"
    return "other logic"


def unit_of(instance):
    words = instance.replace("\\", "").split(".")
    if len(words) > 1:
        unit = words[0]
        if unit in ("u_egress_a", "u_egress_b") and len(words) > 2:
            unit = f"{unit}.{words[1]}"
        return unit
    return "top level (clock tree, repair and port cells)"


def read(path):
    rows = []
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            rows.append((row["instance"], row["cell"], float(row["total_w"])))
    if not rows:
        raise ValueError(f"{path}: no instances")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", metavar="NAME=instances.tsv")
    parser.add_argument("--by", choices=["group", "unit"], default="group")
    args = parser.parse_args()
    columns = []
    for argument in args.tables:
        name, _, path = argument.partition("=")
        try:
            rows = read(path)
        except (OSError, ValueError, KeyError) as error:
            print(f"ERROR {error}")
            return 2
        sums = collections.defaultdict(lambda: [0, 0.0])
        for instance, cell, watts in rows:
            if FILL.match(cell):
                continue
            key = group_of(instance, cell, set()) if args.by == "group" else unit_of(instance)
            sums[key][0] += 1
            sums[key][1] += watts
        columns.append((name, sums, sum(w for _, _, w in rows)))
    keys = sorted({key for _, sums, _ in columns for key in sums}, key=lambda k: -columns[0][1][k][1])
    header = f"{args.by:48s}" + "".join(f"{name + ' cells':>14s}{name + ' mW':>12s}" for name, _, _ in columns)
    print(header)
    for key in keys:
        line = f"{key:48s}"
        for _, sums, _ in columns:
            count, watts = sums.get(key, [0, 0.0])
            line += f"{count:14d}{watts * 1e3:12.2f}"
        print(line)
    print(f"{'total':48s}" + "".join(f"{'':14s}{total * 1e3:12.2f}" for _, _, total in columns))
    return 0


if __name__ == "__main__":
    sys.exit(main())
