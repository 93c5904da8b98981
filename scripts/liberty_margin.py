#!/usr/bin/env python3
"""Liberty margin against the flat layout"""

import argparse
import math
import re
import sys
from pathlib import Path

CHECKS = ("setup", "hold")
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")
GROUP = re.compile(r'\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')

# Tables of each arc, and the sign that makes the arc more pessimistic
TABLES = {
    "setup": (("rise_constraint", "fall_constraint"), 1),
    "hold": (("rise_constraint", "fall_constraint"), 1),
    "late": (("cell_rise", "cell_fall"), 1),
    "early": (("cell_rise", "cell_fall"), -1),
}


def say(text):
    print(f"liberty-margin: {text}", flush=True)


def fail(text):
    say(f"FAIL, {text}")
    sys.exit(1)


# Readers

def read_slacks(path):
    """{(port, check): (direction, slack or None, start, end)} of one wrapper run."""
    rows = {}
    path = Path(path)
    if not path.is_file():
        raise SystemExit(f"port slacks: {path} is missing")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 6 or fields[1] not in ("input", "output") or fields[2] not in CHECKS:
            raise SystemExit(f"port slacks: {path}:{number}: unreadable line {line!r}")
        port, direction, check, slack, start, end = fields
        try:
            value = None if slack == "none" else float(slack)
        except ValueError:
            raise SystemExit(f"port slacks: {path}:{number}: unreadable slack {slack!r}") from None
        rows[(port, check)] = (direction, value, start, end)
    if not rows:
        raise SystemExit(f"port slacks: {path} holds no port check")
    return rows


def code_of(line):
    """The line without its comments and quoted strings, for counting braces."""
    line = re.sub(r"/\*.*?\*/", "", line)
    return re.sub(r'"[^"]*"', '""', line)


# Arcs of the model

def arc_kind(timing_type, conditional):
    if re.match(r"(setup|recovery)_", timing_type):
        return "setup"
    if re.match(r"(hold|removal)_", timing_type):
        return "hold"
    if timing_type in ("rising_edge", "falling_edge"):
        # The router writes the early clock-to-output times in the groups
        # with an sdf_cond, and the late ones in the groups without.
        return "early" if conditional else "late"
    return None


def timing_arc(lines):
    """Kind of a buffered timing group."""
    timing_type, conditional = "", False
    for line in lines[1:]:
        attribute = ATTRIBUTE.match(line)
        if attribute and attribute.group(1) == "timing_type":
            timing_type = attribute.group(2)
        elif attribute and attribute.group(1) == "sdf_cond":
            conditional = True
    return arc_kind(timing_type, conditional)


def move_values(lines, tables, shift):
    """Move every value of the named tables in a timing group by shift."""
    moved = []
    table = None
    in_values = False
    depth = 0
    for line in lines:
        group = GROUP.match(line)
        if depth == 1 and group:
            table = group.group(1)
        if table in tables and (in_values or re.match(r"\s*values\s*\(", line)):
            in_values = not re.search(r"\)\s*;", line)
            line = re.sub(r'"[^"]*"', lambda text: NUMBER.sub(lambda value: moved_value(value.group(0), shift),
                                                               text.group(0)), line)
        code = code_of(line)
        depth += code.count("{") - code.count("}")
        if depth <= 1 and "}" in code:
            table = None
        moved.append(line)
    return moved


def moved_value(token, shift):
    places = 2
    if "." in token and "e" not in token.lower():
        places = max(places, len(token.split(".")[1]))
    return f"{float(token) + shift:.{places}f}"


def walk(lines):
    """The model as (pin, group, lines): a whole timing group of a pin, or any other single line."""
    stack = []
    pin = None
    timing = None
    for line in lines:
        code = code_of(line)
        group = GROUP.match(line)
        closes = code.count("}") - (0 if group else code.count("{"))
        if group:
            stack.append(group.group(1))
            if group.group(1) == "pin":
                pin = group.group(2)
            elif group.group(1) == "timing" and pin is not None and timing is None:
                timing = []
                depth = len(stack)
        if timing is not None:
            timing.append(line)
        else:
            yield pin, stack[-1] if stack else None, [line]
        for _ in range(max(closes, 0)):
            if timing is not None and len(stack) == depth:
                yield pin, "timing", timing
                timing = None
            if stack and stack.pop() == "pin":
                pin = None
    if stack:
        fail(f"the model ends inside {' '.join(stack)}")


def read_model(lines):
    """Pins of the model: {pin: (direction, is clock, set of arc kinds)}."""
    pins = {}
    for pin, group, part in walk(lines):
        if pin is None:
            continue
        found = pins.setdefault(pin, ["", False, set()])
        attribute = ATTRIBUTE.match(part[0])
        if group == "timing":
            kind = timing_arc(part)
            if kind:
                found[2].add(kind)
        elif group == "pin" and attribute and attribute.group(1) == "direction":
            found[0] = attribute.group(2)
        elif group == "pin" and attribute and attribute.group(1) == "clock":
            found[1] = attribute.group(2) == "true"
    return {name: tuple(value) for name, value in pins.items()}


def write_model(lines, shifts):
    """The model's lines with each timing group of a shifted arc moved."""
    out = []
    for pin, group, part in walk(lines):
        shift = shifts.get((pin, timing_arc(part)), 0.0) if group == "timing" else 0.0
        if shift:
            tables, sign = TABLES[timing_arc(part)]
            part = move_values(part, tables, sign * shift)
        out.extend(part)
    return out


# Shifts

def case_name(path, home):
    """Name of a wrapper run, with its folder when that is not the first run's."""
    path = Path(path)
    return path.stem if path.parent == home else f"{path.parent.name}/{path.stem}"


