#!/usr/bin/env python3
"""Distance from every register to the nearest spare cell of each kind."""

import argparse
import math
import os
import re
import sys
import time
from collections import Counter

import def_reader

KINDS = {
    "flop0": "sg13g2_sdfrbpq_1",
    "flop1": "sg13g2_sdfrbpq_1",
    "clock_gate": "sg13g2_slgcp_1",
    "mux2": "sg13g2_mux2_1",
    "xor2": "sg13g2_xor2_1",
    "buf4": "sg13g2_buf_4",
    "inv4": "sg13g2_inv_4",
    "nand3": "sg13g2_nand3_1",
    "nor3": "sg13g2_nor3_1",
    "aoi21": "sg13g2_a21oi_1",
    "oai21": "sg13g2_o21ai_1",
    "nand2": "sg13g2_nand2_1",
    "nor2": "sg13g2_nor2_1",
    "buf1": "sg13g2_buf_1",
    "inv1": "sg13g2_inv_1",
}
TIE_MASTER = "sg13g2_tielo"
SPARE = re.compile(r"spare_(c\d+)_(\w+)$")
TIE = re.compile(r"tie\d+$")
REGISTER = re.compile(r"sg13g2_sdfrbp")
ROTATED = {"E", "W", "FE", "FW"}
GRID = 50.0


class Unusable(Exception):
    pass


def require(path):
    if not os.path.isfile(path):
        raise Unusable(f"{path} is missing")


def read_sites(path):
    """Planned spare cells as name -> (master, x, y, orient), and the cluster centres."""
    require(path)
    cells = {}
    clusters = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "cell" and len(fields) == 6:
                    cells[fields[1]] = (fields[2], int(fields[3]), int(fields[4]), fields[5])
                    continue
                if fields[0] == "cluster" and len(fields) == 4:
                    clusters[fields[1]] = (int(fields[2]), int(fields[3]))
                    continue
                # ties and clock connections are the ECO's, not places
                if fields[0] == "pin" and len(fields) == 4:
                    continue
                if fields[0] == "wire" and len(fields) >= 4 and len(fields) % 2 == 0:
                    continue
            except ValueError:
                pass
            raise Unusable(f"{path}:{number}: unread line: {line.strip()}")
    return cells, clusters


def read_registers(path):
    require(path)
    points = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 2 or not all(re.fullmatch(r"-?\d+", field) for field in fields):
                raise Unusable(f"{path}:{number}: unread line: {line.strip()}")
            points.append((int(fields[0]), int(fields[1])))
    return points


def centre(master, x, y, orient, widths, heights):
    if master not in widths:
        raise Unusable(f"no LEF size for {master}")
    width, height = widths[master], heights[master]
    if orient in ROTATED:
        width, height = height, width
    return x + width / 2, y + height / 2


