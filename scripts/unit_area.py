#!/usr/bin/env python3
"""Registers, cells and area of each top-level unit in a flat netlist.

Synthesis keeps the unit in the names of registers and macros only, so most
combinational cells fall under generated names.
"""
import argparse
import collections
import re
import sys

CELL = re.compile(r"^\s*(sg13g2_\S+|RM_IHPSG13_\S+)\s+(\\\S+|\S+)\s*\(")
REGISTER = re.compile(r"^sg13g2_s?df|^sg13g2_dl")


def read_sizes(paths):
    sizes = {}
    macro = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^\s*MACRO\s+(\S+)", line)
                if match:
                    macro = match.group(1)
                    continue
                match = re.match(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if match and macro:
                    sizes[macro] = float(match.group(1)) * float(match.group(2))
                    macro = None
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    cells = collections.Counter()
    registers = collections.Counter()
    area = collections.Counter()
    with open(args.netlist) as handle:
        for line in handle:
            match = CELL.match(line)
            if not match:
                continue
            master, name = match.group(1), match.group(2).replace("\\", "")
            if master not in sizes:
                sys.exit(f"no size for {master}")
            unit = name.split(".")[0] if name.startswith("u_") else "generated names"
            cells[unit] += 1
            area[unit] += sizes[master]
            if REGISTER.match(master):
                registers[unit] += 1
    if not cells:
        sys.exit(f"{args.netlist}: no cells found")

    print(f"{'unit':<16}{'cells':>9}{'registers':>11}{'area um2':>12}")
    for unit in sorted(cells, key=lambda name: -area[name]):
        print(f"{unit:<16}{cells[unit]:>9}{registers[unit]:>11}{area[unit]:>12.0f}")
    print(f"{'total':<16}{sum(cells.values()):>9}{sum(registers.values()):>11}{sum(area.values()):>12.0f}")


if __name__ == "__main__":
    main()
