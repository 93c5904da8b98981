#!/usr/bin/env python3
"""Synthesis summary per unit."""

import re
import sys
from pathlib import Path

FLOP = re.compile(r"^(DFF|SDF)")
MACRO = re.compile(r"^fake(ram|regfile)")
CELL_LINE = re.compile(r"^\s+(\d+)\s+([\d.]+)\s+(\S+)$")
SUBMODULE_LINE = re.compile(r"^\s+(\d+)\s+-\s+(\S+)$")


def read_stat(path):
    modules = {}
    name = None
    in_submodules = False
    for line in path.read_text().splitlines():
        header = re.match(r"^=== (.+) ===$", line)
        if header:
            name = header.group(1)
            modules[name] = {"cells": {}, "children": {}}
            in_submodules = False
            continue
        if name is None:
            continue
        if re.match(r"^\s+\d+\s+-\s+submodules$", line):
            in_submodules = True
            continue
        cell = CELL_LINE.match(line)
        if cell and not in_submodules and cell.group(3) != "cells":
            modules[name]["cells"][cell.group(3)] = int(cell.group(1))
            continue
        child = SUBMODULE_LINE.match(line)
        if child and in_submodules:
            modules[name]["children"][child.group(2)] = int(child.group(1))
    return modules


def totals(modules, name, memo):
    if name in memo:
        return memo[name]
    own = modules[name]["cells"]
    cells = {}
    for cell, count in own.items():
        cells[cell] = cells.get(cell, 0) + count
    for child, count in modules[name]["children"].items():
        for cell, child_count in totals(modules, child, memo).items():
            cells[cell] = cells.get(cell, 0) + count * child_count
    memo[name] = cells
    return cells


def counts(cells):
    logic = sum(n for c, n in cells.items() if not MACRO.match(c))
    flops = sum(n for c, n in cells.items() if FLOP.match(c))
    slvt = sum(n for c, n in cells.items() if c.endswith("_SL"))
    return logic, flops, slvt


def instances(modules, top):
    found = {top: 1}
    order = [top]
    for name in order:
        for child, count in modules.get(name, {}).get("children", {}).items():
            if child not in found:
                order.append(child)
                found[child] = 0
            found[child] += found[name] * count
    return found


def main():
    out = Path(sys.argv[1])
    modules = read_stat(out / "stat.txt")
    modules.pop("design hierarchy", None)
    tops = set(modules) - {c for m in modules.values() for c in m["children"]}
    if len(tops) != 1:
        sys.exit(f"synth_summary: expected one top module, found {sorted(tops)}")
    top = tops.pop()
    memo = {}
    used = instances(modules, top)

    # Join the variants that synthesis makes of one module (lane$1, lane$2)
    units = {}
    for name, copies in used.items():
        logic, flops, _ = counts(totals(modules, name, memo))
        unit = units.setdefault(name.split("$")[0], [0, 0, 0])
        unit[0] += copies
        unit[1] += logic * copies
        unit[2] += flops * copies

    print(f"{'unit':24} {'copies':>6} {'cells each':>11} {'flops each':>11} {'all cells':>10} {'all flops':>10}")
    for name in sorted(units, key=lambda n: (n != top, n)):
        copies, logic, flops = units[name]
        print(f"{name:24} {copies:6d} {logic // copies:11d} {flops // copies:11d} {logic:10d} {flops:10d}")

    logic, flops, slvt = counts(totals(modules, top, memo))
    macros = sum(n for c, n in totals(modules, top, memo).items() if MACRO.match(c))
    share = 100.0 * slvt / logic if logic else 0.0
    print(f"standard cells {logic}, flops {flops}, macros {macros}")
    print(f"SLVT share {share:.1f}% of standard cells (limit 32%)")
    slack = (out / "slack.txt").read_text().split()
    print(f"worst setup slack with ideal clocks and fan-out wires {slack[-1]} ps")
    log = out / "synth.log"
    if log.exists():
        for line in log.read_text().splitlines():
            if "[FLOW-040]" in line:
                print("estimate of the layout: " + line.split("] ", 1)[1])
    area = (out / "area.txt").read_text().split()
    print(f"cell area {area[-1]} um2")


if __name__ == "__main__":
    main()
