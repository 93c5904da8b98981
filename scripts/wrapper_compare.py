#!/usr/bin/env python3
"""Port timing of a model against the flat layout"""

import argparse
import re
import sys
from pathlib import Path

from liberty_margin import CHECKS, read_slacks

SHOWN = 12


def say(text):
    print(f"wrapper-compare: {text}", flush=True)


def port_group(port, direction, bases):
    """Label of a port's group: its interface's ports of one direction."""
    key = (direction, port.split("_")[0])
    names = bases[key]
    if len(names) > 1:
        return key, f"{key[1]}_*"
    base = next(iter(names))
    return key, base + ("[*]" if base != port else "")


def compare(flat, model):
    """{(port, check): (direction, flat, model, difference or None)}, and the optimistic ports."""
    rows, problems = {}, []
    for key in sorted(set(flat) - set(model)):
        problems.append(f"{key[0]} {key[1]}: no figure of the model")
    for key in sorted(set(model) - set(flat)):
        problems.append(f"{key[0]} {key[1]}: no figure of the flat layout")
    for key in sorted(set(flat) & set(model)):
        direction, flat_slack = flat[key][:2]
        model_slack = model[key][1]
        difference = None
        if flat_slack is not None and model_slack is None:
            problems.append(f"{key[0]} {key[1]}: the model has no check, flat {flat_slack:.2f} ps")
        elif flat_slack is not None:
            difference = model_slack - flat_slack
            if difference > 0:
                problems.append(f"{key[0]} {key[1]}: model {model_slack:.2f} ps, flat {flat_slack:.2f} ps, "
                                f"{difference:+.2f} ps optimistic")
        rows[key] = (direction, flat_slack, model_slack, difference)
    return rows, problems


def slack_text(value):
    return "none" if value is None else f"{value:.2f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--wrapper", required=True, type=Path, help="folder of the wrapper timing")
    parser.add_argument("--cases", required=True, nargs="+", help="corner_mode of each run")
    parser.add_argument("--view", required=True, help="model whose port slacks are compared, as in VIEW_CASE.txt")
    parser.add_argument("--before", help="another model to show beside it")
    parser.add_argument("--label", required=True)
    parser.add_argument("--out", type=Path, help="table, written only when no check is optimistic")
    args = parser.parse_args()

    # Compare each corner and mode
    results, before, problems = {}, {}, []
    for case in args.cases:
        flat = read_slacks(args.wrapper / f"flat_{case}.txt")
        results[case], found = compare(flat, read_slacks(args.wrapper / f"{args.view}_{case}.txt"))
        problems += [f"{case} {problem}" for problem in found]
        if args.before:
            before[case] = compare(flat, read_slacks(args.wrapper / f"{args.before}_{case}.txt"))[0]
        compared = sum(1 for row in results[case].values() if row[3] is not None)
        say(f"{args.label} {case}: {compared} port checks compared, {len(found)} optimistic or missing")

    # Group the ports
    bases = {}
    for rows in results.values():
        for (port, _), (direction, *_rest) in rows.items():
            bases.setdefault((direction, port.split("_")[0]), set()).add(re.sub(r"\[\d+\]$", "", port))
    groups = {}
    for case, rows in results.items():
        for (port, check), row in rows.items():
            key, label = port_group(port, row[0], bases)
            groups.setdefault((key, check), {"label": label, "cases": {}})["cases"].setdefault(case, []).append(
                (port, row))

    # Tabulate the closest port of each group, check, corner and mode
    header = f"{'group':<14} {'check':<12} {'corner':<6} {'mode':<5} {'flat':>9} {'model':>9} {'difference':>10}"
    header += f" {args.before + ' difference':>15}" if args.before else ""
    lines = [header + "  port"]
    order = {"input": 0, "output": 1}
    for (key, check), group in sorted(groups.items(), key=lambda item: (order[item[0][0][0]], item[0][0][1],
                                                                         CHECKS.index(item[0][1]))):
        for case in args.cases:
            members = group["cases"].get(case, [])
            compared = [(port, row) for port, row in members if row[3] is not None]
            corner, mode = case.split("_", 1)
            if compared:
                port, (_, flat_slack, model_slack, difference) = max(compared, key=lambda item: item[1][3])
                shown = f"{difference:+10.2f}"
            else:
                port, flat_slack, shown = "-", None, f"{'-':>10}"
                checked = [row[2] for _, row in members if row[2] is not None]
                model_slack = min(checked) if checked else None
            line = (f"{group['label']:<14} {key[0] + ' ' + check:<12} {corner:<6} {mode:<5} "
                    f"{slack_text(flat_slack):>9} {slack_text(model_slack):>9} {shown}")
            if args.before:
                other = [before[case][(name, check)][3] for name, _ in members
                         if before[case].get((name, check), (0, 0, 0, None))[3] is not None]
                line += f" {max(other):+15.2f}" if other else f" {'-':>15}"
            lines.append(line + f"  {port}")
    print("\n".join(lines))

    # Judge
    for problem in problems[:SHOWN]:
        say(f"  {problem}")
    if len(problems) > SHOWN:
        say(f"  and {len(problems) - SHOWN} more")
    if problems:
        say(f"FAIL, {args.label}: {len(problems)} port checks of {args.view} optimistic or missing against flat")
        return 1
    if args.out:
        args.out.write_text("\n".join(lines) + "\n")
    say(f"PASS, {args.label}: every port check of {args.view} at or below the flat slack")
    return 0


if __name__ == "__main__":
    sys.exit(main())
