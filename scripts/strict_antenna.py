#!/usr/bin/env python3
"""Write the stricter form of the kit's antenna deck, which counts a driver's diode only from the layer where it joins."""

import argparse
import os
import re
import sys


def substitutions(deck_dir):
    """Pattern, replacement and a name for each edit, in the order they are made."""
    return [
        ("has_diode held at 0, so Ant.b/d judge every net",
         re.compile(r"area\(d\) > 0\.16 \? 1 : 0"), "0"),
        ("diode joins each layer's nets",
         re.compile(r"\{ var =>"), '{ "d" => diode, var =>'),
        ("ratio is 0 once a diode joins",
         re.compile(r"area\(#\{var\}\)"), lambda found: "area(d) > 0.16 ? 0 : " + found.group(0)),
        ("rule values from the kit's folder",
         re.compile(r"^ *script_dir = .*", re.MULTILINE), lambda found: f"script_dir = '{deck_dir}'"),
    ]


def make_strict(text, deck_dir):
    """The edited deck, or the names of the edits that did not match exactly once."""
    faults = []
    for name, pattern, replacement in substitutions(deck_dir):
        count = len(pattern.findall(text))
        if count != 1:
            faults.append(f"{name}: {pattern.pattern} found {count} times, expected once")
            continue
        text = pattern.sub(replacement, text, count=1)
    return text, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--deck", required=True, help="the kit's antenna.drc")
    parser.add_argument("--output", required=True, help="stricter deck to write")
    args = parser.parse_args()

    try:
        with open(args.deck, encoding="utf-8", newline="") as deck:
            text = deck.read()
    except (OSError, UnicodeDecodeError) as error:
        print(f"ERROR {args.deck}: {error}")
        return 2

    # The kit's JSON rule values are found beside the deck, so its folder is written in as given.
    deck_dir = os.path.dirname(os.path.abspath(args.deck))
    strict, faults = make_strict(text, deck_dir)
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"FAIL {args.deck}: {len(faults)} of 4 edits did not match, no deck written")
        return 1

    try:
        os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
        with open(args.output, "w", encoding="utf-8", newline="") as out:
            out.write(strict)
    except OSError as error:
        print(f"ERROR {args.output}: {error}")
        return 2
    print(f"PASS 4 edits made once each, wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
