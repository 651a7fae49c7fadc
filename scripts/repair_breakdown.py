#!/usr/bin/env python3
"""Placement repair buffers by the step that added them and by the kind of net they serve."""
import argparse
import collections
import re
import sys

# repair cells are known by their names
REPAIR_NAME = re.compile(r"^(rebuffer|fanout|load_slew|max_cap|split|wire|hold|remap)\d+$")
PLANNED_NAME = re.compile(r"^(reset|scan_enable)_buffer_\d+$")
BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate)\w*_\d+$")
REGISTER = re.compile(r"^sg13g2_(s?df|dl)")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
DESIGN_REPAIR = ("fanout", "load_slew", "max_cap", "split", "wire")

STEPS = ["global placement", "design repair", "timing repair", "hold repair"]
KINDS = [
    "resets after their synchronizers",
    "scan_en and test_mode",
    "clock-gate enables",
    "time counter bits",
    "SRAM address, data and write enables",
    "crossing the centre column",
    "other",
]


def unescape(name):
    return name.replace("\\", "")


def read_lefs(paths):
    """Output pins, area and width of every master, and the masters that are blocks."""
    outputs = collections.defaultdict(set)
    areas = {}
    widths = {}
    blocks = set()
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif macro and pin is None and words[:2] == ["CLASS", "BLOCK"]:
                    blocks.add(macro)
                elif macro and pin is None and words[0] == "SIZE":
                    widths[macro] = float(words[1])
                    areas[macro] = float(words[1]) * float(words[3])
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                    outputs[macro].add(pin)
                elif pin and words[:2] == ["END", pin]:
                    pin = None
    return outputs, areas, widths, blocks


def statements(handle, section):
    """Statements of one DEF section, each as a list of words."""
    inside = False
    words = []
    for line in handle:
        if not inside:
            inside = line.startswith(section + " ")
            continue
        if line.startswith("END " + section):
            return
        words.extend(line.split())
        if words and words[-1] == ";":
            yield words
            words = []


def location(words):
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "FIRM", "COVER"):
            return int(words[index + 2]), int(words[index + 3])
    return None


def read_def(path):
    cells = {}
    places = {}
    ports = {}
    nets = {}
    units = 1000
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
                break
        for words in statements(handle, "COMPONENTS"):
            name = unescape(words[1])
            cells[name] = words[2]
            places[name] = location(words)
        for words in statements(handle, "PINS"):
            ports[unescape(words[1])] = location(words)
        for words in statements(handle, "NETS"):
            pins = []
            index = 2
            while index + 3 < len(words) and words[index] == "(":
                pins.append((unescape(words[index + 1]), words[index + 2]))
                index += 4
            nets[unescape(words[1])] = pins
    if not cells or not nets:
        sys.exit(f"{path}: no components or nets")
    return cells, places, ports, nets, units


