#!/usr/bin/env python3
# Summary of a grid trial

import csv
import pathlib
import sys

VDD = 0.7
folder = pathlib.Path(sys.argv[1])
print(f"grid trial: {folder}")
for net, nominal in (("VDD", VDD), ("VSS", 0.0)):
    worst = {}
    for tag in ("before", "after"):
        path = folder / f"grid_{tag}_{net}.csv"
        if not path.exists():
            raise SystemExit(f"grid_map: {path} is missing")
        with open(path) as file:
            rows = list(csv.DictReader(file))
        if not rows:
            raise SystemExit(f"grid_map: {path} has no rows")
        drops = [(abs(float(row["Voltage"]) - nominal), row["Instance"]) for row in rows]
        macros = [drop for drop in drops if drop[1].endswith("u_macro")]
        cells = [drop for drop in drops if not drop[1].endswith("u_macro")]
        worst[tag] = max(drops)
        print(f"grid trial: {tag:6s} {net} worst {1e3 * max(drops)[0]:5.2f} mV ({100 * max(drops)[0] / VDD:.2f}%)"
              f" at {max(drops)[1]}, macros {1e3 * max(macros)[0]:5.2f} mV, cells {1e3 * max(cells)[0]:5.2f} mV")
    change = 100 * (worst["after"][0] / worst["before"][0] - 1)
    print(f"grid trial: {net} worst drop {change:+.0f}% with the grade's grid")
