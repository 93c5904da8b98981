#!/usr/bin/env python3
# Distance of every design cell to its nearest spare group

import argparse
import math
import re
from collections import defaultdict

parser = argparse.ArgumentParser(description="check that every design cell lies near a spare group")
parser.add_argument("def_file")
parser.add_argument("--max-um", type=float, default=30.0)
args = parser.parse_args()

# Read the placed components
placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
units = None
cells = []
groups = defaultdict(list)
inside = False
with open(args.def_file) as file:
    for line in file:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = placed.match(line)
            if not match:
                continue
            name, master, x, y = match.groups()
            name = name.replace("\\", "")
            if re.match(r"^(TAPCELL|FILLER|fake)", master):
                continue
            group = re.match(r"^spare_g(\d+)_", name)
            if group:
                groups[int(group.group(1))].append((int(x), int(y)))
            else:
                cells.append((name, int(x), int(y)))
if units is None or not cells or not groups:
    raise SystemExit(f"spare_distance: FAIL, no units, cells or spare groups read from {args.def_file}")

# Find the farthest cell from its nearest group centre
centres = [(sum(x for x, _ in members) / len(members), sum(y for _, y in members) / len(members))
           for members in groups.values()]
worst = (0.0, "")
for name, x, y in cells:
    nearest = min(math.hypot(x - cx, y - cy) for cx, cy in centres)
    worst = max(worst, (nearest, name))
spares = sum(len(members) for members in groups.values())
distance = worst[0] / units
print(f"spare_distance: {len(cells)} design cells, {len(groups)} groups of {spares} cells with their tie cells")
print(f"spare_distance: farthest cell origin {worst[1]} is {distance:.1f} um from a group centre (limit {args.max_um:.0f} um)")
print(f"spare_distance: {'PASS' if distance <= args.max_um else 'FAIL'}")
raise SystemExit(0 if distance <= args.max_um else 1)
