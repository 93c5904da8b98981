#!/usr/bin/env python3
"""Compare the cells and nets of two DEF files of one block.

Usage:
  compare_layouts.py OLD.def NEW.def --cells [--fill-may-change] [--added PATTERN]
  compare_layouts.py OLD.def NEW.def --base-layers [--nets-out FILE] [--max-nets N]

--cells checks that every cell of OLD keeps its master, place and
orientation in NEW. Fill may be taken out and put back only with
--fill-may-change, and every added cell must match a --added pattern.
--base-layers checks that both files hold exactly the same cells in the
same places, fill included, and lists every net whose connections or
wires differ.
"""

import argparse
import fnmatch
import re
import sys

FILL = re.compile(r"^FILLER")


def statements(path, section):
    """Yield the statements of one DEF section, each as one line."""
    start = re.compile(r"^\s*%s\s+\d+\s*;" % section)
    end = re.compile(r"^\s*END\s+%s\b" % section)
    inside = False
    found = False
    current = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                if start.match(line):
                    inside = True
                    found = True
                continue
            if end.match(line):
                break
            current.append(line.strip())
            if line.rstrip().endswith(";"):
                yield " ".join(current)
                current = []
    if not found:
        raise SystemExit(f"compare_layouts: no {section} section in {path}")
    if current:
        raise SystemExit(f"compare_layouts: {section} of {path} ends inside a statement")


def components(path):
    cells = {}
    pattern = re.compile(r"^-\s+(\S+)\s+(\S+)(.*);$")
    place = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for text in statements(path, "COMPONENTS"):
        match = pattern.match(text)
        if not match:
            raise SystemExit(f"compare_layouts: unparsed component in {path}: {text[:120]}")
        name, master, rest = match.groups()
        where = place.search(rest)
        if not where:
            raise SystemExit(f"compare_layouts: unplaced component {name} in {path}")
        cells[name] = (master, int(where.group(2)), int(where.group(3)), where.group(4))
    return cells


def nets(path):
    table = {}
    pattern = re.compile(r"^-\s+(\S+)\s*(.*);$")
    for text in statements(path, "NETS"):
        match = pattern.match(text)
        if not match:
            raise SystemExit(f"compare_layouts: unparsed net in {path}: {text[:120]}")
        name, body = match.groups()
        routed = body.find("+ ROUTED")
        connections = body if routed < 0 else body[:routed]
        wires = "" if routed < 0 else body[routed:]
        pins = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)))
        table[name] = (pins, " ".join(wires.split()))
    return table


def compare_cells(old, new, fill_may_change, added_patterns):
    failures = 0
    kept = 0
    fill_removed = 0
    refilled = 0
    for name, (master, x, y, orient) in old.items():
        if name not in new:
            if fill_may_change and FILL.match(master):
                fill_removed += 1
                continue
            failures += 1
            if failures <= 20:
                print(f"FAIL  removed {name} ({master})")
            continue
        if new[name] != (master, x, y, orient):
            # The refill may reuse a fill cell's name for another fill cell
            if fill_may_change and FILL.match(master) and FILL.match(new[name][0]):
                fill_removed += 1
                refilled += 1
                continue
            failures += 1
            if failures <= 20:
                print(f"FAIL  changed {name}: {master} {x} {y} {orient} -> {' '.join(map(str, new[name]))}")
            continue
        kept += 1
    added = {}
    fill_added = refilled
    for name, (master, x, y, orient) in new.items():
        if name in old:
            continue
        if fill_may_change and FILL.match(master):
            fill_added += 1
            continue
        if not any(fnmatch.fnmatchcase(name, pattern) for pattern in added_patterns):
            failures += 1
            if failures <= 40:
                print(f"FAIL  unexpected new cell {name} ({master})")
            continue
        added[master] = added.get(master, 0) + 1
    print(f"cells of the old layout: {len(old)}, kept with master, place and orientation: {kept}")
    if fill_may_change:
        print(f"fill cells taken out: {fill_removed}, put in: {fill_added}")
    print(f"cells added: {sum(added.values())}")
    for master in sorted(added):
        print(f"  {master:28s} {added[master]:5d}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("old")
    parser.add_argument("new")
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--cells", action="store_true")
    mode.add_argument("--base-layers", action="store_true")
    parser.add_argument("--fill-may-change", action="store_true")
    parser.add_argument("--added", action="append", default=[])
    parser.add_argument("--nets-out")
    parser.add_argument("--max-nets", type=int, default=0)
    args = parser.parse_args()

    old = components(args.old)
    new = components(args.new)
    if args.cells:
        failures = compare_cells(old, new, args.fill_may_change, args.added)
    else:
        failures = compare_cells(old, new, False, [])
        old_nets = nets(args.old)
        new_nets = nets(args.new)
        changed = []
        for name in sorted(set(old_nets) | set(new_nets)):
            if old_nets.get(name) != new_nets.get(name):
                before = old_nets.get(name)
                after = new_nets.get(name)
                if before is None:
                    kind = "new net"
                elif after is None:
                    kind = "removed net"
                elif before[0] != after[0]:
                    kind = "connections and wires" if before[1] != after[1] else "connections"
                else:
                    kind = "wires"
                changed.append((name, kind))
        print(f"nets: {len(old_nets)} before, {len(new_nets)} after, {len(changed)} changed")
        for name, kind in changed:
            print(f"  {name}  ({kind})")
        if args.nets_out:
            with open(args.nets_out, "w") as handle:
                for name, kind in changed:
                    handle.write(f"{name}\t{kind}\n")
        if args.max_nets and len(changed) > args.max_nets:
            print(f"FAIL  {len(changed)} nets changed, more than {args.max_nets}")
            failures += 1
    if failures:
        print(f"compare: FAIL, {failures} differences")
        return 1
    print("compare: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