def needed_shifts(pins, flats, raws, margin, early_derate=1.0):
    """{(pin, arc): shift in ps}, and the rows of the shift table."""
    shifts, rows, problems = {}, [], []
    home = Path(flats[0][0]).parent
    ports = {name for name, (_, clock, _) in pins.items() if not clock}
    for label, results in [("flat", flats), ("raw model", raws)]:
        for path, slacks in results:
            found = {port for port, _ in slacks}
            problems += [f"{path}: port {port} is not in the model" for port in sorted(found - ports)]
            problems += [f"{path}: no figure of port {port}" for port in sorted(ports - found)]
    if problems:
        return shifts, rows, problems

    for port in sorted(ports):
        direction, _, arcs = pins[port]
        for check in CHECKS:
            arc = check if direction == "input" else {"setup": "late", "hold": "early"}[check]
            worst = None
            for (flat_path, flat), (_, raw) in zip(flats, raws):
                flat_slack, raw_slack = flat[(port, check)][1], raw[(port, check)][1]
                if flat_slack is None:
                    continue
                if raw_slack is None:
                    problems.append(f"{port} {check}: the raw model has no check where the flat layout "
                                    f"has {flat_slack:.2f} ps ({flat_path})")
                    continue
                need = raw_slack - flat_slack + margin
                if worst is None or need > worst[0]:
                    worst = (need, flat_path, flat_slack, raw_slack)
            if worst is None or worst[0] <= 0:
                continue
            if arc not in arcs:
                problems.append(f"{port} {check}: no {arc} arc to move by {worst[0]:.2f} ps")
                continue
            if direction == "output" and not {"early", "late"} <= arcs:
                problems.append(f"{port} {check}: early and late clock-to-output share one arc")
                continue
            need = worst[0]
            # Undo the early derate that the constraints put on a moved early arc
            if arc == "early":
                need /= early_derate
            shift = math.ceil(need * 100 - 1e-6) / 100
            shifts[(port, arc)] = shift
            rows.append((port, direction, check, arc, shift, case_name(worst[1], home), worst[2], worst[3]))
    return shifts, rows, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, type=Path, help="raw model of one corner")
    parser.add_argument("--flat", required=True, nargs="+", help="flat port slacks, one file a mode")
    parser.add_argument("--raw", required=True, nargs="+", help="port slacks of the raw model in the wrapper, "
                        "one file a mode, in the order of --flat")
    parser.add_argument("--margin", required=True, type=float, help="extra pessimism in ps")
    parser.add_argument("--shifts", required=True, type=Path, help="table of the moved arcs")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--early-derate", type=float, default=1.0,
                        help="cell delay derate that the constraints put on early clock-to-output arcs")
    args = parser.parse_args()
    if not 0.5 <= args.early_derate <= 1.0:
        fail(f"--early-derate {args.early_derate:g} is outside 0.5 to 1")
    if len(args.flat) != len(args.raw):
        fail("--flat and --raw must name the same modes")

    # Read the model and the wrapper timing
    if not args.model.is_file():
        fail(f"{args.model} is missing")
    lines = args.model.read_text().splitlines()
    pins = read_model(lines)
    inputs = sum(1 for direction, clock, _ in pins.values() if direction == "input" and not clock)
    outputs = sum(1 for direction, _, _ in pins.values() if direction == "output")
    say(f"{args.model.name}: {inputs} inputs and {outputs} outputs with arcs")
    flats = [(path, read_slacks(path)) for path in args.flat]
    raws = [(path, read_slacks(path)) for path in args.raw]

    # Find how far each arc must move
    shifts, rows, problems = needed_shifts(pins, flats, raws, args.margin, args.early_derate)
    for problem in problems:
        say(f"  {problem}")
    if problems:
        fail(f"{len(problems)} problems, so {args.model.name} was not written with a margin")

    # Write the shift table
    args.shifts.parent.mkdir(parents=True, exist_ok=True)
    with args.shifts.open("w") as table:
        table.write("port\tdirection\tcheck\tarc\tshift\tcase\tflat\traw\n")
        for port, direction, check, arc, shift, case, flat_slack, raw_slack in rows:
            table.write(f"{port}\t{direction}\t{check}\t{arc}\t{shift:.2f}\t{case}\t{flat_slack:.2f}\t{raw_slack:.2f}\n")
    for check in CHECKS:
        moved = [row for row in rows if row[2] == check]
        if moved:
            largest = max(moved, key=lambda row: row[4])
            say(f"{args.model.name}: {len(moved)} {check} arcs moved, the most {largest[4]:.2f} ps on {largest[0]}")
        else:
            say(f"{args.model.name}: no {check} arc moved")

    # Write the delivered model
    header = [
        f"/* Generated by scripts/liberty_margin.py from the raw model {args.model.name}.",
        "   Every port constraint and clock-to-output delay that read more slack than",
        f"   the flat layout in the wrapper timing was moved to {args.margin:g} ps on its",
        "   pessimistic side, at every corner and mode. */",
    ]
    if args.early_derate != 1.0:
        header[-1] = header[-1].replace(" */", "")
        header += [f"   Early clock-to-output arcs moved 1/{args.early_derate:g} as far, to undo their derate. */"]
    points = sorted({Path(path).parent.name for path in args.flat} - {Path(args.flat[0]).parent.name})
    if points:
        header[-1] = header[-1].replace(" */", "")
        header += [f"   Also counted at the drive and load points {', '.join(points)}. */"]
    text = "\n".join(header + write_model(lines, shifts)) + "\n"
    if len(text.splitlines()) != len(lines) + len(header):
        fail("the written model lost lines")
    args.out.write_text(text)
    say(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
