#!/usr/bin/env python3
"""Markers of the kit's antenna deck and of its stricter form, each with its ratio, place and net."""

import argparse
import glob
import math
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import defaultdict

from def_reader import read_def

# the allowance is given against this limit (Ant.a and Ant.b)
ALLOWANCE_LIMIT = 200.0
AREA_TOLERANCE = 0.01
AREA_FLOOR = 0.002
BIN = 20.0

LAYER_TAGS = {"Metal1": "m1", "Metal2": "m2", "Metal3": "m3", "Metal4": "m4", "Metal5": "m5",
              "TopMetal1": "tm1", "TopMetal2": "tm2",
              "Via1": "v1", "Via2": "v2", "Via3": "v3", "Via4": "v4", "TopVia1": "tv1", "TopVia2": "tv2"}
STEP_TAGS = ("m1_ratio", "v1_ratio", "m2_ratio", "v2_ratio", "m3_ratio", "v3_ratio", "m4_ratio", "v4_ratio",
             "m5_ratio", "tv1_ratio", "tm1_ratio", "tv2_ratio", "tm2_ratio")
LINK_RATIO = 5.0
ROUTING_LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
NUMBER = r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"


class InputError(Exception):
    pass


# report database

def cumulative_tag(rule):
    """Value that Ant.b/d/e/f judge: the sum from Metal1 (or Via1) up to the rule's layer."""
    found = re.fullmatch(r"Ant\.([bdef])_(\w+)", rule)
    if not found or found.group(2) not in LAYER_TAGS:
        return None
    kind, layer = found.groups()
    tag = LAYER_TAGS[layer]
    if kind in "be":
        return "m1_ratio" if tag == "m1" else f"sum_m1_{tag}"
    return f"sum_v1_{tag}" if tag != "v1" else "sum_v1"


def rule_limit(description):
    found = re.search(rf"(?:=|:)\s*({NUMBER})\.?\s*$", description or "")
    return float(found.group(1)) if found else None


def parse_trans(text):
    """KLayout's DCplxTrans text (r90 *1 10,20) as a function of a point."""
    found = re.fullmatch(rf"\s*([rm])({NUMBER})\s+\*({NUMBER})\s+({NUMBER}),({NUMBER})\s*", text or "")
    if not found:
        raise InputError(f"unread cell reference {text!r}")
    kind, angle, scale, dx, dy = found.groups()
    angle, scale, dx, dy = float(angle), float(scale), float(dx), float(dy)

    # mNN mirrors at the axis NN degrees from x
    def apply(point):
        x, y = point
        if kind == "m":
            theta = math.radians(2 * angle)
            x, y = x * math.cos(theta) + y * math.sin(theta), x * math.sin(theta) - y * math.cos(theta)
        else:
            theta = math.radians(angle)
            x, y = x * math.cos(theta) - y * math.sin(theta), x * math.sin(theta) + y * math.cos(theta)
        return x * scale + dx, y * scale + dy

    return apply


def parse_geometry(text):
    """Points and area of a marker's shape (polygon, box, edge or edge pair) in the cell's um."""
    kind, _, body = text.partition(":")
    kind = kind.strip()
    numbers = re.findall(rf"({NUMBER}),({NUMBER})", body)
    points = [(float(x), float(y)) for x, y in numbers]
    if not points:
        return None
    area = 0.0
    if kind == "polygon":
        hull = body.split("/")[0]
        outline = [(float(x), float(y)) for x, y in re.findall(rf"({NUMBER}),({NUMBER})", hull)]
        area = abs(sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(outline, outline[1:] + outline[:1]))) / 2
    elif kind == "box" and len(points) == 2:
        area = abs(points[1][0] - points[0][0]) * abs(points[1][1] - points[0][1])
    return kind, points, area


