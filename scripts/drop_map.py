#!/usr/bin/env python3
# Drop map of the static IR analysis

import argparse
import csv
import re
import struct
import tomllib
import zlib

BASE_DIE = (152.496, 213.84)

parser = argparse.ArgumentParser(description="draw the worst static drop of each bin of both supplies as a PNG")
parser.add_argument("--vdd", required=True, help="VDD voltage CSV of sign-off's ir check")
parser.add_argument("--vss", required=True, help="VSS voltage CSV of sign-off's ir check")
parser.add_argument("--supply", type=float, default=0.7, help="nominal supply in V")
parser.add_argument("--die", nargs=2, type=float, help=f"die width and height in um (default {BASE_DIE[0]} x {BASE_DIE[1]})")
parser.add_argument("--def", dest="def_file", help="DEF whose DIEAREA gives the die")
parser.add_argument("--sources", help="bump source TOML whose feed points are marked")
parser.add_argument("--box", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                    help="box in um whose worst drop is reported and outlined")
parser.add_argument("--bin", type=float, default=2.0, help="bin side in um")
parser.add_argument("--scale", type=int, default=4, help="pixels per bin")
parser.add_argument("--limit", type=float, default=3.0, help="drop in percent that maps to the top colour")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    raise SystemExit(f"drop_map: {message}")


# Find the die
if args.def_file:
    units = None
    die = None
    try:
        with open(args.def_file) as file:
            for line in file:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                    if len(numbers) < 4 or len(numbers) % 2:
                        fail(f"unparsed DIEAREA in {args.def_file}: {line.strip()}")
                    die = numbers
                    break
    except OSError as error:
        fail(str(error))
    if units is None or die is None:
        fail(f"no UNITS or DIEAREA in {args.def_file}")
    x0, y0 = min(die[0::2]) / units, min(die[1::2]) / units
    x1, y1 = max(die[0::2]) / units, max(die[1::2]) / units
    if args.die and (abs(args.die[0] - (x1 - x0)) > 1e-3 or abs(args.die[1] - (y1 - y0)) > 1e-3):
        fail(f"--die {args.die[0]} {args.die[1]} differs from the DIEAREA of {args.def_file}")
    print(f"drop_map: die {x1 - x0:.3f} x {y1 - y0:.3f} um from {args.def_file}")
else:
    width, height = args.die or BASE_DIE
    x0, y0, x1, y1 = 0.0, 0.0, width, height
    print(f"drop_map: die {width:.3f} x {height:.3f} um{' (the base default)' if not args.die else ''}")

# Check the box
if args.box and not (args.box[0] < args.box[2] and args.box[1] < args.box[3]):
    fail("--box needs x0 < x1 and y0 < y1")

