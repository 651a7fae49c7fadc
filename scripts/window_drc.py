#!/usr/bin/env python3
"""Run a KLayout DRC deck of the kit on windows of a GDS, side by side, and judge the markers of every window.

The kit's deck of extra rules (sg13g2_maximal.drc) runs flat on one core. On
this block each row's Activ merges into one polygon the width of the die,
and some of the deck's checks slow down with that length, so that the
sign-off's flat run of them takes over two hours (run 021). This
script cuts the GDS into windows, each with a border wider than the reach of
any rule of the deck that judges a layer drawn here, runs the kit's deck
unchanged on each window in a process of its own, and keeps each marker
that touches its window's core. A marker in a border is judged by the
window whose core holds it; one on a line between two cores may count twice.

A window sees a polygon only as far as its border reaches, so a rule whose
reach is longer than the border could miss a marker. On the layers that this
block draws, the deck's longest reaches are LU.a's 20 um and Slt.c's 30 um
square, within the 30 um border. The rules of longer reach (Pad.a1, MIM.g,
the LBE rules and the pad rules) judge layers that must then hold no shape,
given as --empty; a shape on one of them fails the run.

Exit status: 0 with no marker, 1 with markers, 2 when a window's run did
not end, left no report, or the report lacks a rule of the deck.
"""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from antenna_report import InputError, read_lyrdb  # noqa: E402

FINISHED = re.compile(r"maximum ruleSet completed")


def deck_rules(deck):
    """The rule names that the deck reports, from its output statements."""
    with open(deck, encoding="utf-8") as handle:
        return set(re.findall(r'\.output\("([^"]+)"', handle.read()))


def shapes_on(gds, top, layers):
    """{layer: number of shapes in top and below} for each 'LAYER/DATATYPE'."""
    layout = db.Layout()
    layout.read(gds)
    cell = layout.cell(top)
    if cell is None:
        raise InputError(f"{gds}: no cell {top}")
    counts = {}
    for text in layers:
        number, datatype = (int(part) for part in text.split("/"))
        index = layout.find_layer(number, datatype)
        counts[text] = 0 if index is None else _count(cell, index)
    return counts


def _count(cell, index):
    """Shapes of one layer in the cell and every cell below it, each placement counted."""
    shapes, found = cell.begin_shapes_rec(index), 0
    while not shapes.at_end():
        found += 1
        shapes.next()
    return found


def cut_windows(gds, top, columns, rows, border, folder):
    """Write one GDS per window; return [(name, core box um, clip box um, path, top cell)]."""
    layout = db.Layout()
    layout.read(gds)
    cell = layout.cell(top)
    if cell is None:
        raise InputError(f"{gds}: no cell {top}")
    die = cell.dbbox()
    width, height = die.width() / columns, die.height() / rows
    windows = []
    for row in range(rows):
        for column in range(columns):
            core = db.DBox(die.left + column * width, die.bottom + row * height,
                           die.left + (column + 1) * width, die.bottom + (row + 1) * height)
            clip = core.enlarged(border, border) & die
            name = f"w{row}_{column}"
            index = layout.clip(cell.cell_index(), clip)
            clipped = layout.cell(index)
            clipped.name = f"{top}_{name}"
            path = os.path.join(folder, f"{name}.gds")
            options = db.SaveLayoutOptions()
            options.format = "GDS2"
            options.add_cell(index)
            layout.write(path, options)
            windows.append((name, core, clip, path, clipped.name))
    return windows, die


def run_window(klayout, deck, window, folder, minutes):
    """Run the deck on one window; return (name, seconds, fault or None)."""
    name, _, _, path, top = window
    report = os.path.join(folder, f"{name}.lyrdb")
    log = os.path.join(folder, f"{name}.log")
    for stale in (report, log):
        if os.path.exists(stale):
            os.remove(stale)
    command = [klayout, "-b", "-r", deck, "-rd", f"input={path}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", "run_mode=flat", "-rd", "threads=1",
               "-rd", f"log={os.path.join(folder, name + '.deck.log')}", "-rd", "no_recommended=false"]
    start = time.monotonic()
    with open(log, "wb") as stream:
        try:
            done = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=minutes * 60,
                                  stdin=subprocess.DEVNULL)
        except subprocess.TimeoutExpired:
            return name, time.monotonic() - start, f"had not ended after {minutes} minutes"
    seconds = time.monotonic() - start
    with open(log, encoding="utf-8", errors="replace") as handle:
        text = handle.read()
    if done.returncode != 0:
        return name, seconds, f"exit status {done.returncode}; see {log}"
    if not FINISHED.search(text):
        return name, seconds, f"the deck did not report its end; see {log}"
    return name, seconds, None


