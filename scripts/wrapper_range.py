#!/usr/bin/env python3
"""Port timing of a model against the flat layout over a drive and load range"""

import argparse
import re
import sys
from pathlib import Path

from liberty_margin import CHECKS, read_slacks
from wrapper_compare import compare, port_group

SHOWN = 12
DIRECTIONS = ("input", "output")


def say(text):
    print(f"wrapper-range: {text}", flush=True)


def point_parts(point):
    """Driver and load of a point named DRIVER-LOADfF."""
    driver, separator, load = point.rpartition("-")
    if not separator or not driver or not load.endswith("fF"):
        raise SystemExit(f"wrapper-range: point {point!r} is not named DRIVER-LOADfF")
    return driver, load[:-2]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--range", required=True, type=Path, help="folder with one subfolder a point")
    parser.add_argument("--points", required=True, nargs="+", help="DRIVER-LOADfF of each point")
    parser.add_argument("--cases", required=True, nargs="+", help="corner_mode of each run")
    parser.add_argument("--view", default="block", help="model whose port slacks are compared, as in VIEW_CASE.txt")
    parser.add_argument("--label", required=True)
    parser.add_argument("--out", type=Path, help="table of the worst optimism, with the verdict")
    args = parser.parse_args()
    parts = {point: point_parts(point) for point in args.points}

    # Compare every case of each point
    results, problems = {}, []
    for point in args.points:
        driver, load = parts[point]
        folder = args.range / point
        found_here, compared = [], 0
        for case in args.cases:
            rows, found = compare(read_slacks(folder / f"flat_{case}.txt"),
                                  read_slacks(folder / f"{args.view}_{case}.txt"))
            results[(point, case)] = rows
            found_here += [(point, f"{point} {case} {problem}") for problem in found]
            compared += sum(1 for row in rows.values() if row[3] is not None)
        if compared == 0:
            found_here.append((point, f"{point}: no port check compared"))
        differences = [(row[3], port, check, case) for (name, case), rows in results.items() if name == point
                       for (port, check), row in rows.items() if row[3] is not None]
        worst = max(differences, default=None)
        worst_text = (f"worst {worst[0]:+.2f} ps ({worst[1]} {worst[2]}, {worst[3]})" if worst
                      else "nothing compared")
        say(f"{args.label} {driver} into {load} fF: {compared} port checks over {len(args.cases)} cases, "
            f"{worst_text}, {len(found_here)} optimistic or missing")
        problems += found_here

    # Group the ports
    bases = {}
    for rows in results.values():
        for (port, _), (direction, *_rest) in rows.items():
            bases.setdefault((direction, port.split("_")[0]), set()).add(re.sub(r"\[\d+\]$", "", port))
    groups = {}
    for (point, case), rows in results.items():
        for (port, check), (direction, _, _, difference) in rows.items():
            if difference is None:
                continue
            key, label = port_group(port, direction, bases)
            group = groups.setdefault((key, check), {"label": label, "points": {}})
            if point not in group["points"] or difference > group["points"][point][0]:
                group["points"][point] = (difference, port, case)

    # Tabulate the worst optimism of each group and check at each point
    width = max(9, *(len(driver) for driver, _ in parts.values()))
    lines = [f"{'group':<14} {'check':<13}" + "".join(f" {parts[point][0]:>{width}}" for point in args.points),
             f"{'':<14} {'':<13}" + "".join(f" {parts[point][1] + ' fF':>{width}}" for point in args.points)]
    ordered = sorted(groups.items(), key=lambda item: (DIRECTIONS.index(item[0][0][0]), item[0][0][1],
                                                        CHECKS.index(item[0][1])))
    for (key, check), group in ordered:
        cells = []
        for point in args.points:
            found = group["points"].get(point)
            cells.append(f" {found[0]:>+{width}.2f}" if found else f" {'-':>{width}}")
        lines.append(f"{group['label']:<14} {key[0] + ' ' + check:<13}" + "".join(cells))
    cells = []
    for point in args.points:
        values = [group["points"][point][0] for _, group in ordered if point in group["points"]]
        cells.append(f" {max(values):>+{width}.2f}" if values else f" {'-':>{width}}")
    lines.append(f"{'every port':<14} {'':<13}" + "".join(cells))
    print("\n".join(lines), flush=True)

    # Judge
    for _, problem in problems[:SHOWN]:
        say(f"  {problem}")
    if len(problems) > SHOWN:
        say(f"  and {len(problems) - SHOWN} more")
    failed = sorted({point for point, _ in problems}, key=args.points.index)
    if problems:
        verdict = (f"FAIL, {args.label}: {len(problems)} port checks of {args.view} optimistic or missing "
                   f"against flat, at {len(failed)} of {len(args.points)} points ({' '.join(failed)})")
    else:
        verdict = (f"PASS, {args.label}: every port check of {args.view} at or below the flat slack "
                   f"at {len(args.points)} points")
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text("\n".join(lines) + f"\n\nwrapper-range: {verdict}\n")
    say(verdict)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
