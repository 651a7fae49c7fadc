#!/usr/bin/env python3
"""Place the spare-cell clusters on the block's routed DEF."""

import argparse
import math
import re
import sys

import numpy

import def_reader

# One cluster, in the order in which its cells take sites: the widest first, so
# that they find room nearest the centre.
CLUSTER = [
    ("flop0", "sg13g2_sdfrbpq_1"),
    ("flop1", "sg13g2_sdfrbpq_1"),
    ("clock_gate", "sg13g2_slgcp_1"),
    ("mux2", "sg13g2_mux2_1"),
    ("xor2", "sg13g2_xor2_1"),
    ("buf4", "sg13g2_buf_4"),
    ("inv4", "sg13g2_inv_4"),
    ("nand3", "sg13g2_nand3_1"),
    ("nor3", "sg13g2_nor3_1"),
    ("aoi21", "sg13g2_a21oi_1"),
    ("oai21", "sg13g2_o21ai_1"),
    ("nand2", "sg13g2_nand2_1"),
    ("nor2", "sg13g2_nor2_1"),
    ("buf1", "sg13g2_buf_1"),
    ("inv1", "sg13g2_inv_1"),
]

INPUTS = {
    "sg13g2_sdfrbpq_1": ["D", "SCD", "SCE", "RESET_B"],
    "sg13g2_slgcp_1": ["GATE", "SCE"],
    "sg13g2_mux2_1": ["A0", "A1", "S"],
    "sg13g2_xor2_1": ["A", "B"],
    "sg13g2_buf_4": ["A"],
    "sg13g2_inv_4": ["A"],
    "sg13g2_nand3_1": ["A", "B", "C"],
    "sg13g2_nor3_1": ["A", "B", "C"],
    "sg13g2_a21oi_1": ["A1", "A2", "B1"],
    "sg13g2_o21ai_1": ["A1", "A2", "B1"],
    "sg13g2_nand2_1": ["A", "B"],
    "sg13g2_nor2_1": ["A", "B"],
    "sg13g2_buf_1": ["A"],
    "sg13g2_inv_1": ["A"],
}

# The clock gate hangs on the nearest clk_core leaf with room under the fanout
# limit, and drives the two flops' clocks. With its enable tied low it passes
# no edge, yet the timer sees the flops clocked: a flop on a tied clock is an
# unclocked register, which the hand-off's SDC read-back fails on.
CLOCK_LEAF = re.compile(r"clknet_leaf_\d+_")
LEAF_FANOUT = 8

TIE = "sg13g2_tielo"
TIE_FANOUT = 8
FILLERS = {"sg13g2_fill_1", "sg13g2_fill_2"}
REGISTER = re.compile(r"sg13g2_sdfrbp")


def nearest_centre(points, centres):
    gaps = ((points[:, None, :] - centres[None, :, :]) ** 2).sum(axis=2)
    return gaps.argmin(axis=1), numpy.sqrt(gaps.min(axis=1))


def kmeans(points, centres, rounds):
    for _ in range(rounds):
        owner, _ = nearest_centre(points, centres)
        for index in range(len(centres)):
            members = points[owner == index]
            if len(members):
                centres[index] = members.mean(axis=0)
    return centres


