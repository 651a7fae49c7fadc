#!/usr/bin/env python3
"""Turn output ports of a flat Verilog netlist's top module into internal wires."""
import re
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: drop_outputs.py NETLIST_IN NETLIST_OUT TOP PORT [PORT ...]")
    source, target, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    text = open(source).read()

    header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not header:
        sys.exit("top module %s not found in %s" % (top, source))
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit("ports not found: %s" % " ".join(missing))
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + "\n    " + kept + text[header.end(1):]

    for port in ports:
        declaration = re.compile(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)%s\s*;" % re.escape(port))
        text, count = declaration.subn(r"wire\1%s;" % port, text, count=1)
        if count != 1:
            sys.exit("declaration of output %s not found" % port)

    open(target, "w").write(text)


if __name__ == "__main__":
    main()
