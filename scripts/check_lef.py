#!/usr/bin/env python3
"""Hold the block's abstract LEF to the routed outline, the floorplan's pin edges and the supply layers."""

import argparse
import os
import sys

from check_floorplan import (FREE_LAYER, Report, edge_layer, nearest_edge, parse_section, pin_sides,
                             read_settings, side_of_pin)

SUPPLY_LAYER = "TopMetal1"
TOLERANCE = 0.001


def read_macro(path, name):
    """SIZE, pins and obstruction layers of one macro of a LEF."""
    macro = None
    pin = None
    layer = None
    in_obstruction = False
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            if words[1] == name:
                macro = {"size": None, "pins": {}, "obstructions": set()}
            elif macro is not None:
                break
            continue
        if macro is None:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == name:
            break
        if words[0] == "SIZE" and pin is None and not in_obstruction:
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"use": "SIGNAL", "shapes": []}
            macro["pins"][words[1]] = pin
            layer = None
        elif words[0] == "OBS":
            in_obstruction = True
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "LAYER" and (pin is not None or in_obstruction):
            layer = words[1]
            if in_obstruction:
                macro["obstructions"].add(layer)
        elif words[0] == "RECT" and pin is not None:
            pin["shapes"].append((layer, tuple(float(word) for word in words[1:5])))
        elif words[0] == "END":
            if pin is not None and len(words) > 1 and words[1] in macro["pins"]:
                pin = None
            elif in_obstruction and len(words) == 1:
                in_obstruction = False
    return macro


def read_def_outline(path):
    """Units, die and pins of a DEF, without reading its components and nets."""
    design = {"pins": {}}
    section = None
    body = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = [int(word) for word in words if word.lstrip("-").isdigit()][:4]
            elif words[0] == "PINS":
                section = "PINS"
            continue
        if words[0] == "END" and words[1:2] == ["PINS"]:
            parse_section(design, section, body)
            break
        body.append(line.strip())
    return design


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="the block's abstract LEF")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the block")
    parser.add_argument("--settings", required=True, help="flow/settings.tcl")
    args = parser.parse_args()

    for path in (args.lef, args.def_file, args.settings):
        if not os.path.isfile(path):
            print(f"FAIL inputs: {path} is missing")
            return 1
    settings = read_settings(args.settings)
    design = read_def_outline(args.def_file)
    macro = read_macro(args.lef, settings["design"])
    if macro is None or macro["size"] is None or "die" not in design or not design["pins"]:
        print(f"FAIL inputs: no macro {settings['design']} with a SIZE in {args.lef}, or no die and pins in {args.def_file}")
        return 1
    report = Report()

    # Outline
    units = design["units"]
    die = [value / units for value in design["die"]]
    width, height = die[2] - die[0], die[3] - die[1]
    lef_width, lef_height = macro["size"]
    report.check("size", abs(lef_width - width) <= TOLERANCE and abs(lef_height - height) <= TOLERANCE,
                 f"LEF {lef_width:.3f} x {lef_height:.3f} um, routed die {width:.3f} x {height:.3f} um")

    # Pins against the DEF's
    power, ground = settings["power_net"], settings["ground_net"]
    signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    def_signals = {name for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(def_signals - set(signals))
    extra = sorted(set(signals) - def_signals)
    report.check("pin names", not missing and not extra,
                 f"{len(signals)} signal pins, {len(missing)} of the DEF missing {missing[:4]}, "
                 f"{len(extra)} not in the DEF {extra[:4]}")

    # Edges and layers
    outline = (0.0, 0.0, lef_width, lef_height)
    sides = pin_sides(settings)
    faults = []
    for name, pin in sorted(signals.items()):
        want = side_of_pin(name, sides)
        if want is None:
            faults.append(f"{name} has no side in the settings")
            continue
        if not pin["shapes"]:
            faults.append(f"{name} has no shape")
        for layer, (x1, y1, x2, y2) in pin["shapes"]:
            side = nearest_edge((x1 + x2) / 2, (y1 + y2) / 2, outline)
            touches = {"west": x1, "east": lef_width - x2, "south": y1, "north": lef_height - y2}[want]
            inside = x1 >= -TOLERANCE and y1 >= -TOLERANCE and x2 <= lef_width + TOLERANCE and y2 <= lef_height + TOLERANCE
            if side != want or abs(touches) > TOLERANCE or not inside:
                faults.append(f"{name} on the {side} edge at ({x1}, {y1}), not on the {want} edge")
            if layer != edge_layer(settings, want):
                faults.append(f"{name} on {layer}, not {edge_layer(settings, want)} as on the {want} edge")
    report.check("pin edges", not faults, f"{len(signals)} signal pins, {len(faults)} misplaced {faults[:4]}")

    # Supplies and the free layer
    supply_faults = []
    for name, use in ((power, "POWER"), (ground, "GROUND")):
        pin = macro["pins"].get(name)
        if pin is None or pin["use"] != use or not pin["shapes"]:
            supply_faults.append(f"no {use.lower()} pin {name}")
            continue
        layers = sorted({layer for layer, shape in pin["shapes"]})
        if layers != [SUPPLY_LAYER]:
            supply_faults.append(f"{name} on {layers}")
    report.check("supply pins", not supply_faults,
                 f"{power} and {ground} on {SUPPLY_LAYER}" if not supply_faults else "; ".join(supply_faults))
    pin_layers = {layer for pin in macro["pins"].values() for layer, shape in pin["shapes"]}
    used = sorted(layer for layer in pin_layers | macro["obstructions"] if layer == FREE_LAYER)
    report.check("free layer", not used,
                 f"pins on {sorted(pin_layers)}, obstructions on {sorted(macro['obstructions'])}")

    print(f"{report.failed} checks failed" if report.failed else "all checks passed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