def read_lyrdb(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such report")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise InputError(f"{path}: unreadable XML ({error})")
    if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
        raise InputError(f"{path}: no categories or items, not a KLayout report database")
    top = (root.findtext("top-cell") or "").strip()

    # categories, nested ones as 'outer.inner'
    descriptions = {}

    def walk(element, prefix):
        for category in element.findall("category"):
            name = prefix + (category.findtext("name") or "").strip()
            descriptions[name] = (category.findtext("description") or "").strip()
            inner = category.find("categories")
            if inner is not None:
                walk(inner, name + ".")

    walk(root.find("categories"), "")

    # cell references up to the top cell
    references = {}
    cells = root.find("cells")
    for cell in (cells.findall("cell") if cells is not None else []):
        name = (cell.findtext("name") or "").strip()
        variant = (cell.findtext("variant") or "").strip()
        qualified = f"{name}:{variant}" if variant else name
        refs = []
        for ref in cell.findall("references/ref"):
            refs.append(((ref.findtext("parent") or "").strip(), parse_trans(ref.findtext("trans"))))
        references[qualified] = refs

    def to_top(cell, point, depth=0):
        if cell == top or (cell.split(":")[0] == top and not references.get(cell)):
            return point
        refs = references.get(cell)
        if not refs or depth > 50:
            return None
        parent, trans = refs[0]
        return to_top(parent, trans(point), depth + 1)

    markers = []
    for number, item in enumerate(root.find("items").findall("item"), 1):
        category = ".".join(part.strip("'") for part in re.findall(r"'[^']*'|[^.']+",
                                                                   (item.findtext("category") or "").strip()))
        cell = (item.findtext("cell") or top).strip()
        geometry = None
        tags = {}
        for value in item.findall("values/value"):
            text = (value.text or "").strip()
            tagged = re.fullmatch(r"\[#?([^\]]+)\]\s*(\w+):\s*(.*)", text, re.S)
            if tagged:
                name, kind, content = tagged.groups()
                if kind == "float":
                    try:
                        tags[name] = float(content)
                    except ValueError:
                        raise InputError(f"{path}: item {number}: unread value {text!r}")
                continue
            if geometry is None and re.match(r"(polygon|box|edge-pair|edge|path)\s*:", text):
                geometry = parse_geometry(text)
        if category not in descriptions:
            raise InputError(f"{path}: item {number} is in an unknown category {category!r}")
        if geometry is None:
            raise InputError(f"{path}: item {number} ({category}) has no shape")
        kind, points, area = geometry
        placed = [to_top(cell, point) for point in points]
        marker = {"rule": category, "cell": cell, "area": area, "tags": tags, "box": None, "note": ""}
        if cell != top:
            count = item.findtext("multiplicity") or "1"
            marker["note"] = f" (marker of cell {cell}, {count} placements, the first shown)"
        if all(point is not None for point in placed):
            xs = [x for x, _ in placed]
            ys = [y for _, y in placed]
            marker["box"] = (min(xs), min(ys), max(xs), max(ys))
        markers.append(marker)
    return {"path": path, "top": top, "generator": (root.findtext("generator") or "").strip(),
            "descriptions": descriptions, "markers": markers}


def judge(marker, descriptions, allowance):
    """Ratio, limit and allowed ratio of a marker; the allowance stands only against ALLOWANCE_LIMIT."""
    tags = marker["tags"]
    rule = marker["rule"]
    ratio = tags.get("ratio")
    if ratio is None:
        tag = cumulative_tag(rule)
        ratio = tags.get(tag) if tag else None
    limit = tags.get("max_ratio", rule_limit(descriptions.get(rule)))
    if limit is None:
        allowed = None
    elif abs(limit - ALLOWANCE_LIMIT) < 1e-9:
        allowed = allowance
    else:
        allowed = limit
    marker.update(ratio=ratio, limit=limit, allowed=allowed,
                  above=ratio is None or allowed is None or ratio > allowed)


# LEF and DEF

def read_lefs(paths):
    macros = {}
    widths = {}
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"{path}: no such LEF")
        macro = pin = layer = None
        in_layer = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "LAYER" and macro is None and len(words) == 2:
                in_layer = words[1]
            elif key == "WIDTH" and in_layer and macro is None and in_layer not in widths:
                widths[in_layer] = float(words[1])
            elif key == "END" and in_layer and words[1:2] == [in_layer]:
                in_layer = None
            elif key == "MACRO":
                macro = {"size": None, "pins": {}}
                macros[words[1]] = macro
                in_layer = None
            elif macro is None:
                continue
            elif key == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = {"direction": "INPUT", "use": "SIGNAL", "gate": 0.0, "partial": {}}
                macro["pins"][words[1]] = pin
            elif key == "OBS":
                pin = None
            elif pin is not None and key == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and key == "USE":
                pin["use"] = words[1]
            elif pin is not None and key == "ANTENNAGATEAREA":
                pin["gate"] = max(pin["gate"], float(words[1]))
            elif pin is not None and key == "ANTENNAPARTIALMETALAREA" and "LAYER" in words:
                layer = words[words.index("LAYER") + 1]
                pin["partial"][layer] = pin["partial"].get(layer, 0.0) + float(words[1])
            elif pin is not None and key == "END" and len(words) > 1 and words[1] in macro["pins"]:
                pin = None
    return macros, widths


