#!/usr/bin/env python3
"""Spare-cell groups within reach of the cells that a metal-only change touches."""

import argparse
import collections
import re
import statistics
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--logic", action="append", required=True,
                    help="regular expression on instance names, repeatable")
parser.add_argument("--radius", type=float, action="append",
                    help="Manhattan reach in um, repeatable (default 100 and 200)")
arguments = parser.parse_args()
radii = arguments.radius or [100.0, 200.0]
patterns = [re.compile(text) for text in arguments.logic]

# COMPONENTS
places = {}
scale = None
with open(arguments.def_file) as handle:
    inside = False
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            scale = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                places[match.group(1).replace("\\", "")] = (
                    match.group(2), int(match.group(3)) / scale, int(match.group(4)) / scale)

if not places:
    sys.exit("no placed components read")

# SPARE GROUPS
groups = collections.defaultdict(dict)
for name, (cell, x, y) in places.items():
    match = re.match(r"spare_(\d+)_(\w+)$", name)
    if match:
        groups[int(match.group(1))][match.group(2)] = (x, y)

if not groups:
    sys.exit("no spare cells in the layout")

# LOGIC CENTRE
logic = [name for name in places if any(pattern.search(name) for pattern in patterns)]
if not logic:
    sys.exit("no instance matches " + " ".join(arguments.logic))

centre_x = statistics.median(places[name][1] for name in logic)
centre_y = statistics.median(places[name][2] for name in logic)
print(f"logic: {len(logic)} cells, median origin ({centre_x:.1f}, {centre_y:.1f}) um")

# REACH
# A group counts only when every one of its cells lies within the radius.
for radius in radii:
    found = []
    for index, cells in sorted(groups.items()):
        farthest = max(abs(x - centre_x) + abs(y - centre_y) for x, y in cells.values())
        if farthest <= radius:
            found.append((index, farthest, sorted(cells)))
    roles = collections.Counter(role for _, _, cell_roles in found for role in cell_roles)
    print(f"within {radius:.0f} um: {len(found)} groups")
    for index, farthest, cell_roles in found:
        print(f"  spare_{index}  farthest cell {farthest:.0f} um")
    print("  cells: " + (", ".join(f"{role} {roles[role]}" for role in sorted(roles)) or "none"))
