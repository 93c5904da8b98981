#!/usr/bin/env python3
"""Cell density in the buffer port slots."""

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "flow"))


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                start = re.match(r"\s*MACRO\s+(\S+)", line)
                if start:
                    name = start.group(1)
                size = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)", line)
                if size and name:
                    sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--halo", type=float, default=2.0)
    parser.add_argument("--platform", default=os.path.expandvars("$FLOW_HOME/platforms/asap7"))
    args = parser.parse_args()
    sizes = lef_sizes(glob.glob(f"{args.platform}/lef/*.lef"))

    # Read the placed cells and the buffer macros
    cells = []
    buffers = []
    top = None
    with open(args.def_file) as handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                top = int(re.findall(r"-?\d+", line)[3]) / 1000.0
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if not match or match.group(2) not in sizes:
                continue
            name, master = match.group(1), match.group(2)
            x, y = int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0
            width, height = sizes[master]
            if master == "fakeram_256x128":
                buffers.append((name, x, y))
            elif not master.startswith(("FILLER", "DECAP")):
                cells.append((x, y, width, height, master.startswith("TAPCELL")))

    # Measure each slot west of a buffer macro, out to the macro's own width
    if not buffers or top is None:
        raise SystemExit("slot_density: no buffer macro or die area found")
    for name, x, y in sorted(buffers, key=lambda item: item[1]):
        x1 = x - args.halo
        x0 = x1 - sizes["fakeram_256x128"][0]
        y0 = y - args.halo
        used = sum(w * h for cx, cy, w, h, _ in cells if x0 <= cx < x1 and y0 <= cy < top)
        area = (x1 - x0) * (top - y0)
        print(f"slot_density: {name} slot {x0:.1f}..{x1:.1f} x {y0:.1f}..{top:.1f} um, "
              f"cells {used:.0f} of {area:.0f} um2, {100 * used / area:.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
