#!/usr/bin/env python3
"""Cells of each layout stage by kind, with their area, from the stage DEFs."""
import argparse
import collections
import re
import sys

KINDS = [
    "synthesized",
    "port buffers",
    "scan lockup latches",
    "tie cells",
    "reset and scan_en tree buffers",
    "placement repair buffers",
    "clock tree",
    "read capture delay",
    "setup and slew repair",
    "hold cells, functional",
    "hold cells, shift",
    "antenna diodes",
    "fill",
]

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")

# named by the place step's planned trees
TREE_BUFFER = re.compile(r"^(reset|scan_enable)_buffer_\d+$")


def read_components(path):
    cells = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                return cells
            if inside:
                match = COMPONENT.match(line)
                if match:
                    cells[match.group(1)] = match.group(2)
    sys.exit(f"{path}: no end of COMPONENTS")


def read_netlist_cells(path):
    names = set()
    pattern = re.compile(r"^\s*(sg13g2_\S+|RM_IHPSG13_\S+)\s+(\\\S+|\S+)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                names.add(match.group(2).replace("\\", ""))
    if not names:
        sys.exit(f"{path}: no cells found")
    return names


def read_sizes(lef_paths):
    sizes = {}
    macro = None
    for path in lef_paths:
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


def classify(name, master, synthesized, first_seen, shift_hold):
    base = name.replace("\\", "")
    leaf = base.split("/")[-1]
    if master.startswith(("sg13g2_fill", "sg13g2_decap")):
        return "fill"
    if master.startswith("sg13g2_antenna"):
        return "antenna diodes"
    if base in synthesized:
        return "synthesized"
    if TREE_BUFFER.match(base):
        return "reset and scan_en tree buffers"
    if leaf.startswith("scan_lockup"):
        return "scan lockup latches" if "_tie" not in leaf else "tie cells"
    if master.startswith(("sg13g2_tiehi", "sg13g2_tielo")):
        return "tie cells"
    if leaf.startswith(("port_buffer_", "tx_clock_port_")):
        return "port buffers"
    if leaf.startswith(("clkbuf", "clkload", "clone", "tx_clock_", "rx_clk_")) or "_tree_" in leaf or "_test_feed_" in leaf:
        return "clock tree"
    if leaf.startswith("read_skew"):
        return "read capture delay"
    if leaf.startswith("hold"):
        return "hold cells, shift" if base in shift_hold else "hold cells, functional"
    if first_seen.get(base) in ("global", "stitched", "repaired", "placed"):
        return "placement repair buffers"
    return "setup and slew repair"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--shift-hold", help="names of the shift-mode hold cells, one a line")
    parser.add_argument("stages", nargs="+", help="NAME=DEF, in flow order")
    args = parser.parse_args()

    synthesized = read_netlist_cells(args.synth)
    sizes = read_sizes(args.lef)
    shift_hold = set()
    if args.shift_hold:
        with open(args.shift_hold) as handle:
            shift_hold = {line.strip().replace("\\", "") for line in handle if line.strip()}

    first_seen = {}
    rows = []
    for stage in args.stages:
        name, path = stage.split("=", 1)
        cells = read_components(path)
        counts = collections.Counter()
        areas = collections.Counter()
        for cell, master in cells.items():
            first_seen.setdefault(cell.replace("\\", ""), name)
        for cell, master in cells.items():
            if master not in sizes:
                sys.exit(f"{path}: no size for {master}")
            kind = classify(cell, master, synthesized, first_seen, shift_hold)
            counts[kind] += 1
            areas[kind] += sizes[master]
        rows.append((name, counts, areas, len(cells)))

    width = max(len(kind) for kind in KINDS + ["total without fill"])
    header = f"{'kind':<{width}}" + "".join(f"{name:>11}" for name, _, _, _ in rows)
    print(header)
    for kind in KINDS:
        print(f"{kind:<{width}}" + "".join(f"{counts[kind]:>11}" for _, counts, _, _ in rows))
    print(f"{'total without fill':<{width}}" + "".join(
        f"{total - counts['fill']:>11}" for _, counts, _, total in rows))
    print()
    name, counts, areas, total = rows[-1]
    print(f"Area by kind at {name}, um2")
    for kind in KINDS:
        print(f"{kind:<{width}}{counts[kind]:>11}{areas[kind]:>14.0f}")
    print(f"{'total without fill':<{width}}{total - counts['fill']:>11}"
          f"{sum(areas.values()) - areas['fill']:>14.0f}")


if __name__ == "__main__":
    main()
