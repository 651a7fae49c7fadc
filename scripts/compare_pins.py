#!/usr/bin/env python3
"""Hold the abstract LEF's size and signal pins to a released pin table."""

import argparse
import sys

from check_lef import read_macro

TOLERANCE = 0.0005


def read_def_pins(path):
    """Die size and each pin's layer and rectangle in um, from a DEF's header and PINS."""
    units = None
    die = None
    pins = {}
    pin = None
    in_pins = False
    for line in open(path):
        words = line.replace("(", " ").replace(")", " ").replace(";", " ").split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = int(words[3])
        elif words[0] == "DIEAREA":
            die = [int(word) for word in words[1:5]]
        elif words[0] == "PINS":
            in_pins = True
        elif in_pins and words[0] == "END" and words[1:2] == ["PINS"]:
            break
        elif in_pins and words[0] == "-":
            pin = {"use": "SIGNAL", "layer": None, "rect": None, "at": None}
            pins[words[1]] = pin
            if "USE" in words:
                pin["use"] = words[words.index("USE") + 1]
        elif in_pins and pin is not None and "LAYER" in words:
            position = words.index("LAYER")
            pin["layer"] = words[position + 1]
            pin["rect"] = [int(word) for word in words[position + 2:position + 6]]
        elif in_pins and pin is not None and ("FIXED" in words or "PLACED" in words):
            position = words.index("FIXED") if "FIXED" in words else words.index("PLACED")
            pin["at"] = (int(words[position + 1]), int(words[position + 2]), words[position + 3])
    if units is None or die is None:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    table = {}
    for name, pin in pins.items():
        if pin["use"] != "SIGNAL":
            continue
        if pin["layer"] is None or pin["at"] is None:
            raise ValueError(f"{path}: pin {name} has no layer or position")
        x, y, orient = pin["at"]
        if orient != "N":
            raise ValueError(f"{path}: pin {name} has orientation {orient}")
        x1, y1, x2, y2 = pin["rect"]
        table[name] = (pin["layer"], (x + x1) / units, (y + y1) / units, (x + x2) / units, (y + y2) / units)
    size = ((die[2] - die[0]) / units, (die[3] - die[1]) / units)
    return size, table


def write_table(path, source, size, table):
    with open(path, "w") as out:
        out.write(f"# Signal pins of tsn_bridge, written by scripts/compare_pins.py from {source}\n")
        out.write(f"size {size[0]:.3f} {size[1]:.3f}\n")
        for name in sorted(table):
            layer, x1, y1, x2, y2 = table[name]
            out.write(f"pin {name} {layer} {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f}\n")


def read_table(path):
    size = None
    table = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "size" and len(words) == 3:
            size = (float(words[1]), float(words[2]))
        elif words[0] == "pin" and len(words) == 7:
            table[words[1]] = (words[2], *(float(word) for word in words[3:7]))
        else:
            raise ValueError(f"{path}:{number}: unreadable line")
    if size is None or not table:
        raise ValueError(f"{path}: no size or no pins")
    return size, table


def lef_table(path, name):
    macro = read_macro(path, name)
    if macro is None or macro["size"] is None:
        raise ValueError(f"{path}: no macro {name} with a SIZE")
    table = {}
    for pin_name, pin in macro["pins"].items():
        if pin["use"] != "SIGNAL":
            continue
        if len(pin["shapes"]) != 1:
            raise ValueError(f"{path}: pin {pin_name} has {len(pin['shapes'])} shapes")
        layer, rect = pin["shapes"][0]
        table[pin_name] = (layer, *rect)
    return macro["size"], table


def compare(size, table, reference_size, reference):
    faults = []
    if any(abs(a - b) > TOLERANCE for a, b in zip(size, reference_size)):
        faults.append(f"size {size[0]:.3f} x {size[1]:.3f}, released {reference_size[0]:.3f} x {reference_size[1]:.3f}")
    for name in sorted(set(reference) - set(table)):
        faults.append(f"pin {name} is missing")
    for name in sorted(set(table) - set(reference)):
        faults.append(f"pin {name} is new")
    for name in sorted(set(table) & set(reference)):
        layer, *rect = table[name]
        released_layer, *released_rect = reference[name]
        if layer != released_layer or any(abs(a - b) > TOLERANCE for a, b in zip(rect, released_rect)):
            faults.append(f"pin {name} on {layer} at {rect}, released on {released_layer} at {released_rect}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="released pin table")
    parser.add_argument("--lef", help="abstract LEF to hold to the table")
    parser.add_argument("--macro", default="tsn_bridge")
    parser.add_argument("--write-from-def", metavar="DEF", help="write the table from a floorplan DEF instead")
    parser.add_argument("--source", default="a floorplan DEF", help="what the written table came from")
    args = parser.parse_args()
    try:
        if args.write_from_def:
            size, table = read_def_pins(args.write_from_def)
            write_table(args.reference, args.source, size, table)
            print(f"wrote {len(table)} pins and the size {size[0]:.3f} x {size[1]:.3f} to {args.reference}")
            return 0
        if not args.lef:
            raise ValueError("give --lef or --write-from-def")
        reference_size, reference = read_table(args.reference)
        size, table = lef_table(args.lef, args.macro)
    except (OSError, ValueError) as error:
        print(f"ERROR {error}")
        return 2
    faults = compare(size, table, reference_size, reference)
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"FAIL released pins: {len(faults)} differences")
        return 1
    print(f"PASS released pins: size and {len(reference)} signal pins equal the table")
    return 0


if __name__ == "__main__":
    sys.exit(main())
