#!/usr/bin/env python3
# Pin order check on a DEF

import argparse
import re
import sys

EDGES = ("west", "east", "south", "north")
SKIPPED = {
    "NET", "SPECIAL", "DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "MUSTJOIN",
    "ANTENNAPINPARTIALMETALAREA", "ANTENNAPINPARTIALMETALSIDEAREA", "ANTENNAPINPARTIALCUTAREA",
    "ANTENNAPINDIFFAREA", "ANTENNAMODEL", "ANTENNAPINGATEAREA", "ANTENNAPINMAXAREACAR",
    "ANTENNAPINMAXSIDEAREACAR", "ANTENNAPINMAXCUTCAR", "VIA", "POLYGON",
}
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class InputError(Exception):
    pass


def read_def(path):
    units = None
    die = None
    declared = None
    body = []
    inside = False
    closed = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    if len(numbers) < 4 or len(numbers) % 2:
                        raise InputError(f"{path}:{number}: unparsed DIEAREA: {line.strip()}")
                    xs, ys = numbers[0::2], numbers[1::2]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif re.match(r"^PINS\s+\d+\s*;", line):
                    declared = int(line.split()[1])
                    inside = True
                continue
            if line.startswith("END PINS"):
                closed = True
                break
            body.append(line)
    if units is None or die is None:
        raise InputError(f"{path}: no UNITS or DIEAREA before the PINS section")
    if declared is None:
        raise InputError(f"{path}: no PINS section")
    if not closed:
        raise InputError(f"{path}: PINS section has no END PINS")
    text = " ".join(body).replace("(", " ( ").replace(")", " ) ")
    statements = [statement.split() for statement in text.split(";")]
    if statements and statements[-1] == []:
        statements.pop()
    pins = [parse_pin(tokens, path) for tokens in statements]
    if len(pins) != declared:
        raise InputError(f"{path}: PINS declares {declared} pins, {len(pins)} found")
    return units, die, pins


def parse_pin(tokens, path):
    if len(tokens) < 2 or tokens[0] != "-":
        raise InputError(f"{path}: unparsed PINS entry: {' '.join(tokens)[:120]}")
    pin = {"name": tokens[1].replace("\\", ""), "use": "SIGNAL", "special": False, "ports": []}
    port = None
    index = 2
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise InputError(f"{path}: unparsed PINS entry {pin['name']} at '{' '.join(tokens[index:index + 6])}'")
        keyword = tokens[index + 1]
        index += 2
        if keyword == "PORT":
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
            continue
        if port is None and keyword in ("LAYER", "FIXED", "PLACED", "COVER"):
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
        if keyword == "LAYER":
            index += 1
            while index < len(tokens) and tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            port["shapes"].append(read_points(tokens, index, 2, pin["name"], path))
            index += 8
        elif keyword in ("FIXED", "PLACED", "COVER"):
            point = read_points(tokens, index, 1, pin["name"], path)
            if index + 4 >= len(tokens) or tokens[index + 4] not in ORIENT:
                raise InputError(f"{path}: pin {pin['name']} has no orientation after {keyword}")
            port["place"] = (point[0], point[1], tokens[index + 4])
            index += 5
        elif keyword in SKIPPED:
            if keyword == "USE":
                pin["use"] = tokens[index]
            elif keyword == "SPECIAL":
                pin["special"] = True
            while index < len(tokens) and tokens[index] != "+":
                index += 1
        else:
            raise InputError(f"{path}: unknown keyword + {keyword} in pin {pin['name']}")
    return pin


def read_points(tokens, index, count, name, path):
    values = []
    for _ in range(count):
        group = tokens[index:index + 4]
        if len(group) < 4 or group[0] != "(" or group[3] != ")":
            raise InputError(f"{path}: pin {name}: expected a point at '{' '.join(group)}'")
        try:
            values += [int(group[1]), int(group[2])]
        except ValueError:
            raise InputError(f"{path}: pin {name}: unparsed point '{' '.join(group)}'")
        index += 4
    return tuple(values)


