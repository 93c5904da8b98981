#!/usr/bin/env python3
# Bump feed points as voltage sources

import argparse
import pathlib
import tomllib

parser = argparse.ArgumentParser(description="write the bump feed points of a sign-off configuration as voltage source files")
parser.add_argument("config", help="TOML file with power.sources")
parser.add_argument("out", help="folder for VDD.vsrc and VSS.vsrc")
parser.add_argument("--vdd", type=float, default=0.7)
parser.add_argument("--size", type=float, default=1.6, help="side of each source in um, the strap width")
args = parser.parse_args()

sources = tomllib.load(open(args.config, "rb"))["power"]["sources"]
out = pathlib.Path(args.out)
out.mkdir(parents=True, exist_ok=True)
for net, volts in (("VDD", args.vdd), ("VSS", 0.0)):
    points = sources.get(net)
    if not points:
        raise SystemExit(f"grid_sources: no sources for {net} in {args.config}")
    with open(out / f"{net}.vsrc", "w") as file:
        for layer, x, y in points:
            file.write(f"{x}, {y}, {args.size}, {volts}\n")
    print(f"grid_sources: {len(points)} {net} sources")
