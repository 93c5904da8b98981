#!/usr/bin/env python3
# Drop map of the static IR analysis

import argparse
import csv
import struct
import zlib

parser = argparse.ArgumentParser(description="draw the worst static drop of each bin of both supplies as a PNG")
parser.add_argument("--vdd", required=True, help="VDD voltage CSV of sign-off's ir check")
parser.add_argument("--vss", required=True, help="VSS voltage CSV of sign-off's ir check")
parser.add_argument("--supply", type=float, default=0.7, help="nominal supply in V")
parser.add_argument("--die", nargs=2, type=float, default=(152.496, 213.84), help="die width and height in um")
parser.add_argument("--bin", type=float, default=2.0, help="bin side in um")
parser.add_argument("--scale", type=int, default=4, help="pixels per bin")
parser.add_argument("--limit", type=float, default=3.0, help="drop in percent that maps to the top colour")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Read both supplies, the worst drop per bin
columns = int(args.die[0] / args.bin) + 1
rows = int(args.die[1] / args.bin) + 1
worst = [[0.0] * columns for _ in range(rows)]
for path, nominal in ((args.vdd, args.supply), (args.vss, 0.0)):
    count = 0
    with open(path) as file:
        for row in csv.DictReader(file):
            x = float(row["X location"])
            y = float(row["Y location"])
            drop = 100.0 * abs(float(row["Voltage"]) - nominal) / args.supply
            column = min(columns - 1, max(0, int(x / args.bin)))
            line = min(rows - 1, max(0, int(y / args.bin)))
            worst[line][column] = max(worst[line][column], drop)
            count += 1
    if count == 0:
        raise SystemExit(f"drop_map: no rows in {path}")
    print(f"drop_map: {count} pins read from {path}")

# Colour from blue through green and yellow to red
def colour(drop):
    if drop <= 0:
        return (255, 255, 255)
    t = min(1.0, drop / args.limit)
    stops = [(0.0, (40, 40, 160)), (0.33, (40, 160, 80)), (0.66, (230, 210, 40)), (1.0, (200, 30, 30))]
    for (t0, c0), (t1, c1) in zip(stops, stops[1:]):
        if t <= t1:
            f = (t - t0) / (t1 - t0)
            return tuple(round(a + f * (b - a)) for a, b in zip(c0, c1))
    return stops[-1][1]

# Write the PNG, north up
width = columns * args.scale
height = rows * args.scale
raw = bytearray()
for line in reversed(range(rows)):
    pixels = bytearray()
    for column in range(columns):
        pixels.extend(bytes(colour(worst[line][column])) * args.scale)
    for _ in range(args.scale):
        raw.append(0)
        raw.extend(pixels)

def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

with open(args.out, "wb") as file:
    file.write(b"\x89PNG\r\n\x1a\n")
    file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    file.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
    file.write(chunk(b"IEND", b""))
peak = max(max(line) for line in worst)
print(f"drop_map: worst {peak:.2f}% of {args.supply} V, {width}x{height} pixels, top colour at {args.limit}%, {args.out}")