def pin_box(pin):
    corners = []
    for port in pin["ports"]:
        if port["place"] is None:
            continue
        x, y, orient = port["place"]
        for x0, y0, x1, y1 in port["shapes"]:
            for corner in ((x0, y0), (x1, y1)):
                dx, dy = ORIENT[orient](*corner)
                corners.append((x + dx, y + dy))
    if not corners:
        return None
    xs = [corner[0] for corner in corners]
    ys = [corner[1] for corner in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def read_order(path):
    entries = []
    seen = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 2 or fields[0] not in EDGES:
                raise InputError(f"{path}:{number}: unparsed line '{line}'")
            if fields[1] in seen:
                raise InputError(f"{path}:{number}: {fields[1]} is listed twice")
            seen.add(fields[1])
            entries.append((fields[0], fields[1]))
    if not entries:
        raise InputError(f"{path}: no pins listed")
    return entries


def touches(box, die, edge):
    index = {"west": 0, "south": 1, "east": 2, "north": 3}[edge]
    return box[index] == die[index]


def order_key(box, edge):
    if edge in ("west", "east"):
        return -(box[1] + box[3])
    return box[0] + box[2]


def compare_order(edge, listed, placed, keys):
    listed_set = set(listed)
    placed_set = set(placed)
    expected = [name for name in listed if name in placed_set]
    found = [name for name in placed if name in listed_set]
    lines = []
    wrong = 0
    index = 0
    while index < len(expected):
        if expected[index] == found[index]:
            index += 1
            continue
        if (index + 1 < len(expected) and expected[index] == found[index + 1]
                and expected[index + 1] == found[index]):
            lines.append(f"{edge} positions {index + 1} and {index + 2}: swapped pair "
                         f"{expected[index]} and {expected[index + 1]}")
            wrong += 2
            index += 2
            continue
        lines.append(f"{edge} position {index + 1}: listed {expected[index]}, placed {found[index]}")
        wrong += 1
        index += 1
    for first, second in zip(found, found[1:]):
        if keys[first] == keys[second]:
            lines.append(f"{edge}: {first} and {second} share one position")
            wrong += 1
    return wrong, lines


def main():
    parser = argparse.ArgumentParser(description="check the pin sides and order of a DEF against the pin-order file")
    parser.add_argument("def_file")
    parser.add_argument("order_file")
    parser.add_argument("--show", type=int, default=10, help="fault lines printed per check")
    args = parser.parse_args()

    # Read both inputs
    print(f"check_pin_order: reading {args.def_file}", flush=True)
    try:
        units, die, pins = read_def(args.def_file)
        listed = read_order(args.order_file)
    except (OSError, InputError, ValueError) as error:
        print(f"check_pin_order: {error}")
        print("pin order check FAIL: the inputs could not be read")
        return 2
    signals = [pin for pin in pins if not pin["special"] and pin["use"] not in ("POWER", "GROUND")]
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    print(f"check_pin_order: die {width:.3f} x {height:.3f} um, {len(pins)} pins, {len(signals)} signal pins")
    print(f"check_pin_order: {len(listed)} pins listed in {args.order_file} "
          + ", ".join(f"{edge} {sum(1 for entry in listed if entry[0] == edge)}" for edge in EDGES))
    if not signals:
        print("pin order check FAIL: no signal pins in the DEF")
        return 2

    failures = 0

    def result(ok, message, details=()):
        nonlocal failures
        print(("PASS  " if ok else "FAIL  ") + message)
        for line in list(details)[:args.show]:
            print("      " + line)
        if len(details) > args.show:
            print(f"      and {len(details) - args.show} more")
        if not ok:
            failures += 1

    # Locate every signal pin
    boxes = {}
    unplaced = []
    for pin in signals:
        box = pin_box(pin)
        if box is None:
            unplaced.append(pin["name"])
        else:
            boxes[pin["name"]] = box
    result(not unplaced, f"every signal pin placed with a shape ({len(unplaced)} not)", unplaced)

    # Sort the placed pins by edge
    placed = {edge: [] for edge in EDGES}
    inside = []
    for name, box in boxes.items():
        edge = next((edge for edge in EDGES if touches(box, die, edge)), None)
        if edge is None:
            inside.append(name)
        else:
            placed[edge].append(name)
    keys = {}
    for edge in EDGES:
        for name in placed[edge]:
            keys[name] = order_key(boxes[name], edge)
        placed[edge].sort(key=lambda name: (keys[name], name))
    result(not inside, f"every signal pin on a die edge ({len(inside)} inside)", inside)

    # Check the ports against the list
    listed_edge = dict((name, edge) for edge, name in listed)
    missing = [name for name in listed_edge if name not in boxes and name not in unplaced]
    extra = [pin["name"] for pin in signals if pin["name"] not in listed_edge]
    result(not missing and not extra,
           f"{len(listed)} pins listed for {len(signals)} signal ports ({len(missing)} not in the DEF, "
           f"{len(extra)} not listed)",
           [f"{name} is listed but is no port of the DEF" for name in missing]
           + [f"{name} is a port of the DEF but is not listed" for name in extra])
    wrong_side = [f"{name} is listed on the {edge} edge but is not on it"
                  for edge, name in listed if name in boxes and not touches(boxes[name], die, edge)]
    result(not wrong_side, f"every listed pin on its own edge ({len(wrong_side)} faults)", wrong_side)

    # Compare the order of each edge
    for edge in EDGES:
        names = [name for entry_edge, name in listed if entry_edge == edge]
        if not names and not placed[edge]:
            continue
        direction = "north to south" if edge in ("west", "east") else "west to east"
        wrong, lines = compare_order(edge, names, placed[edge], keys)
        result(wrong == 0, f"{edge} edge {direction}: {len(placed[edge])} pins placed, {len(names)} listed, "
               f"{wrong} out of place", lines)

    # Report the verdict
    counts = ", ".join(f"{edge} {len(placed[edge])}" for edge in EDGES if placed[edge])
    if failures:
        print(f"pin order check FAIL: {failures} failed checks, {len(boxes)} pins placed ({counts})")
        return 1
    print(f"pin order check PASS: {len(boxes)} pins on their listed edges in the listed order ({counts})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