def nearest(points, spares, dbu):
    """Distance in um from each point to the nearest spare. The points are
    bucketed in a coarse grid, and each bucket keeps only the spares that can
    be nearest to some point in it."""
    step = GRID * dbu
    reach = step / math.sqrt(2)
    candidates = {}
    distances = []
    for x, y in points:
        key = (int(x // step), int(y // step))
        if key not in candidates:
            cx, cy = (key[0] + 0.5) * step, (key[1] + 0.5) * step
            gaps = [math.hypot(sx - cx, sy - cy) for sx, sy in spares]
            bound = min(gaps) + 2 * reach
            candidates[key] = [spare for spare, gap in zip(spares, gaps) if gap <= bound]
        best = min((sx - x) ** 2 + (sy - y) ** 2 for sx, sy in candidates[key])
        distances.append(math.sqrt(best) / dbu)
    return distances


def compare_sites(found, planned):
    """Spare cells of the DEF that are missing, extra, or off their planned site or master."""
    faults = []
    for name in sorted(set(planned) - set(found)):
        faults.append(f"{name} is planned but not in the DEF")
    for name in sorted(set(found) - set(planned)):
        faults.append(f"{name} is in the DEF but not planned")
    for name in sorted(set(found) & set(planned)):
        if found[name] != planned[name]:
            master, x, y, orient = found[name]
            want = planned[name]
            faults.append(f"{name} is {master} at ({x}, {y}) {orient}, planned {want[0]} at ({want[1]}, {want[2]}) {want[3]}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", help="routed DEF with the spare cells")
    parser.add_argument("--lef", help="standard-cell LEF (default: the kit's, under $FLOW_HOME)")
    parser.add_argument("--sites", help="eco/spare_sites.tsv")
    parser.add_argument("--registers", help="eco/register_places.tsv")
    parser.add_argument("--limit", type=float, default=200.0, help="um")
    args = parser.parse_args()

    if args.lef is None and os.environ.get("FLOW_HOME"):
        args.lef = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")
    if args.lef is None:
        parser.error("--lef is needed (FLOW_HOME is not set)")
    if args.def_file is None and not (args.sites and args.registers):
        parser.error("give --def, or --sites and --registers")
    if args.def_file and bool(args.sites) != bool(args.registers):
        parser.error("with --def, give both --sites and --registers or neither")

    start = time.time()
    try:
        require(args.lef)
        widths, heights = def_reader.read_lef_sizes(args.lef)
        dbu = 1000
        faults = []
        planned, centres = ({}, {})
        if args.sites:
            planned, centres = read_sites(args.sites)

        # Registers and spare cells
        if args.def_file:
            require(args.def_file)
            try:
                design = def_reader.read_def(args.def_file)
            except SystemExit as stop:
                raise Unusable(str(stop.code).removeprefix("FAIL: "))
            dbu = design.dbu
            registers = []
            spares = {}
            for name, item in design.components.items():
                if name.startswith("spare_"):
                    spares[name] = (item["master"], item["x"], item["y"], item["orient"])
                elif REGISTER.match(item["master"]):
                    registers.append(centre(item["master"], item["x"], item["y"], item["orient"], widths, heights))
            source = args.def_file
            if args.sites:
                faults += [f"FAIL sites: {line}" for line in compare_sites(spares, planned)]
                listed = Counter(read_registers(args.registers))
                placed = Counter((round(x), round(y)) for x, y in registers)
                missing = listed - placed
                extra = placed - listed
                for label, points in (("listed but not in the DEF", missing), ("in the DEF but not listed", extra)):
                    if points:
                        sample = ", ".join(f"({x}, {y})" for x, y in sorted(points)[:4])
                        faults.append(f"FAIL registers: {sum(points.values())} register centres {label}, such as {sample}")
        else:
            registers = read_registers(args.registers)
            spares = planned
            source = args.sites
        if not registers:
            raise Unusable(f"no register in {source}")
        if not spares:
            raise Unusable(f"no spare cell in {source}")
    except Unusable as problem:
        print(f"FAIL inputs: {problem}")
        return 2

    # Kinds and clusters
    places = {kind: [] for kind in KINDS}
    holders = {kind: set() for kind in KINDS}
    ties = 0
    tie_clusters = set()
    clusters = set()
    for name, (master, x, y, orient) in sorted(spares.items()):
        found = SPARE.match(name)
        if not found:
            faults.append(f"FAIL spares: {name} ({master}) has no cluster and kind in its name")
            continue
        cluster, kind = f"spare_{found.group(1)}", found.group(2)
        clusters.add(cluster)
        if TIE.match(kind):
            expected = TIE_MASTER
        elif kind in KINDS:
            expected = KINDS[kind]
        else:
            faults.append(f"FAIL spares: {name} ({master}) is of no known kind")
            continue
        if master != expected:
            faults.append(f"FAIL spares: {name} is {master}, not {expected}")
            continue
        try:
            point = centre(master, x, y, orient, widths, heights)
        except Unusable as problem:
            print(f"FAIL inputs: {problem}")
            return 2
        if kind in KINDS:
            places[kind].append(point)
            holders[kind].add(cluster)
        else:
            ties += 1
            tie_clusters.add(cluster)

    print(f"{source}: {len(registers)} registers, {len(spares)} spare cells in {len(clusters)} clusters")
    print(f"{'kind':<12} {'cells':>6} {'clusters':>9}  lacking")
    lacking = {}
    for kind in KINDS:
        without = sorted(clusters - holders[kind])
        lacking[kind] = without
        print(f"{kind:<12} {len(places[kind]):>6} {len(holders[kind]):>9}  {' '.join(without) or '-'}")
    print(f"{'tie':<12} {ties:>6} {len(tie_clusters):>9}")
    unmatched = sorted(clusters ^ set(centres)) if centres else []
    if unmatched:
        print(f"note: cluster lines and clusters of cells differ in {len(unmatched)}: {' '.join(unmatched[:8])}")

    # Distances by kind
    limit = args.limit
    print()
    print(f"{'kind':<12} {'farthest um':>11}  {'at x, y um':<20} {'mean um':>8} {'over limit':>10}")
    over = set()
    absent = []
    worst = (0.0, None, None)
    for kind in KINDS:
        if not places[kind]:
            print(f"{kind:<12} {'-':>11}  {'no spare':<20} {'-':>8} {len(registers):>10}")
            over.update(range(len(registers)))
            absent.append(kind)
            continue
        distances = nearest(registers, places[kind], dbu)
        far = max(range(len(distances)), key=distances.__getitem__)
        x, y = registers[far]
        beyond = [index for index, distance in enumerate(distances) if distance > limit]
        over.update(beyond)
        place = f"{x / dbu:.1f}, {y / dbu:.1f}"
        print(f"{kind:<12} {distances[far]:>11.1f}  {place:<20} {sum(distances) / len(distances):>8.1f} {len(beyond):>10}")
        if distances[far] > worst[0]:
            worst = (distances[far], kind, place)

    # Verdict
    print()
    for line in faults:
        print(line)
    failed = bool(faults)
    if over:
        failed = True
        print(f"FAIL distance: {len(over)} of {len(registers)} registers farther than {limit:.0f} um from a spare "
              f"of some kind (farthest {worst[0]:.1f} um, {worst[1]}, at {worst[2]})"
              + (f", and no spare at all of {' '.join(absent)}" if absent else ""))
    else:
        print(f"PASS distance: all {len(registers)} registers within {limit:.0f} um of a spare of each kind "
              f"(farthest {worst[0]:.1f} um, {worst[1]}, at {worst[2]})")
    short = {kind: names for kind, names in lacking.items() if names}
    if short:
        failed = True
        print("FAIL clusters: " + "; ".join(f"{' '.join(names)} without {kind}" for kind, names in short.items()))
    else:
        print(f"PASS clusters: all {len(clusters)} clusters hold each of the {len(KINDS)} kinds")
    if args.def_file and args.sites and not faults:
        print(f"PASS sites: {len(spares)} spare cells at their planned sites, "
              f"{len(registers)} register centres as listed in {args.registers}")
    print(f"{time.time() - start:.1f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