# Read the feed points
feeds = {}
if args.sources:
    try:
        with open(args.sources, "rb") as file:
            power = tomllib.load(file).get("power", {}).get("sources", {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {args.sources}: {error}")
    for rail in ("VDD", "VSS"):
        points = power.get(rail)
        if not points:
            fail(f"no {rail} feed points in {args.sources}")
        feeds[rail] = []
        for point in points:
            if not isinstance(point, list) or len(point) != 3 or not all(isinstance(value, (int, float)) for value in point[1:]):
                fail(f"unparsed {rail} feed point {point} in {args.sources}")
            x, y = point[1], point[2]
            if not (x0 <= x <= x1 and y0 <= y <= y1):
                fail(f"{rail} feed point ({x}, {y}) of {args.sources} lies outside the die")
            feeds[rail].append((x, y))
        print(f"drop_map: {len(feeds[rail])} {rail} feed points from {args.sources}")

# Read both supplies, the worst drop per bin
# Pins on the die edge go into the last bin. A pin counts as outside the die
# only beyond 1 nm, to allow for rounding in the CSV.
columns = int((x1 - x0) / args.bin) + 1
rows = int((y1 - y0) / args.bin) + 1
worst = [[0.0] * columns for _ in range(rows)]
rails = {}
for rail, path, nominal in (("VDD", args.vdd, args.supply), ("VSS", args.vss, 0.0)):
    count = 0
    outside = 0
    peak = (-1.0, 0.0, 0.0, "")
    boxed = (-1.0, 0.0, 0.0, "")
    try:
        with open(path, newline="") as file:
            reader = csv.DictReader(file)
            if reader.fieldnames is None:
                fail(f"no rows in {path}")
            needed = {"X location", "Y location", "Voltage"}
            if not needed <= set(reader.fieldnames):
                fail(f"unparsed header in {path}: {','.join(reader.fieldnames)}")
            for row in reader:
                try:
                    x = float(row["X location"])
                    y = float(row["Y location"])
                    volts = float(row["Voltage"])
                except (TypeError, ValueError):
                    fail(f"unparsed line {reader.line_num} of {path}: {row}")
                if not (x0 - 1e-3 <= x <= x1 + 1e-3 and y0 - 1e-3 <= y <= y1 + 1e-3):
                    outside += 1
                    continue
                drop = 100.0 * abs(volts - nominal) / args.supply
                column = min(columns - 1, int((x - x0) / args.bin))
                line = min(rows - 1, int((y - y0) / args.bin))
                worst[line][column] = max(worst[line][column], drop)
                if drop > peak[0]:
                    peak = (drop, x, y, row.get("Instance", "").replace("\\", ""))
                if args.box and args.box[0] <= x <= args.box[2] and args.box[1] <= y <= args.box[3] and drop > boxed[0]:
                    boxed = (drop, x, y, row.get("Instance", "").replace("\\", ""))
                count += 1
    except OSError as error:
        fail(str(error))
    if outside:
        fail(f"{outside} pins of {path} lie outside the die, so the die does not match this IR run")
    if count == 0:
        fail(f"no rows in {path}")
    print(f"drop_map: {count} pins read from {path}")
    rails[rail] = (peak, boxed)

# Report the worst drop of each rail
for rail, (peak, boxed) in rails.items():
    drop, x, y, instance = peak
    print(f"drop_map: {rail} worst {drop:.2f}% ({drop * args.supply * 10:.1f} mV) at ({x:.3f}, {y:.3f}) um, {instance}")
    if args.box:
        where = "({:g}, {:g}) to ({:g}, {:g}) um".format(*args.box)
        if boxed[0] < 0:
            fail(f"no {rail} pins inside the box {where}")
        drop, x, y, instance = boxed
        print(f"drop_map: {rail} worst in the box {where} {drop:.2f}% ({drop * args.supply * 10:.1f} mV) "
              f"at ({x:.3f}, {y:.3f}) um, {instance}")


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


# Glyphs of a 5 x 7 font, one row per entry, leftmost column in bit 4
FONT = {
    "0": (0x0E, 0x11, 0x13, 0x15, 0x19, 0x11, 0x0E), "1": (0x04, 0x0C, 0x04, 0x04, 0x04, 0x04, 0x0E),
    "2": (0x0E, 0x11, 0x01, 0x02, 0x04, 0x08, 0x1F), "3": (0x1F, 0x02, 0x04, 0x02, 0x01, 0x11, 0x0E),
    "4": (0x02, 0x06, 0x0A, 0x12, 0x1F, 0x02, 0x02), "5": (0x1F, 0x10, 0x1E, 0x01, 0x01, 0x11, 0x0E),
    "6": (0x06, 0x08, 0x10, 0x1E, 0x11, 0x11, 0x0E), "7": (0x1F, 0x01, 0x02, 0x04, 0x08, 0x08, 0x08),
    "8": (0x0E, 0x11, 0x11, 0x0E, 0x11, 0x11, 0x0E), "9": (0x0E, 0x11, 0x11, 0x0F, 0x01, 0x02, 0x0C),
    ".": (0, 0, 0, 0, 0, 0x0C, 0x0C), "-": (0, 0, 0, 0x1F, 0, 0, 0), " ": (0,) * 7,
    "m": (0, 0, 0x1A, 0x15, 0x15, 0x11, 0x11), "V": (0x11, 0x11, 0x11, 0x11, 0x11, 0x0A, 0x04),
    "D": (0x1C, 0x12, 0x11, 0x11, 0x11, 0x12, 0x1C), "S": (0x0F, 0x10, 0x10, 0x0E, 0x01, 0x01, 0x1E),
}
TEXT = 2
BLACK = (0, 0, 0)
WHITE = (255, 255, 255)


def text_width(text):
    return len(text) * 6 * TEXT - TEXT


# Lay out the map and the scale beside it
margin = 10
map_width = columns * args.scale
map_height = rows * args.scale
bar_left = margin + map_width + 16
bar_width = 16
bar_top = margin + 7 * TEXT + 10
bar_height = map_height - (bar_top - margin)
label_left = bar_left + bar_width + 6
width = label_left + text_width("00.0") + margin
legend_top = margin + map_height + 10
height = legend_top + 7 * TEXT + margin if feeds else margin + map_height + margin
pixels = [bytearray(bytes(WHITE) * width) for _ in range(height)]


def fill(left, top, right, bottom, rgb):
    left, right = max(0, left), min(width, right)
    for row in range(max(0, top), min(height, bottom)):
        pixels[row][3 * left:3 * right] = bytes(rgb) * (right - left)


def outline(left, top, right, bottom, rgb):
    fill(left, top, right, top + 1, rgb)
    fill(left, bottom - 1, right, bottom, rgb)
    fill(left, top, left + 1, bottom, rgb)
    fill(right - 1, top, right, bottom, rgb)


def write(left, top, text, rgb=BLACK):
    for index, character in enumerate(text):
        glyph = FONT[character]
        for row, bits in enumerate(glyph):
            for column in range(5):
                if bits & (0x10 >> column):
                    x = left + (6 * index + column) * TEXT
                    fill(x, top + row * TEXT, x + TEXT, top + (row + 1) * TEXT, rgb)


def to_pixel(x, y):
    return (margin + round((x - x0) / args.bin * args.scale),
            margin + map_height - round((y - y0) / args.bin * args.scale))


# Draw the bins, north up
for line in range(rows):
    top = margin + map_height - (line + 1) * args.scale
    for column in range(columns):
        left = margin + column * args.scale
        fill(left, top, left + args.scale, top + args.scale, colour(worst[line][column]))
outline(margin - 1, margin - 1, margin + map_width + 1, margin + map_height + 1, BLACK)
if args.box:
    left, bottom = to_pixel(args.box[0], args.box[1])
    right, top = to_pixel(args.box[2], args.box[3])
    outline(left, top, right + 1, bottom + 1, BLACK)
    outline(left + 1, top + 1, right, bottom, WHITE)


# Mark the feed points
# VDD points get a black cross, VSS points a white square in black.
def mark(rail, px, py):
    if rail == "VDD":
        fill(px - 3, py, px + 4, py + 1, BLACK)
        fill(px, py - 3, px + 1, py + 4, BLACK)
    else:
        fill(px - 2, py - 2, px + 3, py + 3, BLACK)
        fill(px - 1, py - 1, px + 2, py + 2, WHITE)


for rail, points in feeds.items():
    for x, y in points:
        mark(rail, *to_pixel(x, y))

# Draw the colour scale in mV
# Ticks fall on a round step, and the one next to the limit is dropped when
# their labels would overlap.
top_mv = args.limit / 100.0 * args.supply * 1000.0
write(bar_left, margin, "mV")
for row in range(bar_height):
    drop = args.limit * (bar_height - 1 - row) / (bar_height - 1)
    fill(bar_left, bar_top + row, bar_left + bar_width, bar_top + row + 1, colour(max(drop, 1e-9)))
outline(bar_left - 1, bar_top - 1, bar_left + bar_width + 1, bar_top + bar_height + 1, BLACK)
step = next(step for step in (0.5, 1, 2, 5, 10, 20, 50, 100, 200, 500, 1000) if top_mv / step <= 6)
ticks = [index * step for index in range(int(top_mv / step + 1e-9) + 1)]
pixels_per_mv = (bar_height - 1) / top_mv
ticks = [tick for tick in ticks if (top_mv - tick) * pixels_per_mv >= 18 * TEXT] + [top_mv]
for tick in ticks:
    py = bar_top + bar_height - 1 - round(tick * pixels_per_mv)
    fill(bar_left + bar_width, py, bar_left + bar_width + 4, py + 1, BLACK)
    label = f"{tick:g}" if abs(tick - round(tick, 1)) < 1e-9 else f"{tick:.1f}"
    write(label_left, min(max(py - 7 * TEXT // 2, margin), height - 7 * TEXT), label)

# Draw the legend of the feed marks
if feeds:
    left = margin + 4
    for rail in ("VDD", "VSS"):
        mark(rail, left, legend_top + 7 * TEXT // 2)
        write(left + 8, legend_top, rail)
        left += 8 + text_width(rail) + 20


# Write the PNG
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + bytes(row) for row in pixels)
with open(args.out, "wb") as file:
    file.write(b"\x89PNG\r\n\x1a\n")
    file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    file.write(chunk(b"IEND", b""))
peak = max(max(line) for line in worst)
print(f"drop_map: worst {peak:.2f}% ({peak * args.supply * 10:.1f} mV) of {args.supply} V, {width}x{height} pixels, "
      f"top colour at {args.limit}% ({top_mv:.1f} mV), {args.out}")