def room_map(rows, dbu, die, tile):
    """Free row length in um over each tile of the die."""
    columns = die[2] // tile + 1
    lines = die[3] // tile + 1
    room = numpy.zeros((lines, columns))
    for row in rows.rows:
        line = (row["y"] + 1890) // tile
        used = numpy.frombuffer(bytes(row["used"]), dtype=numpy.uint8)
        sites = numpy.nonzero(used == 0)[0]
        if len(sites):
            numpy.add.at(room[line], (row["x"] + sites * rows.site) // tile, rows.site / dbu)
    return room


def snap(centre, room, tile, need, search):
    """Nearest point to a centre whose surroundings have room for a cluster."""
    cx, cy = centre
    best = None
    lines, columns = room.shape
    reach = search // tile
    column0, line0 = int(cx // tile), int(cy // tile)
    for line in range(max(2, line0 - reach), min(lines - 2, line0 + reach + 1)):
        for column in range(max(2, column0 - reach), min(columns - 2, column0 + reach + 1)):
            if room[line - 2:line + 3, column - 2:column + 3].sum() < need:
                continue
            x, y = (column + 0.5) * tile, (line + 0.5) * tile
            cost = math.hypot(x - cx, y - cy)
            if best is None or cost < best[0]:
                best = (cost, (x, y))
    return best[1] if best else None


def start_centres(registers, count, room, tile, need):
    """k-means on the registers' places, so that clusters crowd where the logic
    does, each moved to the nearest room for a cluster."""
    step = max(1, len(registers) // count)
    centres = kmeans(registers, registers[step // 2::step][:count].copy(), 30)
    placed = [snap(centre, room, tile, need, 80 * 1000) for centre in centres]
    return [point for point in placed if point is not None]


def kind_distances(registers, cells):
    """Distance from each register to the nearest spare of each kind."""
    worst = numpy.zeros(len(registers))
    for kind, _ in CLUSTER:
        places = numpy.array([(x, y) for name, _, x, y in cells if name.endswith("_" + kind)], dtype=float)
        _, distance = nearest_centre(registers, places)
        worst = numpy.maximum(worst, distance)
    return worst


class Rows:
    """Free sites of each row: fillers count as free."""

    def __init__(self, design, widths):
        self.site = design.site_width
        self.rows = []
        for row in design.rows:
            self.rows.append({"x": row["x"], "y": row["y"], "orient": row["orient"],
                              "used": bytearray(row["count"])})
        self.by_y = {}
        for row in self.rows:
            self.by_y.setdefault(row["y"], []).append(row)
        for name, item in design.components.items():
            if item["master"] in FILLERS or item["master"] not in widths:
                continue
            self.mark(item["x"], item["y"], widths[item["master"]])

    def mark(self, x, y, width):
        for row in self.by_y.get(y, []):
            first = (x - row["x"]) // self.site
            last = (x + width - row["x"] + self.site - 1) // self.site
            for site in range(max(first, 0), min(last, len(row["used"]))):
                row["used"][site] = 1

    def nearest(self, x, y, width, height, window):
        """Left edge and row of the free run nearest (x, y) for a cell of this width."""
        sites = (width + self.site - 1) // self.site
        best = None
        for row in self.rows:
            centre_y = row["y"] + height / 2
            if abs(centre_y - y) > window:
                continue
            used = row["used"]
            target = int((x - width / 2 - row["x"]) // self.site)
            low = max(0, target - window // self.site)
            high = min(len(used) - sites, target + window // self.site)
            for site in range(low, high + 1):
                if any(used[site:site + sites]):
                    continue
                left = row["x"] + site * self.site
                cost = abs(left + width / 2 - x) + abs(centre_y - y)
                if best is None or cost < best[0]:
                    best = (cost, left, row)
        if best is None:
            return None
        cost, left, row = best
        self.mark(left, row["y"], width)
        return left, row["y"], row["orient"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--clusters", type=int, default=56, help="k-means start")
    parser.add_argument("--reach", type=float, default=185.0,
                        help="um from any register to its nearest spare of each kind")
    parser.add_argument("--window", type=float, default=40.0, help="um searched around a centre")
    parser.add_argument("--output", required=True)
    parser.add_argument("--registers", help="also write the registers' centres here")
    arguments = parser.parse_args()

    widths, heights = def_reader.read_lef_sizes(arguments.lef)
    design = def_reader.read_def(arguments.def_file, nets=True)
    dbu = design.dbu
    for master in [TIE] + [master for _, master in CLUSTER]:
        if master not in widths:
            sys.exit(f"FAIL: {master} is not in {arguments.lef}")

    registers = [(item["x"] + widths[item["master"]] / 2, item["y"] + heights[item["master"]] / 2)
                 for item in design.components.values() if REGISTER.match(item["master"])]
    if not registers:
        sys.exit("FAIL: no register in the DEF")
    leaves = []
    for net, terms in design.nets.items():
        if CLOCK_LEAF.match(net):
            sinks = [design.components[name] for name, pin in terms if pin == "CLK" and name in design.components]
            if sinks and len(terms) - 1 < LEAF_FANOUT:
                leaves.append((net, [(item["x"], item["y"]) for item in sinks]))
    if not leaves:
        sys.exit("FAIL: no clk_core leaf net with room for a clock gate")
    taken = set()

    rows = Rows(design, widths)
    tile = 10 * dbu
    need = 1.3 * sum(widths[master] for _, master in CLUSTER) / dbu
    room = room_map(rows, dbu, design.die, tile)
    registers = numpy.array(sorted(registers), dtype=float)
    centres = start_centres(registers, arguments.clusters, room, tile, need)
    centres.sort(key=lambda c: (round(c[1] / (200 * dbu)), c[0]))
    window = int(arguments.window * dbu)

    def place_cluster(prefix, cx, cy):
        placed = []
        for kind, master in CLUSTER:
            site = None
            for reach in (window, 2 * window, 3 * window):
                site = site or rows.nearest(cx, cy, widths[master], heights[master], reach)
            if site is None:
                sys.exit(f"FAIL: no room for {prefix}_{kind} within {3 * arguments.window} um of its centre")
            placed.append((f"{prefix}_{kind}", master, *site))

        # inputs in row order, eight to a tie cell placed among them
        loads = []
        for name, master, x, y, _ in sorted(placed, key=lambda cell: (cell[3], cell[2])):
            loads += [(name, pin, x + widths[master] / 2, y) for pin in INPUTS[master]]
        ties = []
        pins = []
        for number in range(0, len(loads), TIE_FANOUT):
            group = loads[number:number + TIE_FANOUT]
            tx = sum(load[2] for load in group) / len(group)
            ty = sum(load[3] for load in group) / len(group) + heights[TIE] / 2
            site = None
            for reach in (window, 2 * window, 3 * window):
                site = site or rows.nearest(tx, ty, widths[TIE], heights[TIE], reach)
            if site is None:
                sys.exit(f"FAIL: no room for a tie cell of {prefix}")
            tie = f"{prefix}_tie{len(ties)}"
            ties.append((tie, TIE, *site))
            pins += [f"pin\t{name}\t{pin}\t{tie}" for name, pin, _, _ in group]
        # the gate on the nearest leaf with room, the flops on the gate
        gate = next(cell for cell in placed if cell[0].endswith("_clock_gate"))
        gx, gy = gate[2] + widths[gate[1]] / 2, gate[3]
        leaf = min((leaf for leaf in leaves if leaf[0] not in taken),
                   key=lambda leaf: min(abs(x - gx) + abs(y - gy) for x, y in leaf[1]))
        taken.add(leaf[0])
        pins.append(f"wire\t{leaf[0]}\t{gate[0]}\tCLK")
        pins.append(f"wire\t{prefix}_gclk\t{gate[0]}\tGCLK\t{prefix}_flop0\tCLK\t{prefix}_flop1\tCLK")
        return placed + ties, pins

    clusters = []
    cells = []
    lines = []

    def add_cluster(cx, cy):
        prefix = f"spare_c{len(clusters):02d}"
        members, pins = place_cluster(prefix, cx, cy)
        clusters.append(prefix)
        cells.extend((name, master, x + widths[master] / 2, y + heights[master] / 2)
                     for name, master, x, y, _ in members)
        lines.extend(pins)
        lines.extend(f"cell\t{name}\t{master}\t{x}\t{y}\t{orient}" for name, master, x, y, orient in members)
        lines.append(f"cluster\t{prefix}\t{round(cx)}\t{round(cy)}")

    for cx, cy in centres:
        add_cluster(cx, cy)
    while True:
        distance = kind_distances(registers, cells)
        worst = distance.max()
        if worst <= arguments.reach * dbu:
            break
        point = snap(registers[distance.argmax()], room, tile, need, 150 * 1000)
        if point is None:
            sys.exit("FAIL: no room for a cluster near the farthest register")
        add_cluster(*point)

    centres = clusters

    # fillers that the spares cover, which the ECO takes out
    boxes = {}
    for name, master, x, y in cells:
        boxes.setdefault(round(y - heights[master] / 2), []).append(
            (x - widths[master] / 2, x + widths[master] / 2))
    covered = 0
    for item in design.components.values():
        if item["master"] in FILLERS:
            left, right = item["x"], item["x"] + widths[item["master"]]
            covered += any(left < high and low < right for low, high in boxes.get(item["y"], []))
    cells = sum(line.startswith("cell\t") for line in lines)
    if arguments.registers:
        with open(arguments.registers, "w") as output:
            output.write(f"# Centres of the {len(registers)} registers of the routed block in DEF units, written\n"
                         f"# by scripts/spare_plan.py with the spare-cell sites. Do not edit by hand.\n")
            output.writelines(f"{round(x)}\t{round(y)}\n" for x, y in registers)
    with open(arguments.output, "w") as output:
        output.write(f"# Spare-cell sites, written by scripts/spare_plan.py from the block's routed\n"
                     f"# DEF ({len(centres)} clusters, {cells} cells; farthest\n"
                     f"# register {worst / dbu:.1f} um from a spare of some kind; {covered} fillers\n"
                     f"# under them). Do not edit by hand.\n")
        output.write("\n".join(lines) + "\n")
    print(f"{len(centres)} clusters, {cells} cells, farthest register {worst / dbu:.1f} um from a spare of some kind, "
          f"{covered} fillers under them")
    return 0


if __name__ == "__main__":
    sys.exit(main())
