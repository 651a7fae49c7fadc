#!/usr/bin/env python3
"""A gate whose driver joins its Metal2 wire only through a Metal3 jumper, as GDS and DEF."""

import argparse
import os
import sys

import klayout.db as db

TOP = "bad_gate"
DRIVER = ("driver", "sg13g2_buf_1")
LOAD = ("load", "sg13g2_inv_1")
SITE = 0.48
ROW_HEIGHT = 3.78
WIRE = 0.3
CUT = 0.19
LAYERS = {"Metal1": (8, 0), "Via1": (19, 0), "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0)}

# pin access in cell coordinates (um): the driver's X and the load's A
DRIVER_X = (1.45, 2.60)
LOAD_A = (0.4675, 1.685)
JUMPER_Y = 6.0
JUMPER_X = 6.0


def box(x1, y1, x2, y2):
    return db.DBox(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def cut(x, y):
    return box(x - CUT / 2, y - CUT / 2, x + CUT / 2, y + CUT / 2)


def wire(x1, y1, x2, y2):
    half = WIRE / 2
    return box(x1 - half, y1 - half, x2 + half, y2 + half)


def build(library, length, join):
    source = db.Layout()
    source.read(library)
    layout = db.Layout()
    layout.dbu = source.dbu
    top = layout.create_cell(TOP)

    # kit cells
    load_x = round(length / SITE) * SITE
    for (name, master), x in ((DRIVER, 0.0), (LOAD, load_x)):
        if not source.has_cell(master):
            raise ValueError(f"{library} has no cell {master}")
        cell = layout.create_cell(master)
        cell.copy_tree(source.cell(master))
        top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(x, 0.0)))

    shapes = {name: top.shapes(layout.layer(*numbers)) for name, numbers in LAYERS.items()}
    driver_x, driver_y = DRIVER_X
    load_pin_x, load_pin_y = load_x + LOAD_A[0], LOAD_A[1]

    # driver side: Via1 on X and a Metal2 stub up to the jumper
    shapes["Via1"].insert(cut(driver_x, driver_y))
    shapes["Metal2"].insert(wire(driver_x, driver_y, driver_x, JUMPER_Y))

    # jumper: Metal3 with a Via2 at each end, or plain Metal2 for the control
    if join == "metal3":
        shapes["Via2"].insert(cut(driver_x, JUMPER_Y))
        shapes["Metal3"].insert(wire(driver_x, JUMPER_Y, JUMPER_X, JUMPER_Y))
        shapes["Via2"].insert(cut(JUMPER_X, JUMPER_Y))
    else:
        shapes["Metal2"].insert(wire(driver_x, JUMPER_Y, JUMPER_X, JUMPER_Y))

    # load side: the long Metal2 wire down to Via1 on A
    long_wire = [wire(JUMPER_X, JUMPER_Y, load_pin_x, JUMPER_Y),
                 wire(load_pin_x, load_pin_y, load_pin_x, JUMPER_Y)]
    for piece in long_wire:
        shapes["Metal2"].insert(piece)
    shapes["Via1"].insert(cut(load_pin_x, load_pin_y))

    load_side = db.Region()
    for piece in long_wire:
        load_side.insert(piece.to_itype(layout.dbu))
    area = load_side.merged().area() * layout.dbu ** 2

    gate_layer = db.Region(source.cell(LOAD[1]).begin_shapes_rec(source.layer(5, 0)))
    gate_layer &= db.Region(source.cell(LOAD[1]).begin_shapes_rec(source.layer(1, 0)))
    gate_area = gate_layer.area() * source.dbu ** 2
    return layout, load_x, area, gate_area


def write_def(path, load_x):
    sites = int(round(load_x / SITE)) + 10
    width = round(sites * SITE * 1000)
    height = round(2 * ROW_HEIGHT * 1000)
    lines = [
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        f"DESIGN {TOP} ;",
        "UNITS DISTANCE MICRONS 1000 ;",
        f"DIEAREA ( 0 0 ) ( {width} {height} ) ;",
        f"ROW ROW_0 CoreSite 0 0 N DO {sites} BY 1 STEP {round(SITE * 1000)} 0 ;",
        "COMPONENTS 2 ;",
        f"- {DRIVER[0]} {DRIVER[1]} + PLACED ( 0 0 ) N ;",
        f"- {LOAD[0]} {LOAD[1]} + PLACED ( {round(load_x * 1000)} 0 ) N ;",
        "END COMPONENTS",
        "NETS 3 ;",
        f"- jumped ( {DRIVER[0]} X ) ( {LOAD[0]} A ) ;",
        f"- driver_in ( {DRIVER[0]} A ) ;",
        f"- load_out ( {LOAD[0]} Y ) ;",
        "END NETS",
        "END DESIGN",
    ]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--library", default=os.path.join(os.environ.get("PDK_ROOT", ""),
                        "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"), help="standard cell GDS")
    parser.add_argument("--output", required=True, help="folder for bad_gate.gds and bad_gate.def")
    parser.add_argument("--length", type=float, default=400.0, help="load's distance from the driver (um)")
    parser.add_argument("--join", choices=("metal3", "metal2"), default="metal3",
                        help="layer of the jumper; metal2 gives a control that every deck passes")
    args = parser.parse_args()

    if not os.path.isfile(args.library):
        print(f"ERROR no standard cell GDS at {args.library}")
        return 2
    try:
        layout, load_x, area, gate_area = build(args.library, args.length, args.join)
    except (RuntimeError, ValueError) as error:
        print(f"ERROR {error}")
        return 2
    os.makedirs(args.output, exist_ok=True)
    gds = os.path.join(args.output, f"{TOP}.gds")
    def_path = os.path.join(args.output, f"{TOP}.def")
    layout.write(gds)
    write_def(def_path, load_x)

    print(f"{'top':<22}{TOP}")
    print(f"{'jumper':<22}{args.join}")
    print(f"{'load at (um)':<22}{load_x:.2f}")
    print(f"{'load Metal2 (um2)':<22}{area:.2f}")
    print(f"{'load gate (um2)':<22}{gate_area:.4f}")
    print(f"{'Metal2 / gate':<22}{area / gate_area:.0f}")
    print(f"wrote {gds} and {def_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
