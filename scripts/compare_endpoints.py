#!/usr/bin/env python3
"""Endpoints whose slack fell between two routed layouts, by the clock leaf of
their register."""

import argparse
import collections
import os
import re
import sys

import def_reader

ENDPOINT = re.compile(r"^(\S+)(?: \(\S+\))?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)")
GROUP = re.compile(r"^(?:max_delay/setup|min_delay/hold) group (\S+)")


def read_report(path):
    if not os.path.exists(path):
        sys.exit(f"FAIL: {path} is missing")
    slacks = {}
    group = None
    with open(path) as report:
        for line in report:
            found = GROUP.match(line)
            if found:
                group = found.group(1)
                continue
            found = ENDPOINT.match(line)
            if found:
                slacks[(group, found.group(1))] = float(found.group(4))
    if not slacks:
        sys.exit(f"FAIL: {path} holds no endpoint")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="report prefix of the earlier layout")
    parser.add_argument("--after", required=True, help="report prefix of the later layout")
    parser.add_argument("--def", dest="def_file", required=True, help="the later layout's DEF")
    parser.add_argument("--sites", required=True, help="spare-cell sites with their clock connections")
    parser.add_argument("--threshold", type=float, default=0.010, help="ns of lost slack that is listed")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    design = def_reader.read_def(arguments.def_file, nets=True)
    clock_net = {}
    for net, terms in design.nets.items():
        for cell, pin in terms:
            if pin in ("CLK", "A_CLK", "B_CLK"):
                clock_net[cell] = net
    gates = {}
    places = {}
    with open(arguments.sites) as sites:
        for line in sites:
            fields = line.split()
            if fields and fields[0] == "cell":
                places[fields[1]] = (int(fields[3]), int(fields[4]))
            elif fields and fields[0] == "wire" and not fields[1].startswith("spare_"):
                gates[fields[1]] = fields[2]
    reach = {}
    for net, gate in gates.items():
        gx, gy = places[gate]
        sinks = [design.components[cell] for cell, pin in design.nets[net] if pin == "CLK" and cell != gate]
        reach[net] = min(abs(item["x"] - gx) + abs(item["y"] - gy) for item in sinks) / design.dbu

    lines = []
    summary = []
    by_leaf = collections.Counter()
    for mode in ("func", "shift"):
        for corner in ("slow", "fast"):
            for side, check in (("max", "setup"), ("min", "hold")):
                before = read_report(f"{arguments.before}.{mode}.{corner}.{side}.txt")
                after = read_report(f"{arguments.after}.{mode}.{corner}.{side}.txt")
                if set(before) != set(after):
                    sys.exit(f"FAIL: {mode} {corner} {check}: the two layouts time other endpoints")
                lost = sorted((after[key] - before[key], key) for key in after
                              if after[key] - before[key] < -arguments.threshold)
                worst = min(after.values())
                summary.append(f"{mode:<6} {corner:<5} {check:<6} {len(after):>6} {len(lost):>6} "
                               + (f"{lost[0][0] * 1000:>8.1f}  {lost[0][1][1]}" if lost else f"{'-':>8}")
                               + f"  (worst slack {min(before.values()):.4f} -> {worst:.4f})")
                for change, (group, endpoint) in lost:
                    cell = endpoint.rsplit("/", 1)[0]
                    leaf = clock_net.get(cell)
                    if leaf in gates:
                        cause = f"capture clock on {leaf}, which gained {gates[leaf]} ({reach[leaf]:.0f} um)"
                        by_leaf[leaf] += 1
                    else:
                        cause = f"capture clock on {leaf or 'no leaf'}, which gained no spare"
                    lines.append(f"{mode}\t{corner}\t{check}\t{endpoint}\t{before[(group, endpoint)]:.4f}\t"
                                 f"{after[(group, endpoint)]:.4f}\t{change * 1000:.1f}\t{cause}")

    with open(arguments.output, "w") as output:
        output.write("# mode, corner, check, endpoint, slack before and after (ns), change (ps), cause\n")
        output.write("\n".join(lines) + "\n")
    print(f"{'mode':<6} {'corner':<5} {'check':<6} {'ends':>6} {'lost':>6} {'worst ps':>8}  endpoint")
    print("\n".join(summary))
    print(f"\nendpoints that lost more than {arguments.threshold * 1000:.0f} ps, by the leaf of their own clock:")
    for leaf, count in by_leaf.most_common():
        print(f"  {leaf:<28} {gates[leaf]:<22} {reach[leaf]:6.0f} um  {count:4d}")
    others = sum(1 for line in lines if "gained no spare" in line)
    print(f"  on a leaf that gained no spare {others:>33d}")
    print(f"listed in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