def read_synthesized(path):
    names = set()
    pattern = re.compile(r"^\s*(sg13g2_\S+|RM_IHPSG13_\S+)\s+(\\\S+|\S+)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                names.add(unescape(match.group(2)))
    if not names:
        sys.exit(f"{path}: no cells found")
    return names


class Design:
    def __init__(self, path, lefs):
        self.cells, self.places, self.ports, self.nets, self.units = read_def(path)
        self.outputs, self.areas, self.widths, self.blocks = lefs
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.input_net = {}
        self.output_net = {}
        for net, pins in self.nets.items():
            ports = []
            for inst, pin in pins:
                if inst == "PIN":
                    ports.append(pin)
                elif pin in self.outputs.get(self.cells.get(inst), ()):
                    self.driver[net] = (inst, pin)
                    self.output_net[(inst, pin)] = net
                else:
                    self.loads[net].append((inst, pin))
                    self.input_net[(inst, pin)] = net
            for port in ports:
                if net in self.driver:
                    self.loads[net].append(("PIN", port))
                else:
                    self.driver[net] = ("PIN", port)

    def place(self, inst, pin):
        return self.ports.get(pin) if inst == "PIN" else self.places.get(inst)

    def root(self, inst, through):
        """The net ahead of the first of a chain of buffers, and its driver."""
        seen = set()
        net = self.input_net.get((inst, "A"))
        while net is not None and net not in seen:
            seen.add(net)
            source = self.driver.get(net)
            if source is None or source[0] not in through:
                return net, source
            net = self.input_net.get((source[0], "A"))
        return net, None

    def leaves(self, net, through):
        found = []
        work = [net]
        seen = set()
        while work:
            current = work.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.loads.get(current, ()):
                if inst in through:
                    work.extend(self.output_net[(inst, output)] for output in self.outputs[self.cells[inst]]
                                if (inst, output) in self.output_net)
                else:
                    found.append((inst, pin))
        return found


def step_of(name, global_cells):
    prefix = REPAIR_NAME.match(name).group(1)
    if prefix == "hold":
        return "hold repair"
    if prefix in DESIGN_REPAIR:
        return "design repair"
    if global_cells is not None and name in global_cells:
        return "global placement"
    return "timing repair"


def kind_of(design, source, leaves, column):
    masters = [design.cells.get(inst, "") for inst, _ in leaves]
    pins = [pin for _, pin in leaves]
    driver = source[1] if source and source[0] == "PIN" else (source[0] if source else "")
    if driver in ("scan_en", "test_mode", "port_buffer_scan_en", "port_buffer_test_mode") or (
            pins and all(pin == "SCE" for pin in pins)):
        return "scan_en and test_mode"
    if pins and 2 * sum(pin in ("RESET_B", "SET_B") for pin in pins) >= len(pins):
        return "resets after their synchronizers"
    if any(CLOCK_GATE.match(master) and pin == "GATE" for master, pin in zip(masters, pins)):
        return "clock-gate enables"
    if driver.startswith("u_time.") and REGISTER.match(design.cells.get(driver, "")):
        return "time counter bits"
    if any(master in design.blocks for master in masters):
        return "SRAM address, data and write enables"
    if column:
        points = [design.place(*source)] if source else []
        points += [design.place(inst, pin) for inst, pin in leaves]
        xs = [point[0] for point in points if point]
        if xs and min(xs) < column[0] and max(xs) > column[1]:
            return "crossing the centre column"
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed or later DEF")
    parser.add_argument("--global-def", help="DEF after global placement, which tells its buffers apart")
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--column", default="RM_IHPSG13_2P_512x32_c2_bm_bist",
                        help="macro whose extent in x is the centre column")
    parser.add_argument("--nets", type=int, default=0, help="also list this many nets with the most buffers")
    args = parser.parse_args()

    lefs = read_lefs(args.lef)
    design = Design(args.def_path, lefs)
    synthesized = read_synthesized(args.synth)
    global_cells = set(read_def(args.global_def)[0]) if args.global_def else None

    repair = set()
    planned = collections.Counter()
    rebuilt = 0
    for name, master in design.cells.items():
        if name in synthesized:
            continue
        if PLANNED_NAME.match(name):
            planned[PLANNED_NAME.match(name).group(1)] += 1
        elif REPAIR_NAME.match(name) and BUFFER.match(master):
            repair.add(name)
        elif REPAIR_NAME.match(name):
            rebuilt += 1
    through = repair | {name for name in design.cells if PLANNED_NAME.match(name)}

    column = None
    xs = [design.places[name][0] for name, master in design.cells.items()
          if master == args.column and design.places.get(name)]
    if xs:
        column = (min(xs), max(xs) + round(design.widths[args.column] * design.units))

    kinds = {}
    counts = collections.defaultdict(collections.Counter)
    areas = collections.Counter()
    per_net = collections.Counter()
    roots = {}
    for name in sorted(repair):
        net, source = design.root(name, through)
        if net not in kinds:
            leaves = design.leaves(net, through) if net else []
            kinds[net] = kind_of(design, source, leaves, column)
            roots[net] = (source, len(leaves))
        counts[kinds[net]][step_of(name, global_cells)] += 1
        areas[kinds[net]] += design.areas[design.cells[name]]
        per_net[net] += 1

    steps = STEPS if global_cells is not None else STEPS[1:]
    nets = collections.Counter(kinds.values())
    width = max(len(kind) for kind in KINDS)
    print(f"{'net kind':<{width}}{'nets':>7}" + "".join(f"{step:>18}" for step in steps)
          + f"{'buffers':>9}{'area um2':>10}")
    totals = collections.Counter()
    for kind in KINDS:
        row = counts[kind]
        totals.update(row)
        print(f"{kind:<{width}}{nets[kind]:>7}" + "".join(f"{row[step]:>18}" for step in steps)
              + f"{sum(row.values()):>9}{areas[kind]:>10.0f}")
    print(f"{'total':<{width}}{sum(nets.values()):>7}" + "".join(f"{totals[step]:>18}" for step in steps)
          + f"{sum(totals.values()):>9}{sum(areas.values()):>10.0f}")
    print(f"Rebuilt logic cells beside these: {rebuilt}")
    print(f"Planned tree buffers: {planned['reset']} on resets, {planned['scan_enable']} on scan_en")

    if args.nets:
        print()
        print(f"{'buffers':>8}{'loads':>8}  {'kind':<{width}}  net (driver)")
        for net, count in per_net.most_common(args.nets):
            source, loads = roots[net]
            driver = "/".join(source) if source else "none"
            print(f"{count:>8}{loads:>8}  {kinds[net]:<{width}}  {net} ({driver})")


if __name__ == "__main__":
    main()