def touches(box, core):
    left, bottom, right, top = box
    return left <= core.right and right >= core.left and bottom <= core.top and top >= core.bottom


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--deck", required=True, help="the kit's DRC deck")
    parser.add_argument("--folder", required=True, help="windows, logs and reports")
    parser.add_argument("--columns", type=int, default=8)
    parser.add_argument("--rows", type=int, default=4)
    parser.add_argument("--border", type=float, default=30.0, help="um around each window's core")
    parser.add_argument("--jobs", type=int, default=8, help="windows run at once, one core each")
    parser.add_argument("--minutes", type=float, default=120.0, help="time-out of one window's run")
    parser.add_argument("--klayout", default="klayout")
    parser.add_argument("--empty", action="append", default=[], metavar="LAYER/DATATYPE",
                        help="a layer that must hold no shape, since a rule on it reaches beyond the border")
    parser.add_argument("--output", required=True, help="the report to write")
    args = parser.parse_args()

    args.folder, args.gds, args.deck = (os.path.abspath(path) for path in (args.folder, args.gds, args.deck))
    os.makedirs(args.folder, exist_ok=True)
    lines, faults = [], []
    try:
        rules = deck_rules(args.deck)
        if not rules:
            raise InputError(f"{args.deck}: no output statements, not a DRC deck")
        drawn = shapes_on(args.gds, args.top, args.empty)
        windows, die = cut_windows(args.gds, args.top, args.columns, args.rows, args.border, args.folder)
    except (InputError, OSError, RuntimeError, ValueError) as error:
        print(f"ERROR {error}")
        return 2
    lines.append(f"deck {args.deck}: {len(rules)} rules")
    for layer, count in drawn.items():
        lines.append(f"layer {layer}, which must hold no shape: {count} shapes")
        if count:
            faults.append(f"layer {layer} holds {count} shapes, and a rule on it reaches beyond the {args.border} um border")
    lines.append(f"GDS {args.gds}, cell {args.top}, {die.width():.2f} x {die.height():.2f} um, "
                 f"{len(windows)} windows ({args.columns} x {args.rows}), border {args.border} um, {args.jobs} at once")

    start = time.monotonic()
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda window: run_window(args.klayout, args.deck, window, args.folder, args.minutes),
                                windows))
    wall = time.monotonic() - start
    for name, seconds, fault in results:
        lines.append(f"window {name}: {seconds:.0f} s" + (f", FAULT {fault}" if fault else ""))
        if fault:
            faults.append(f"window {name} {fault}")

    kept, dropped = [], 0
    for name, core, _, _, top in windows:
        report = os.path.join(args.folder, f"{name}.lyrdb")
        if any(fault.startswith(f"window {name} ") for fault in faults):
            continue
        try:
            database = read_lyrdb(report)
        except InputError as error:
            faults.append(str(error))
            continue
        if database["top"] != top:
            faults.append(f"{report} is a report on {database['top']!r}, not {top}")
        missing = rules - set(database["descriptions"])
        if missing:
            faults.append(f"{report} lacks {len(missing)} rules of the deck: {', '.join(sorted(missing)[:8])}")
        for marker in database["markers"]:
            if marker["box"] is None:
                faults.append(f"{report}: a marker of {marker['rule']} could not be placed{marker['note']}")
            elif touches(marker["box"], core):
                kept.append((marker["rule"], name, marker["box"]))
            else:
                dropped += 1

    counts = {}
    for rule, _, _ in kept:
        counts[rule] = counts.get(rule, 0) + 1
    lines.append(f"wall time {wall:.0f} s, {sum(seconds for _, seconds, _ in results):.0f} s of window runs")
    lines.append(f"markers in a window's core: {len(kept)}; in borders only, judged by the neighbouring window: {dropped}")
    for rule in sorted(counts):
        lines.append(f"FAIL rule {rule}: {counts[rule]} markers")
    for rule, name, box in kept[:50]:
        lines.append(f"  {rule} in {name} at ({box[0]:.3f}, {box[1]:.3f}) - ({box[2]:.3f}, {box[3]:.3f}) um")
    for fault in faults:
        lines.append(f"ERROR {fault}")
    verdict = 2 if faults else 1 if kept else 0
    lines.append({0: "PASS", 1: "FAIL", 2: "ERROR"}[verdict] + f" {len(rules)} rules of the deck on {len(windows)} windows, "
                 f"{len(kept)} markers")
    text = "\n".join(lines) + "\n"
    with open(args.output, "w", encoding="utf-8") as handle:
        handle.write(text)
    print(text, end="")
    return verdict


if __name__ == "__main__":
    sys.exit(main())
