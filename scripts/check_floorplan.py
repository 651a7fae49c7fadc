#!/usr/bin/env python3
"""Hold a placed DEF and the layout settings to the floorplan and scan targets."""

import argparse
import fnmatch
import math
import os
import re
import sys

LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
TOP_SIGNAL_LAYER = "Metal5"
FREE_LAYER = "TopMetal2"

# The outline is sized for the target utilization with every flop counted as
# its scan twin. Repair buffers and the scan chains then add up to 6 points,
# and a core widened to fit the macro rows may fall up to 3 points short.
UTILIZATION_BELOW = 3.0
UTILIZATION_ABOVE = 6.0
ASPECT_TOLERANCE = 0.02
POSITION_TOLERANCE = 0.01

# DEF names of the orientations used in the floorplan
DEF_ORIENT = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failed += 1


def read_settings(path):
    """Top-level 'set' lines of the settings file, with $::env() and $name substituted."""
    values = {}
    text = open(path).read()
    lines = text.splitlines()
    index = 0
    while index < len(lines):
        line = lines[index]
        index += 1
        match = re.match(r"^set (\w+) (.*)$", line)
        if not match:
            continue
        name, value = match.group(1), match.group(2).strip()
        while value.count("{") > value.count("}") and index < len(lines):
            value += "\n" + lines[index]
            index += 1
        if "[" in value and not value.startswith("{"):
            continue
        if value.startswith("{") and value.endswith("}"):
            value = value[1:-1]
            values[name] = value.split()
            continue

        def substitute(found):
            if found.group(1):
                return os.environ.get(found.group(1), "")
            item = values.get(found.group(2), "")
            return " ".join(item) if isinstance(item, list) else item

        values[name] = re.sub(r"\$::env\((\w+)\)|\$(\w+)", substitute, value)
    return values


