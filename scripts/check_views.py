#!/usr/bin/env python3
"""Pin check of the hand-off views"""

import argparse
import re
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
SUPPLY_USES = ("power", "ground")
SHOWN = 8


def say(text):
    print(f"check-views: {text}", flush=True)


# Readers

def read_lef(path, design):
    """Pins of the macro: name -> (direction, use, set of (layer, rect)); and the size."""
    pins = {}
    size = None
    name = layer = None
    in_macro = in_obstruction = False
    for line in path.read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            in_macro = words[1] == design
        elif not in_macro:
            continue
        elif key == "SIZE":
            size = (round(float(words[1]), 3), round(float(words[3]), 3))
        elif key == "PIN":
            name = words[1]
            pins[name] = ["", "signal", set()]
        elif key == "OBS":
            in_obstruction = True
        elif key == "END" and len(words) > 1 and words[1] == design:
            break
        elif key == "END" and in_obstruction and len(words) == 1:
            in_obstruction = False
        elif name is None or in_obstruction:
            continue
        elif key == "END" and len(words) > 1 and words[1] == name:
            name = None
        elif key == "DIRECTION":
            pins[name][0] = words[1].lower()
        elif key == "USE":
            pins[name][1] = words[1].lower()
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            box = [round(float(value) * 1000) for value in words[-4:]]
            pins[name][2].add((layer, normal_box(box)))
    return pins, size


def normal_box(box):
    x1, y1, x2, y2 = box
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def turn(x, y, orient):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orient]


def read_def(path):
    """Pins of the DEF in nanometres, as for read_lef; and the die size in microns."""
    text = path.read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    size = (round((int(die.group(3)) - int(die.group(1))) / units, 3),
            round((int(die.group(4)) - int(die.group(2))) / units, 3))
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    scale = 1000 / units
    pins = {}
    for statement in section.split(";"):
        tokens = statement.replace("(", " ").replace(")", " ").split()
        if not tokens or tokens[0] != "-":
            continue
        name = tokens[1].replace("\\", "")
        direction, use = "", "signal"
        ports = [[[], None]]
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token == "DIRECTION":
                direction = tokens[index + 1].lower()
            elif token == "USE":
                use = tokens[index + 1].lower()
            elif token == "PORT" and (ports[-1][0] or ports[-1][1]):
                ports.append([[], None])
            elif token == "LAYER":
                numbers = [tok for tok in tokens[index + 2:index + 12] if re.fullmatch(r"-?\d+", tok)][:4]
                ports[-1][0].append((tokens[index + 1], [int(value) for value in numbers]))
            elif token in ("PLACED", "FIXED", "COVER"):
                x, y, orient = int(tokens[index + 1]), int(tokens[index + 2]), tokens[index + 3]
                ports[-1][1] = (x, y, orient)
            index += 1
        shapes = set()
        for rectangles, place in ports:
            if place is None:
                continue
            x0, y0, orient = place
            for layer, (x1, y1, x2, y2) in rectangles:
                ax, ay = turn(x1, y1, orient)
                bx, by = turn(x2, y2, orient)
                box = [round(value * scale) for value in (ax + x0, ay + y0, bx + x0, by + y0)]
                shapes.add((layer, normal_box(box)))
        pins[name] = [direction, use, shapes]
    return pins, size


