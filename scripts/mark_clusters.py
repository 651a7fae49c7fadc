#!/usr/bin/env python3
"""Mark the spare-cell clusters on a whole-block picture of the layout."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile

# Without -area, save_image frames the die with a margin on every side of 2.5%
# of its longer side, and with the die as -area it frames it with none; either
# way at one scale across and down, so the picture's height tells them apart.
MARGINS = (0.025, 0.0)
SLACK = 2.0
COLOUR = "#00e5ff"
REACH_COLOUR = "rgba(0,229,255,0.35)"
FONT = "DejaVu-Sans"


def read_die(path):
    units = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if words[:1] == ["UNITS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if units is None or len(numbers) < 4:
                    break
                x = numbers[0::2]
                y = numbers[1::2]
                return [value / units for value in (min(x), min(y), max(x), max(y))]
            elif words[:1] == ["COMPONENTS"]:
                break
    raise ValueError(f"{path}: no UNITS before DIEAREA")


def read_clusters(path):
    clusters = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "cluster":
                continue
            if len(fields) != 4 or not re.fullmatch(r"spare_c\d+", fields[1]):
                raise ValueError(f"{path}:{number}: unread line: {line.strip()}")
            clusters.append((fields[1][len("spare_c"):], int(fields[2]) / 1000, int(fields[3]) / 1000))
    if not clusters:
        raise ValueError(f"{path}: no cluster lines")
    return clusters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sites", required=True, help="eco/spare_sites.tsv")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the picture")
    parser.add_argument("--image", required=True, help="full-die PNG from save_image")
    parser.add_argument("--output", help="marked PNG (default: the image, in place)")
    parser.add_argument("--radius", type=float, default=25.0, help="um of the cluster's circle")
    parser.add_argument("--reach", type=float, help="also draw a faint circle of this radius in um")
    args = parser.parse_args()

    for path in (args.sites, args.def_file, args.image):
        if not os.path.isfile(path):
            print(f"FAIL inputs: {path} is missing")
            return 2
    if shutil.which("convert") is None or shutil.which("identify") is None:
        print("FAIL inputs: ImageMagick's convert and identify are not installed")
        return 2
    try:
        x1, y1, x2, y2 = read_die(args.def_file)
        clusters = read_clusters(args.sites)
    except ValueError as problem:
        print(f"FAIL inputs: {problem}")
        return 2
    size = subprocess.run(["identify", "-format", "%w %h", args.image], capture_output=True, text=True)
    if size.returncode != 0 or not re.fullmatch(r"\d+ \d+", size.stdout.strip()):
        print(f"FAIL inputs: {args.image} is not a picture: {size.stderr.strip()}")
        return 2
    width, height = (int(word) for word in size.stdout.split())

    # Scale and margins
    die_width, die_height = x2 - x1, y2 - y1
    framings = []
    for share in MARGINS:
        margin = share * max(die_width, die_height)
        scale = width / (die_width + 2 * margin)
        framings.append((abs((die_height + 2 * margin) * scale - height), scale, margin))
    miss, scale, margin = min(framings)
    if miss > SLACK:
        print(f"FAIL inputs: {args.image} is {width} x {height} px, which frames the die with none of the margins "
              f"of save_image ({', '.join(f'{share:.1%}' for share in MARGINS)} of its longer side)")
        return 2
    left = (width - die_width * scale) / 2
    top = (height - die_height * scale) / 2

    def pixel(x, y):
        return left + (x - x1) * scale, top + (y2 - y) * scale

    outside = [number for number, x, y in clusters if not (x1 <= x <= x2 and y1 <= y <= y2)]
    if outside:
        print(f"FAIL clusters: centres of {' '.join(outside)} lie outside the die")
        return 1

    # Marks
    radius = max(6.0, args.radius * scale)
    stroke = max(2.0, width / 800)
    points = max(10, round(width / 110))
    rings = ["-fill", "none", "-stroke", COLOUR, "-strokewidth", f"{stroke:.1f}"]
    labels = ["-font", FONT, "-pointsize", str(points), "-fill", COLOUR, "-stroke", "none"]
    for number, x, y in clusters:
        px, py = pixel(x, y)
        rings += ["-draw", f"circle {px:.1f},{py:.1f} {px + radius:.1f},{py:.1f}"]
        labels += ["-draw", f"text {px + radius + 2:.1f},{py - radius:.1f} '{number}'"]
    reach = []
    if args.reach:
        reach = ["-fill", "none", "-stroke", REACH_COLOUR, "-strokewidth", "1"]
        for number, x, y in clusters:
            px, py = pixel(x, y)
            reach += ["-draw", f"circle {px:.1f},{py:.1f} {px + args.reach * scale:.1f},{py:.1f}"]

    output = args.output or args.image
    handle, partial = tempfile.mkstemp(suffix=".png", dir=os.path.dirname(os.path.abspath(output)))
    os.close(handle)
    run = subprocess.run(["convert", args.image] + reach + rings + labels + [partial], capture_output=True, text=True)
    if run.returncode != 0:
        os.remove(partial)
        print(f"FAIL convert: exit {run.returncode}: {' '.join(run.stderr.strip().splitlines()[-1:])}")
        return 2
    os.replace(partial, output)

    print(f"{'picture':<10} {width} x {height} px, {1 / scale:.3f} um per px")
    print(f"{'die':<10} {die_width:.2f} x {die_height:.2f} um from ({left:.1f}, {top:.1f}) px, "
          f"margin {margin:.1f} um")
    print(f"{'clusters':<10} {len(clusters)} marked, circles of {args.radius:.0f} um"
          + (f" and {args.reach:.0f} um" if args.reach else ""))
    print(f"PASS clusters: all {len(clusters)} centres on the die, marked in {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