def read_lef(paths):
    """Sizes, classes and pin directions of the macros, and the site sizes."""
    masters = {}
    sites = {}
    for path in paths:
        current = None
        site = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if line.startswith("MACRO "):
                current = {"size": (0.0, 0.0), "class": "", "pins": {}}
                masters[words[1]] = current
            elif line.startswith("SITE "):
                site = words[1]
            elif words[0] == "SIZE" and current is not None:
                current["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "SIZE" and site is not None:
                sites[site] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and current is not None and not current["class"]:
                current["class"] = words[1]
            elif words[0] == "PIN" and current is not None:
                pin = words[1]
                current["pins"][pin] = ""
            elif words[0] == "DIRECTION" and current is not None and pin is not None:
                current["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if current is not None and words[1] == pin:
                    pin = None
                elif site is not None and words[1] == site:
                    site = None
    return masters, sites


def statements(lines):
    """DEF statements of a section, each as one list of words."""
    words = []
    for line in lines:
        for word in line.split():
            if word == ";":
                if words:
                    yield words
                words = []
            else:
                words.append(word)


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "special_layers": set()}
    section = None
    body = []
    for line in open(path):
        stripped = line.strip()
        words = stripped.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                design["die"] = numbers[:4]
            elif words[0] == "ROW":
                design["rows"].append(words)
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
                body = []
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            parse_section(design, section, body)
            section = None
            continue
        body.append(stripped)
    return design


def parse_section(design, section, body):
    for words in statements(body):
        if words[0] != "-":
            continue
        name = words[1]
        if section == "COMPONENTS":
            component = {"master": words[2], "placed": False}
            for position, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    component["placed"] = True
                    component["status"] = word
                    component["x"] = int(words[position + 2])
                    component["y"] = int(words[position + 3])
                    component["orient"] = words[position + 5]
            design["components"][name] = component
        elif section == "PINS":
            pin = {"use": "SIGNAL", "layers": set()}
            for position, word in enumerate(words):
                if word == "USE":
                    pin["use"] = words[position + 1]
                elif word == "LAYER":
                    pin["layers"].add(words[position + 1])
                elif word in ("PLACED", "FIXED"):
                    pin["x"] = int(words[position + 2])
                    pin["y"] = int(words[position + 3])
                elif word == "NET":
                    pin["net"] = words[position + 1]
            design["pins"][name] = pin
        elif section == "NETS":
            terms = []
            layers = set()
            position = 2
            wiring = False
            while position < len(words):
                # connections come first; after the first "+" only routing points follow
                if words[position] == "+":
                    wiring = True
                if not wiring and words[position] == "(" and position + 3 < len(words) and words[position + 3] == ")":
                    terms.append((words[position + 1], words[position + 2]))
                    position += 4
                    continue
                if words[position] in ("ROUTED", "FIXED", "COVER", "NEW") and position + 1 < len(words):
                    layers.add(words[position + 1])
                position += 1
            design["nets"][name] = {"terms": terms, "layers": layers}
        elif section == "SPECIALNETS":
            for position, word in enumerate(words):
                if word in ("ROUTED", "FIXED", "COVER", "NEW") and position + 1 < len(words):
                    design["special_layers"].add(words[position + 1])


def pin_sides(settings):
    """Die edge of each pin pattern of the settings."""
    sides = {}
    for pattern in settings["core_pins"] + settings["scan_out_pins"]:
        sides[pattern] = "south"
    for pattern in settings["apb_pins"] + settings["host_pins"]:
        sides[pattern] = "north"
    for pattern in settings["port_pins"]:
        sides[pattern.replace("@", "a")] = "west"
        sides[pattern.replace("@", "b")] = "east"
    return sides


def side_of_pin(name, sides):
    return next((side for pattern, side in sides.items() if fnmatch.fnmatchcase(name, pattern)), None)


def nearest_edge(x, y, die):
    x1, y1, x2, y2 = die
    distances = {"west": x - x1, "east": x2 - x, "south": y - y1, "north": y2 - y}
    return min(distances, key=distances.get)


def edge_layer(settings, side):
    """Pin layer of a die edge, as the floorplan places them: wires leave west and east along x."""
    return settings["pin_layer_horizontal"] if side in ("west", "east") else settings["pin_layer_vertical"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--settings", required=True, help="flow/settings.tcl")
    parser.add_argument("--spares", metavar="PREFIX", help="name prefix of spare scan flops, which stay off the chains")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    lef_files = [settings["tech_lef"], settings["cell_lef"]]
    lef_files += [f"{settings['sram_dir']}/lef/{master}.lef" for master in settings["sram_masters"]]
    for path in lef_files + [args.def_file]:
        if not os.path.isfile(path):
            print(f"FAIL inputs: {path} is missing")
            return 1
    masters, sites = read_lef(lef_files)
    design = read_def(args.def_file)
    units = design["units"]
    report = Report()

    def microns(value):
        return value / units

    # Outline
    die_x1, die_y1, die_x2, die_y2 = [microns(value) for value in design["die"]]
    die_width = die_x2 - die_x1
    die_height = die_y2 - die_y1
    aspect = float(settings["aspect_ratio"])
    ratio = die_height / die_width
    report.check("outline", abs(ratio / aspect - 1.0) <= ASPECT_TOLERANCE and die_width > die_height,
                 f"die {die_width:.2f} x {die_height:.2f} um, height over width {ratio:.4f} "
                 f"(target {aspect}, within {ASPECT_TOLERANCE:.0%})")

    site_width, site_height = sites[settings["site"]]
    core = [math.inf, math.inf, -math.inf, -math.inf]
    for words in design["rows"]:
        x, y = microns(int(words[3])), microns(int(words[4]))
        count, step = int(words[7]), microns(int(words[11]))
        core = [min(core[0], x), min(core[1], y), max(core[2], x + count * step), max(core[3], y + site_height)]
    core_x1, core_y1, core_x2, core_y2 = core
    core_area = (core_x2 - core_x1) * (core_y2 - core_y1)

    def box_of(component):
        width, height = masters[component["master"]]["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = microns(component["x"]), microns(component["y"])
        return (x, y, x + width, y + height)

    components = design["components"]
    macros = {name: item for name, item in components.items() if masters[item["master"]]["class"] == "BLOCK"}
    cells = {name: item for name, item in components.items() if name not in macros}

    # Utilization
    cell_area = sum(masters[item["master"]]["size"][0] * masters[item["master"]]["size"][1]
                    for item in cells.values() if not item["master"].startswith(("sg13g2_fill", "sg13g2_decap")))
    macro_area = sum(masters[item["master"]]["size"][0] * masters[item["master"]]["size"][1]
                     for item in macros.values())
    utilization = 100.0 * (cell_area + macro_area) / core_area
    target = float(settings["utilization"])
    report.check("utilization", target - UTILIZATION_BELOW <= utilization <= target + UTILIZATION_ABOVE,
                 f"{utilization:.1f}% of a {core_x2 - core_x1:.2f} x {core_y2 - core_y1:.2f} um core "
                 f"(target {target:.0f}%, -{UTILIZATION_BELOW:.0f} to +{UTILIZATION_ABOVE:.0f} points)")
    unplaced = [name for name, item in components.items() if not item["placed"]]
    report.check("placed", not unplaced, f"{len(unplaced)} unplaced instances {unplaced[:3]}")

    # Macro places and orientations
    def port_of(name):
        for part in re.split(r"[./]", name):
            found = re.search(r"(^|_)([ab])$", part)
            if found:
                return found.group(2)
        return None

    def has_word(name, word):
        return re.search(rf"(^|[./_]){word}\d*($|[./_])", name) is not None

    expected = {}
    roles = {"egress": {"a": [], "b": []}, "gcl": {"a": [], "b": []}, "ldi": []}
    for name, item in macros.items():
        master = item["master"]
        if master == settings["egress_master"] and settings["egress_unit"] in name:
            roles["egress"].setdefault(port_of(name), []).append(name)
        elif master == settings["gcl_master"] and settings["gcl_unit"] in name:
            roles["gcl"].setdefault(port_of(name), []).append(name)
        elif master == settings["ldi_master"] and settings["ldi_unit"] in name:
            roles["ldi"].append(name)
        else:
            report.check("macro roles", False, f"{name} ({master}) has no role")
    roles_found = (all(len(roles["egress"].get(port, [])) == 2 for port in "ab")
                   and all(len(roles["gcl"].get(port, [])) == 1 for port in "ab")
                   and len(roles["ldi"]) == 2)
    report.check("macro roles", roles_found,
                 f"{sum(len(value) for value in roles['egress'].values())} egress buffers, "
                 f"{sum(len(value) for value in roles['gcl'].values())} gate lists, {len(roles['ldi'])} image memories")
    if roles_found:
        for port, west in (("a", True), ("b", False)):
            lower, upper = sorted(roles["egress"][port])
            for name, south in ((lower, True), (upper, False)):
                orient = ("MX" if south else "R0") if west else ("R180" if south else "MY")
                expected[name] = (orient, "west" if west else "east", "south" if south else "north")
            expected[roles["gcl"][port][0]] = ("R0" if west else "MY", "west" if west else "east", None)
        for name in roles["ldi"]:
            inbound = has_word(name, settings["ldi_in_word"])
            expected[name] = ("MX" if inbound else "R0", "centre", "south" if inbound else "north")

    for name, (orient, across, along) in sorted(expected.items()):
        item = macros[name]
        x1, y1, x2, y2 = box_of(item)
        faults = []
        if item["orient"] != DEF_ORIENT[orient]:
            faults.append(f"orientation {item['orient']}, not {DEF_ORIENT[orient]} ({orient})")
        if across == "west" and abs(x1 - core_x1) > POSITION_TOLERANCE:
            faults.append(f"not on the west core edge (x {x1:.2f})")
        if across == "east" and abs(x2 - core_x2) > POSITION_TOLERANCE:
            faults.append(f"not on the east core edge (x {x2:.2f})")
        if across == "centre" and abs((x1 + x2) / 2 - (core_x1 + core_x2) / 2) > 1.0:
            faults.append("not centred")
        if along == "south" and abs(y1 - core_y1) > POSITION_TOLERANCE:
            faults.append(f"not on the south core edge (y {y1:.2f})")
        if along == "north" and abs(y2 - core_y2) > POSITION_TOLERANCE:
            faults.append(f"not on the north core edge (y {y2:.2f})")
        if item.get("status") != "FIXED":
            faults.append("not fixed")
        report.check("macro", not faults, f"{name} {item['orient']} at ({x1:.2f}, {y1:.2f}) "
                     + ("; ".join(faults) if faults else f"{orient}, {across}, {along or 'edge'}"))

    # Keep-outs
    halo = float(settings["macro_halo"])
    keep_outs = []
    for name, item in macros.items():
        x1, y1, x2, y2 = box_of(item)
        keep_outs.append((name, x1 - halo, y1 - halo, x2 + halo, y2 + halo))
    intruders = []
    for name, item in cells.items():
        if not item["placed"]:
            continue
        x1, y1, x2, y2 = box_of(item)
        for macro, kx1, ky1, kx2, ky2 in keep_outs:
            if x1 < kx2 - 1e-6 and kx1 < x2 - 1e-6 and y1 < ky2 - 1e-6 and ky1 < y2 - 1e-6:
                intruders.append(f"{name} near {macro}")
                break
    report.check("keep-outs", not intruders,
                 f"{len(intruders)} cells within {halo:.0f} um of a macro" + (f", such as {intruders[:3]}" if intruders else ""))

    # Pin sides
    sides = pin_sides(settings)
    edge_macros = {"south": [], "north": [], "west": [], "east": []}
    for name, item in macros.items():
        x1, y1, x2, y2 = box_of(item)
        if abs(y1 - core_y1) <= POSITION_TOLERANCE:
            edge_macros["south"].append((x1, x2))
        if abs(y2 - core_y2) <= POSITION_TOLERANCE:
            edge_macros["north"].append((x1, x2))
        if abs(x1 - core_x1) <= POSITION_TOLERANCE:
            edge_macros["west"].append((y1, y2))
        if abs(x2 - core_x2) <= POSITION_TOLERANCE:
            edge_macros["east"].append((y1, y2))
    misplaced = []
    unmatched = []
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name, pin in sorted(signal_pins.items()):
        want = side_of_pin(name, sides)
        if want is None:
            unmatched.append(name)
            continue
        if "x" not in pin:
            misplaced.append(f"{name} unplaced")
            continue
        x, y = microns(pin["x"]), microns(pin["y"])
        side = nearest_edge(x, y, (die_x1, die_y1, die_x2, die_y2))
        along = x if side in ("south", "north") else y
        if side != want:
            misplaced.append(f"{name} on the {side} edge, not {want}")
        elif any(low < along < high for low, high in edge_macros[side]):
            misplaced.append(f"{name} behind a macro on the {side} edge")
    report.check("pin sides", not misplaced and not unmatched,
                 f"{len(signal_pins)} pins, {len(misplaced)} misplaced {misplaced[:4]}, "
                 f"{len(unmatched)} without a side {unmatched[:4]}")

    # Layers
    signal_layers = settings["signal_layers"]
    top = max(LAYER_ORDER.index(layer) for layer in signal_layers)
    pin_layers = set()
    for pin in signal_pins.values():
        pin_layers |= pin["layers"]
    wire_layers = set()
    for net in design["nets"].values():
        wire_layers |= net["layers"]
    adjusted = settings["route_adjustment"][0::2]
    high = sorted(layer for layer in pin_layers | wire_layers | set(adjusted)
                  if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > LAYER_ORDER.index(TOP_SIGNAL_LAYER))
    report.check("signal layers", top <= LAYER_ORDER.index(TOP_SIGNAL_LAYER) and not high,
                 f"settings up to {LAYER_ORDER[top]}, pins on {sorted(pin_layers)}, "
                 f"wires on {sorted(wire_layers) or 'none yet'}" + (f", above {TOP_SIGNAL_LAYER}: {high}" if high else ""))
    report.check("free layer", FREE_LAYER not in design["special_layers"] and FREE_LAYER not in wire_layers,
                 f"supply wires on {sorted(design['special_layers'])}")

    # Scan chains
    scan_masters = set(settings["scan_flop_map"][1::2])
    latch_master = settings["scan_lockup_latch"]
    loads = {}
    net_pins = {}
    for net_name, net in design["nets"].items():
        for component, pin in net["terms"]:
            if component == "PIN":
                net_pins.setdefault(net_name, []).append(pin)
            else:
                loads.setdefault(net_name, []).append((component, pin))
    pin_net = {}
    for net_name, net in design["nets"].items():
        for component, pin in net["terms"]:
            pin_net[(component, pin)] = net_name
    for name, pin in signal_pins.items():
        if "net" in pin:
            net_pins.setdefault(pin["net"], [])
            if name not in net_pins[pin["net"]]:
                net_pins[pin["net"]].append(name)

    def is_buffer(component):
        return re.match(r"sg13g2_(buf|dlygate)", components[component]["master"]) is not None

    def is_inverter(component):
        return re.match(r"sg13g2_inv_", components[component]["master"]) is not None

    def next_element(net_name):
        """Scan element that a net reaches through buffers and inverters: a flop, a latch or a port."""
        hits = []
        seen = set()
        work = [net_name]
        while work:
            current = work.pop()
            if current in seen:
                continue
            seen.add(current)
            for port in net_pins.get(current, []):
                if port.startswith("scan_out"):
                    hits.append(("port", port))
            for component, pin in loads.get(current, []):
                master = components[component]["master"]
                if master in scan_masters and pin == "SCD":
                    hits.append(("flop", component))
                elif master == latch_master and pin == "D":
                    hits.append(("latch", component))
                elif is_buffer(component) and pin == "A" and (component, "X") in pin_net:
                    work.append(pin_net[(component, "X")])
                elif is_inverter(component) and pin == "A" and (component, "Y") in pin_net:
                    # repair may split a long scan wire with a pair of inverters
                    work.append(pin_net[(component, "Y")])
        return hits

    chain_count = int(settings["scan_chains"])
    flops_in_design = {name for name, item in components.items() if item["master"] in scan_masters}
    visited = set()
    chain_faults = []
    lengths = []
    for chain in range(chain_count):
        start = f"scan_in[{chain}]"
        net_name = signal_pins.get(start, {}).get("net")
        if net_name is None:
            chain_faults.append(f"no port {start}")
            continue
        length = 0
        while True:
            hits = next_element(net_name)
            if len(hits) != 1:
                chain_faults.append(f"chain {chain} reaches {len(hits)} scan elements from net {net_name}")
                break
            kind, name = hits[0]
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    chain_faults.append(f"chain {chain} ends on {name}")
                break
            if name in visited:
                chain_faults.append(f"chain {chain} visits {name} twice")
                break
            visited.add(name)
            if kind == "flop":
                length += 1
            net_name = pin_net.get((name, "Q"))
            if net_name is None:
                chain_faults.append(f"chain {chain} stops at {name}")
                break
        lengths.append(length)
    left_out = flops_in_design - visited
    spare_flops = {name for name in left_out if args.spares and name.startswith(args.spares)}
    left_out -= spare_flops
    report.check("scan chains", not chain_faults and not left_out and len(lengths) == chain_count,
                 f"{chain_count} chains of {lengths} flops, {len(left_out)} scan flops on no chain"
                 + (f" {sorted(left_out)[:3]}" if left_out else "")
                 + (f", {len(spare_flops)} spare flops ({args.spares}*) passed over, which stay off the chains "
                    "until a metal-only change puts one to use" if args.spares else "")
                 + (f", {chain_faults[:3]}" if chain_faults else ""))
    plain = [name for name, item in components.items() if re.match(r"sg13g2_dfrbp", item["master"])]
    report.check("scan flops", not plain, f"{len(flops_in_design)} scan flops, {len(plain)} flops without scan")

    print(f"{report.failed} checks failed" if report.failed else "all checks passed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
