"""Rows and placed components of a DEF, and cell sizes of a LEF, in DEF units."""

import re
import sys
from types import SimpleNamespace

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_lef_sizes(path, dbu=1000):
    widths = {}
    heights = {}
    master = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
            elif words[0] == "SIZE" and master is not None:
                widths[master] = round(float(words[1]) * dbu)
                heights[master] = round(float(words[3]) * dbu)
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
    return widths, heights


def read_def(path, nets=False):
    """With nets, also the connections of each net as (component, pin) pairs."""
    design = SimpleNamespace(dbu=None, die=None, rows=[], components={}, site_width=None, nets={})
    section = None
    pending = ""
    with open(path) as text:
        for line in text:
            if section is None:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    design.dbu = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    design.die = numbers[:4]
                elif words[0] == "ROW":
                    count = int(words[7])
                    design.site_width = int(words[11])
                    design.rows.append({"name": words[1], "x": int(words[3]), "y": int(words[4]),
                                        "orient": words[5], "count": count})
                elif words[0] == "COMPONENTS":
                    section = "COMPONENTS"
                elif words[0] == "NETS" and nets:
                    section = "NETS"
                continue
            if line.startswith("END "):
                if section == "NETS":
                    break
                section = None
                continue
            if section == "COMPONENTS":
                found = COMPONENT.match(line)
                if found:
                    name, master, status, x, y, orient = found.groups()
                    design.components[name.replace("\\", "")] = {
                        "master": master, "status": status, "x": int(x), "y": int(y), "orient": orient}
                elif line.strip().startswith("-"):
                    sys.exit(f"FAIL: {path}: unplaced or unread component: {line.strip()}")
            elif section == "NETS":
                pending += line
                if ";" not in line:
                    continue
                statement, pending = pending, ""
                head = statement.split("+", 1)[0]
                words = head.split()
                if len(words) < 2 or words[0] != "-":
                    continue
                terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                design.nets[words[1].replace("\\", "")] = [(component.replace("\\", ""), pin)
                                                          for component, pin in terms]
    if design.dbu is None or not design.rows:
        sys.exit(f"FAIL: {path}: no units or no rows")
    return design