def read_liberty(path, design):
    """Pin directions of the cell, and the names of its supply pins."""
    pins, supplies = {}, set()
    current = None
    in_cell = False
    for line in path.read_text().splitlines():
        cell = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
        if cell:
            in_cell = cell.group(1) == design
            continue
        if not in_cell:
            continue
        supply = re.match(r'\s*pg_pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        pin = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if supply:
            supplies.add(supply.group(1))
            current = None
        elif re.match(r"\s*bus\s*\(", line):
            current = None
        elif pin:
            current = pin.group(1)
        else:
            direction = re.match(r"\s*direction\s*:\s*(\w+)", line)
            if direction and current is not None and current not in pins:
                pins[current] = direction.group(1).lower()
    return pins, supplies


def read_netlist(path, design):
    """Port directions of the module, one entry a bit."""
    pins = {}
    in_module = False
    with path.open() as netlist:
        for line in netlist:
            if not in_module:
                in_module = re.match(rf"\s*module\s+{re.escape(design)}\b", line) is not None
                continue
            if re.match(r"\s*endmodule", line):
                break
            port = re.match(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", line)
            if not port:
                continue
            direction, msb, lsb, names = port.groups()
            for name in (part.strip() for part in names.split(",")):
                if msb is None:
                    pins[name] = direction
                    continue
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    pins[f"{name}[{bit}]"] = direction
    return pins


# Comparisons

def compare_directions(label, reference, other):
    problems = []
    for name in sorted(set(reference) - set(other)):
        problems.append(f"{label}: pin {name} is missing")
    for name in sorted(set(other) - set(reference)):
        problems.append(f"{label}: pin {name} is not in the DEF")
    for name in sorted(set(reference) & set(other)):
        if reference[name] != other[name]:
            problems.append(f"{label}: pin {name} is {other[name]}, the DEF has {reference[name]}")
    return problems


def describe(shapes):
    return ", ".join(f"{layer} ({' '.join(f'{value / 1000:.3f}' for value in box)})"
                     for layer, box in sorted(shapes)[:3]) + (" ..." if len(shapes) > 3 else "")


def check_revision(name, views, def_path, design):
    problems = []
    files = {"lef": views / f"{design}.lef", "netlist": views / f"{design}.v", "def": def_path}
    files.update({f"liberty {corner}": views / f"{design}_{corner}.lib" for corner in CORNERS})
    missing = [str(path) for path in files.values() if not path.is_file() or path.stat().st_size == 0]
    if missing:
        return [f"{name}: missing {path}" for path in missing], None

    def_pins, die = read_def(def_path)
    lef_pins, size = read_lef(files["lef"], design)
    say(f"{name}: DEF {len(def_pins)} pins, die {die[0]} x {die[1]} um; "
        f"LEF {len(lef_pins)} pins, size {size[0]} x {size[1]} um")
    if size != die:
        problems.append(f"{name} lef: size {size} differs from the DEF's die {die}")

    def_signals = {pin: value[0] for pin, value in def_pins.items() if value[1] not in SUPPLY_USES}
    def_supplies = {pin: value[0] for pin, value in def_pins.items() if value[1] in SUPPLY_USES}

    # Compare names and directions
    lef_signals = {pin: value[0] for pin, value in lef_pins.items() if value[1] not in SUPPLY_USES}
    lef_supplies = {pin: value[0] for pin, value in lef_pins.items() if value[1] in SUPPLY_USES}
    problems += compare_directions(f"{name} lef", def_signals, lef_signals)
    problems += compare_directions(f"{name} lef supply", def_supplies, lef_supplies)
    for pin in sorted(set(lef_pins) & set(def_pins)):
        if lef_pins[pin][1] != def_pins[pin][1]:
            problems.append(f"{name} lef: pin {pin} is used as {lef_pins[pin][1]}, the DEF has {def_pins[pin][1]}")
    netlist = read_netlist(files["netlist"], design)
    problems += compare_directions(f"{name} netlist", def_signals, netlist)
    say(f"{name}: netlist {len(netlist)} ports")
    for corner in CORNERS:
        liberty, supplies = read_liberty(files[f"liberty {corner}"], design)
        problems += compare_directions(f"{name} liberty {corner}", def_signals, liberty)
        if supplies != set(def_supplies):
            problems.append(f"{name} liberty {corner}: supply pins {sorted(supplies)}, "
                            f"the DEF has {sorted(def_supplies)}")
        say(f"{name}: liberty {corner} {len(liberty)} pins, supplies {' '.join(sorted(supplies))}")

    # Compare shapes and layers
    shaped = 0
    for pin in sorted(set(lef_pins) & set(def_pins)):
        lef_shapes, def_shapes = lef_pins[pin][2], def_pins[pin][2]
        if not def_shapes:
            problems.append(f"{name} def: pin {pin} has no shape")
        elif lef_shapes != def_shapes:
            problems.append(f"{name} lef: pin {pin} has {describe(lef_shapes - def_shapes)} "
                            f"where the DEF has {describe(def_shapes - lef_shapes)}")
        else:
            shaped += 1
    say(f"{name}: {shaped} of {len(def_pins)} pins have the DEF's shapes and layers in the LEF")
    return problems, lef_pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--revision", nargs=3, action="append", required=True,
                        metavar=("NAME", "VIEWS", "DEF"), help="a revision, its views folder and its routed DEF")
    args = parser.parse_args()

    problems = []
    abstracts = {}
    for name, views, def_path in args.revision:
        say(f"{name}: views in {views}, layout {def_path}")
        found, lef_pins = check_revision(name, Path(views), Path(def_path), args.design)
        problems += found
        if lef_pins is not None:
            abstracts[name] = lef_pins

    # Compare the revisions' abstracts
    names = [revision[0] for revision in args.revision]
    if len(names) < 2:
        say(f"only {names[0]} was given, so no abstracts of two revisions were compared")
    for first, second in zip(names, names[1:]):
        if first not in abstracts or second not in abstracts:
            problems.append(f"{first} and {second}: abstracts not compared, since one is missing")
            continue
        one, other = abstracts[first], abstracts[second]
        differing = sorted(pin for pin in set(one) | set(other) if one.get(pin) != other.get(pin))
        problems += [f"{first} and {second} lef: pin {pin} differs" for pin in differing]
        say(f"{first} and {second}: {len(set(one) | set(other)) - len(differing)} LEF pins identical, "
            f"{len(differing)} differ")

    for problem in problems[:SHOWN * 4]:
        say(f"  {problem}")
    if len(problems) > SHOWN * 4:
        say(f"  and {len(problems) - SHOWN * 4} more")
    if problems:
        say(f"FAIL, {len(problems)} problems in {' '.join(names)}")
        return 1
    say(f"PASS, {' '.join(names)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
