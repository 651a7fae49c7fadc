#!/usr/bin/env python3
"""Write a small GDS with one n-type device whose Activ ends 0.10 um beyond its gate (the kit's Act.c asks 0.23).

--extension sets that distance, so that the same layout with 0.30 um serves as
the control, and --shape adds a box on a layer that the window run must find
empty. The device lies just right of the middle of a 40 um wide cell, so
that cut into two windows it lies in the second window's core and in the
first window's border.
"""

import argparse
import os

import klayout.db as db

LAYERS = {"Activ": (1, 0), "GatPoly": (5, 0)}


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--extension", type=float, default=0.10, help="um of Activ beyond the gate on its right")
    parser.add_argument("--shape", metavar="LAYER/DATATYPE", help="a 1 x 1 um box on this layer too")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("short_extension")
    activ, poly = (layout.layer(*LAYERS[name]) for name in ("Activ", "GatPoly"))
    # the device: Activ 0.60 um high, a gate 0.13 um long crossing it, 0.30 um of Activ on its left
    gate_left = 21.0
    top.shapes(activ).insert(db.DBox(gate_left - 0.30, 4.70, gate_left + 0.13 + args.extension, 5.30))
    top.shapes(poly).insert(db.DBox(gate_left, 4.50, gate_left + 0.13, 5.50))
    # two far corners give the cell its 40 x 10 um extent
    top.shapes(activ).insert(db.DBox(0.0, 0.0, 0.5, 0.5))
    top.shapes(activ).insert(db.DBox(39.5, 9.5, 40.0, 10.0))
    if args.shape:
        number, datatype = (int(part) for part in args.shape.split("/"))
        top.shapes(layout.layer(number, datatype)).insert(db.DBox(30.0, 4.0, 31.0, 5.0))
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    layout.write(args.output)
    print(f"wrote {args.output}: Activ {args.extension:.2f} um beyond the gate")


if __name__ == "__main__":
    main()
