#!/usr/bin/env python3
"""Content stamp of a stage's inputs: rewritten only when their content changes.

Usage: stamp.py STAMP FILE...  prints STAMP. Make rules depend on the stamp, so a
stage is redone when what it reads changes, not when a checkout renews dates.
"""
import hashlib
import os
import sys


def main():
    stamp, files = sys.argv[1], sys.argv[2:]
    digest = hashlib.sha256()
    for name in sorted(set(files)):
        digest.update(name.encode() + b"\0")
        if os.path.isfile(name):
            with open(name, "rb") as handle:
                digest.update(handle.read())
        else:
            digest.update(b"<missing>")
    value = digest.hexdigest() + "\n"
    old = open(stamp).read() if os.path.exists(stamp) else ""
    if old != value:
        os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
        with open(stamp, "w") as handle:
            handle.write(value)
    print(stamp)


if __name__ == "__main__":
    main()