def default_lefs(masters):
    """The platform's tech and cell LEFs and the kit's LEF of each SRAM that the DEF places."""
    flow, pdk = os.environ.get("FLOW_HOME"), os.environ.get("PDK_ROOT")
    if not flow or not pdk:
        raise InputError("give --lef, or set FLOW_HOME and PDK_ROOT")
    platform = os.path.join(flow, "platforms/ihp-sg13g2/lef")
    lefs = [os.path.join(platform, "sg13g2_tech.lef"), os.path.join(platform, "sg13g2_stdcell.lef")]
    for path in sorted(glob.glob(os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_sram/lef/*.lef"))):
        if os.path.splitext(os.path.basename(path))[0] in masters:
            lefs.append(path)
    return lefs


def placed_box(component, size, dbu):
    width, height = size
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["x"] / dbu, component["y"] / dbu
    return (x, y, x + width, y + height)


class Instances:
    """Placed components with gate inputs, looked up by point."""

    def __init__(self, design, macros):
        self.boxes = {}
        self.bins = defaultdict(list)
        missing = set()
        for name, component in design.components.items():
            macro = macros.get(component["master"])
            if macro is None or macro["size"] is None:
                missing.add(component["master"])
                continue
            if not any(pin["gate"] > 0 for pin in macro["pins"].values()):
                continue
            box = placed_box(component, macro["size"], design.dbu)
            self.boxes[name] = box
            for column in range(int(box[0] // BIN), int(box[2] // BIN) + 1):
                for row in range(int(box[1] // BIN), int(box[3] // BIN) + 1):
                    self.bins[column, row].append(name)
        if missing:
            raise InputError(f"no LEF macro for {len(missing)} masters of the DEF, e.g. {sorted(missing)[0]}")

    def at(self, x, y):
        found = [name for name in self.bins.get((int(x // BIN), int(y // BIN)), [])
                 if self.boxes[name][0] <= x <= self.boxes[name][2] and self.boxes[name][1] <= y <= self.boxes[name][3]]
        return found[0] if len(found) == 1 else None


def routed_areas(path, wanted, widths, dbu):
    """Metal area (um2) of each wanted net's routing by layer, wires as drawn plus patches; vias are left out."""
    areas = {net: defaultdict(float) for net in wanted}
    in_nets = False
    net = None
    for line in open(path):
        stripped = line.strip()
        if not in_nets:
            in_nets = stripped.startswith("NETS ")
            continue
        if stripped.startswith("END NETS"):
            break
        if stripped.startswith("- "):
            name = stripped.split()[1].replace("\\", "")
            net = name if name in areas else None
        if net is None or ("ROUTED" not in stripped and not stripped.startswith("NEW")):
            continue
        words = stripped.replace("(", " ( ").replace(")", " ) ").split()
        for start in [index for index, word in enumerate(words) if word in ("ROUTED", "NEW")]:
            layer = words[start + 1]
            rest = words[start + 2:]
            points = []
            index = 0
            while index < len(rest) and rest[index] not in ("NEW", "+", ";"):
                if rest[index] == "RECT" and index + 5 < len(rest):
                    x1, y1, x2, y2 = (float(word) for word in rest[index + 2:index + 6])
                    areas[net][layer] += abs(x2 - x1) * abs(y2 - y1) / dbu ** 2
                    index += 7
                    continue
                if rest[index] == "(" and index + 3 < len(rest):
                    x = rest[index + 1]
                    y = rest[index + 2]
                    previous = points[-1] if points else (0.0, 0.0)
                    points.append((previous[0] if x == "*" else float(x), previous[1] if y == "*" else float(y)))
                    index = rest.index(")", index) + 1
                    continue
                index += 1
            width = widths.get(layer)
            if len(points) >= 2 and width:
                for (x1, y1), (x2, y2) in zip(points, points[1:]):
                    length = (abs(x2 - x1) + abs(y2 - y1)) / dbu
                    areas[net][layer] += (length + width) * width
    return areas


# net of each marker

def group_key(deck, index, marker):
    """Markers that share every per-layer ratio (or antenna_check's areas) lie on one net fragment."""
    tags = marker["tags"]
    base = sorted((name, f"{value:.9g}") for name, value in tags.items()
                  if re.fullmatch(r"(t?[mv]\d_ratio|has_diode|agate|ametal)", name))
    if not base:
        return (deck, "single", index)
    return (deck, marker["rule"] if "agate" in tags else "", tuple(base))


def input_nets(instance, master, connections):
    """Gate area of the instance's inputs on each net."""
    nets = defaultdict(float)
    pins = defaultdict(list)
    for pin_name, pin in master["pins"].items():
        if pin["gate"] <= 0 or pin["use"] in ("POWER", "GROUND"):
            continue
        net = connections.get((instance, pin_name))
        if net is not None:
            nets[net] += pin["gate"]
            pins[net].append(pin_name)
    return nets, pins


def fragment_links(groups):
    """Groups that share every ratio from some routing layer up lie on one fragment of that layer."""
    parent = {key: key for key in groups}

    def find(key):
        while parent[key] != key:
            parent[key] = parent[parent[key]]
            key = parent[key]
        return key

    seen = {}
    for key, members in groups.items():
        tags = members[0]["tags"]
        if "agate" in tags or not any(re.fullmatch(r"t?[mv]\d_ratio", name) for name in tags):
            continue
        values = [tags.get(tag, 0.0) for tag in STEP_TAGS]
        for step in range(STEP_TAGS.index("m2_ratio"), len(STEP_TAGS)):
            # A layer with little metal on it can repeat between unrelated nets, so it links nothing.
            if values[step] < LINK_RATIO:
                continue
            suffix = (key[0], step) + tuple(f"{value:.9g}" for value in values[step:])
            if suffix in seen:
                parent[find(key)] = find(seen[suffix])
            else:
                seen[suffix] = key
    fragments = defaultdict(list)
    for key in groups:
        fragments[find(key)].append(key)
    return list(fragments.values())


def gate_candidates(markers, instance, design, macros, connections):
    """Nets of the instance's inputs whose gate area matches (or can hold) the markers' gates."""
    master = macros[design.components[instance]["master"]]
    nets, pins = input_nets(instance, master, connections)
    if "agate" in markers[0]["tags"]:
        gate = markers[0]["tags"]["agate"]
    else:
        shapes = {tuple(round(value, 4) for value in marker["box"]): marker["area"] for marker in markers}
        gate = sum(shapes.values())
    slack = max(AREA_FLOOR, AREA_TOLERANCE * gate)
    matching = {net for net, area in nets.items() if abs(area - gate) <= slack}
    # A fragment may hold only some gates of a macro's input, never more than all of them.
    holding = {net for net, area in nets.items() if area >= gate - slack}
    return matching or holding, bool(matching), pins, gate


def resolve(groups, instances, design, macros, connections):
    """Candidates by gate area, then the net common to a fragment's cells; returns what needs routed areas."""
    placed = {}
    adopt = []
    for key, members in groups.items():
        by_instance = defaultdict(list)
        for marker in members:
            if marker["box"] is None:
                marker.update(net=None, found=f"not found: marker in cell {marker['cell']}, not placed in the top")
                continue
            x1, y1, x2, y2 = marker["box"]
            instance = instances.at((x1 + x2) / 2, (y1 + y2) / 2)
            marker["instance"] = instance
            if instance is None:
                marker.update(net=None, found="not found: not inside one placed cell with inputs")
                continue
            by_instance[instance].append(marker)
        placed[key] = {instance: (markers, gate_candidates(markers, instance, design, macros, connections))
                       for instance, markers in by_instance.items()}
        outside = [marker for marker in members if marker["box"] is not None and marker["instance"] is None]
        if outside and by_instance:
            adopt.append((outside, [marker for markers in by_instance.values() for marker in markers]))

    pending = []
    for fragment in fragment_links(groups):
        cells = [entry for key in fragment for entry in placed[key].items()]
        if not cells:
            continue
        common = set.intersection(*(candidates[0] for _, (_, candidates) in cells))
        cell_count = len({instance for instance, _ in cells})
        for key in fragment:
            group_common = (set.intersection(*(candidates[0] for _, candidates in placed[key].values()))
                            if placed[key] else set())
            for instance, (markers, (matching, by_area, pins, gate)) in placed[key].items():
                if cell_count > 1 and len(common) == 1:
                    own, how = common, f"net common to the inputs of {cell_count} cells on one fragment"
                elif len(placed[key]) > 1 and group_common:
                    own, how = group_common, f"net common to the inputs of {len(placed[key])} cells"
                elif by_area:
                    own, how = matching, "gate area of the input pin"
                else:
                    own, how = matching, "only input whose gate area can hold the marker's"
                for marker in markers:
                    marker.update(candidates=sorted(own), pins=pins, gate=gate)
                    if len(own) == 1:
                        marker.update(net=next(iter(own)), found=how)
                    elif not own:
                        marker.update(net=None, found="not found: no input of the cell on a net has that much gate area")
                    else:
                        pending.append(marker)
    return pending, adopt


def adopt_nets(adopt):
    """Markers of a fragment that lie outside every cell (poly, say) take the net of the rest."""
    for outside, inside in adopt:
        nets = {marker.get("net") for marker in inside}
        if len(nets) == 1 and None not in nets:
            net = nets.pop()
            for marker in outside:
                marker.update(net=net, found="same ratios as the fragment's markers inside cells")


def settle(pending, areas, macros, design):
    """Drop candidates whose routing cannot hold the metal that the marker's ratios imply."""
    for marker in pending:
        master = macros[design.components[marker["instance"]]["master"]]
        kept = []
        for net in marker["candidates"]:
            partial = defaultdict(float)
            for pin_name in marker["pins"].get(net, []):
                for layer, area in master["pins"][pin_name]["partial"].items():
                    partial[layer] += area
            fits = True
            for layer in ROUTING_LAYERS:
                ratio = marker["tags"].get(f"{LAYER_TAGS[layer]}_ratio")
                if not ratio:
                    continue
                needed = ratio * marker["gate"]
                # Routed areas leave out vias and line-ends, so a net is dropped only when even
                # twice its routing falls short.
                if 2 * areas[net].get(layer, 0.0) + partial[layer] + 0.5 < needed:
                    fits = False
            if fits:
                kept.append(net)
        if len(kept) == 1:
            marker.update(net=kept[0], found=f"routed area, 1 of {len(marker['candidates'])} input nets can hold it")
        else:
            shown = ", ".join(kept[:4]) + (", ..." if len(kept) > 4 else "")
            marker.update(net=None, found=f"not found: {len(kept)} input nets of the cell remain ({shown})")


# report

def fmt(value, digits=2):
    return "-" if value is None else f"{value:.{digits}f}"


def table(rows, header):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, help="report database of the kit's antenna.drc")
    parser.add_argument("--strict", required=True, help="report database of the stricter deck")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the same layout")
    parser.add_argument("--lef", nargs="+", help="technology, cell and macro LEFs "
                        "(default: the platform's tech and cell LEFs and the kit's SRAM LEFs)")
    parser.add_argument("--ratio", type=float, default=220.0,
                        help="highest ratio that may stand in the strict deck, against a limit of 200")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        decks = {"kit": read_lyrdb(args.kit), "strict": read_lyrdb(args.strict)}
        if not os.path.isfile(args.def_path):
            raise InputError(f"{args.def_path}: no such DEF")
        try:
            design = read_def(args.def_path, nets=True)
        except SystemExit as error:
            raise InputError(str(error).replace("FAIL: ", "", 1))
        lefs = args.lef or default_lefs({component["master"] for component in design.components.values()})
        macros, widths = read_lefs(lefs)
        design_name = None
        for line in open(args.def_path):
            if line.startswith("DESIGN "):
                design_name = line.split()[1]
                break
        for deck in decks.values():
            if deck["top"] != design_name:
                raise InputError(f"{deck['path']}: top cell {deck['top']}, but the DEF holds {design_name}")
        instances = Instances(design, macros)
    except (InputError, OSError, UnicodeDecodeError) as error:
        print(f"ERROR {error}")
        return 2

    connections = {}
    for net, terms in design.nets.items():
        for component, pin in terms:
            connections[component, pin] = net

    groups = defaultdict(list)
    for deck_name, deck in decks.items():
        for index, marker in enumerate(deck["markers"]):
            marker["deck"] = deck_name
            marker.setdefault("net", None)
            marker.setdefault("instance", None)
            marker.setdefault("found", "")
            judge(marker, deck["descriptions"], args.ratio)
            groups[group_key(deck_name, index, marker)].append(marker)

    pending, adopt = resolve(groups, instances, design, macros, connections)
    if pending:
        wanted = {net for marker in pending for net in marker["candidates"]}
        try:
            areas = routed_areas(args.def_path, wanted, widths, design.dbu)
        except (OSError, ValueError, IndexError) as error:
            print(f"ERROR {args.def_path}: routing unread ({error})")
            return 2
        settle(pending, areas, macros, design)
    adopt_nets(adopt)

    # summary
    summary = []
    for deck_name, deck in decks.items():
        markers = deck["markers"]
        above = sum(marker["above"] for marker in markers)
        nets = {marker["net"] for marker in markers if marker["net"]}
        unfound = sum(marker["net"] is None for marker in markers)
        summary.append([deck_name, len(markers), above, len(nets), unfound])
    header = ["deck", "markers", "above allowed", "nets", "net not found"]

    lines = [f"Antenna decks on {design_name}", ""]
    lines.append(f"Kit deck report:    {args.kit} ({decks['kit']['generator']})")
    lines.append(f"Strict deck report: {args.strict} ({decks['strict']['generator']})")
    lines.append(f"Routed DEF:         {args.def_path}")
    lines.append(f"LEF:                {', '.join(os.path.basename(path) for path in lefs)}")
    lines.append("")
    lines.append(f"A ratio up to {args.ratio:g} may stand in the strict deck where the rule's limit is "
                 f"{ALLOWANCE_LIMIT:g} (Ant.a, Ant.b). Every other marker is allowed only its rule's own limit, "
                 "and a marker without a readable ratio or limit fails. Any marker of the kit deck fails. "
                 "The ratio shown is the value the rule judges: antenna_check's ratio for Ant.a and Ant.c, "
                 "the sum from Metal1 (or Via1) up to the rule's layer for Ant.b/d/e/f.")
    lines.append("")
    lines.append("Each marker is a gate (or, for Ant.a and Ant.c, the poly or contact) of a net fragment, "
                 "the part of a net joined to the gate up to the layer checked. "
                 "Its cell is the placed component of the DEF whose outline (LEF size) holds the marker's centre. "
                 "Markers with equal per-layer ratios belong to one fragment, and their gate area within the cell "
                 "is matched to the LEF gate areas (ANTENNAGATEAREA) of the cell's inputs on each net. "
                 "Markers whose ratios agree from some layer up, where that layer carries at least "
                 f"{LINK_RATIO:g} times the gate area, are taken as one fragment of that layer, and the net common "
                 "to all its cells is taken. Where inputs of equal gate area remain, a net is dropped when "
                 "twice its routing in the DEF cannot hold the metal that the marker's ratios imply on some layer. "
                 "A net is named only when exactly one remains; otherwise the marker is listed as not found, "
                 "with the nets still in question. The gate-to-pin layout of a cell is not read, so markers "
                 "inside an SRAM, whose inputs share one gate area, are often not found.")
    lines.append("")
    lines += table(summary, header)

    failing = []
    for deck_name, deck in decks.items():
        markers = sorted(deck["markers"], key=lambda marker: (marker["net"] is None, marker["net"] or "",
                                                              marker["rule"], marker["box"] or (0, 0, 0, 0)))
        lines += ["", f"{deck_name.capitalize()} deck: {len(markers)} markers by net", ""]
        if not markers:
            lines.append("No markers.")
            continue
        rows = []
        for marker in markers:
            box = marker["box"]
            x, y = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) if box else (None, None)
            pins = "/".join(marker.get("pins", {}).get(marker["net"], [])) if marker["net"] else ""
            place = f"{marker['instance']}/{pins}" if marker["instance"] and pins else (marker["instance"] or "-")
            verdict = "FAIL" if deck_name == "kit" or marker["above"] else "stands"
            rows.append([marker["net"] or "(not found)", marker["rule"], fmt(marker["ratio"]),
                         fmt(marker["allowed"], 0), verdict, fmt(x, 3), fmt(y, 3), place,
                         marker["found"] + marker["note"]])
            if verdict == "FAIL":
                failing.append(f"{deck_name} {marker['rule']} ratio {fmt(marker['ratio'])} at "
                               f"({fmt(x, 3)}, {fmt(y, 3)}) on {marker['net'] or 'a net not found'}")
        lines += table(rows, ["net", "rule", "ratio", "allowed", "result", "x (um)", "y (um)", "cell/pin", "net found by"])

    verdict = "FAIL" if failing else "PASS"
    lines += ["", f"{verdict} antenna decks: {len(failing)} failing markers"]
    try:
        os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
        with open(args.output, "w") as out:
            out.write("\n".join(lines) + "\n")
    except OSError as error:
        print(f"ERROR {args.output}: {error}")
        return 2

    print("\n".join(table(summary, header)))
    for line in failing[:20]:
        print(f"FAIL {line}")
    if len(failing) > 20:
        print(f"FAIL ... {len(failing) - 20} more in {args.output}")
    print(f"{verdict} antenna decks: {len(failing)} failing markers, report in {args.output}")
    return 1 if failing else 0


if __name__ == "__main__":
    sys.exit(main())
