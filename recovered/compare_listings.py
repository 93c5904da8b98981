#!/usr/bin/env python3
"""Compare the listings of two layouts."""

import argparse
import collections
import sys

# Fields of each record after its kind, and which of them are integers
RECORDS = {
    "listing": (1, ()),
    "dbu": (1, (0,)),
    "die": (4, (0, 1, 2, 3)),
    "core": (4, (0, 1, 2, 3)),
    "row": (8, (2, 3, 6, 7)),
    "macro": (6, (2, 3)),
    "tap": (6, (2, 3)),
    "spare": (6, (2, 3)),
    "pin": (8, (3, 4, 5, 6)),
    "wire": (8, (4, 5, 6, 7)),
    "via": (8, (6, 7)),
    "flop": (4, (0, 1, 3)),
    "chain": (6, (0, 3, 5)),
    "problem": (2, ()),
    "scan": (3, (0, 1, 2)),
    "passed": (2, (1,)),
    "end": (1, (0,)),
}
GRID_LAYERS = [f"M{level}" for level in range(1, 10)]
BUMP_LAYERS = ("M8", "M9")


class ListingError(Exception):
    pass


def read_listing(path):
    """Return the records of a listing by kind, or raise ListingError."""
    records = collections.defaultdict(list)
    count = 0
    ended = False
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if ended:
                    raise ListingError(f"line {number} follows the end record")
                fields = line.rstrip("\n").split("\t")
                kind = fields[0]
                if kind not in RECORDS:
                    raise ListingError(f"line {number} has an unknown record '{kind}'")
                width, numbers = RECORDS[kind]
                values = fields[1:]
                if len(values) != width:
                    raise ListingError(f"line {number} ({kind}) has {len(values)} fields, not {width}")
                for index in numbers:
                    try:
                        values[index] = int(values[index])
                    except ValueError:
                        raise ListingError(f"line {number} ({kind}) has '{values[index]}' for a number")
                count += 1
                if kind == "end":
                    if values[0] != count:
                        raise ListingError(f"end record counts {values[0]} records, the file holds {count}")
                    ended = True
                records[kind].append(tuple(values))
    except OSError as error:
        raise ListingError(f"cannot read {path}: {error.strerror}")
    if not ended:
        raise ListingError(f"{path} has no end record")
    for kind in ("listing", "dbu", "die", "core", "scan"):
        if len(records[kind]) != 1:
            raise ListingError(f"{path} has {len(records[kind])} {kind} records, not one")
    return records


class Compare:
    def __init__(self):
        self.failures = 0
        self.items = 0

    def result(self, ok, message):
        print(("PASS  " if ok else "FAIL  ") + message, flush=True)
        self.items += 1
        if not ok:
            self.failures += 1


def show(entry):
    return " ".join(str(value) for value in entry)


def keyed_difference(mine, theirs):
    """Name the first key whose entries differ between two tables."""
    for key in sorted(set(mine) | set(theirs)):
        ours = mine.get(key)
        other = theirs.get(key)
        if ours != other:
            ours = "missing" if ours is None else f"({show(ours)})"
            other = "missing" if other is None else f"({show(other)})"
            return f", first difference {key}: A {ours}, B {other}"
    return ""


def shape_difference(mine, theirs):
    """Name the first shape of each side that the other lacks."""
    only_mine = sorted((mine - theirs).elements())
    only_theirs = sorted((theirs - mine).elements())
    text = ""
    if only_mine:
        text += f", {len(only_mine):,} only in A, first ({show(only_mine[0])})"
    if only_theirs:
        text += f", {len(only_theirs):,} only in B, first ({show(only_theirs[0])})"
    return text


def compare_table(compare, what, mine, theirs, fields):
    """Compare entries named by their first field."""
    mine = {entry[0]: tuple(entry[i] for i in fields) for entry in mine}
    theirs = {entry[0]: tuple(entry[i] for i in fields) for entry in theirs}
    difference = keyed_difference(mine, theirs)
    empty = ", none in A" if not mine else ""
    compare.result(not difference and not empty,
                   f"{what}: {len(mine):,} in A, {len(theirs):,} in B{empty}{difference}")


def grid_shapes(records, layers=None):
    """Count the special wires and vias, each via under its bottom layer."""
    shapes = collections.Counter()
    wires = vias = 0
    for entry in records["wire"]:
        if layers is None or entry[1] in layers:
            shapes[("wire",) + entry] += 1
            wires += 1
    for entry in records["via"]:
        if layers is None or entry[1] in layers:
            shapes[("via",) + entry] += 1
            vias += 1
    return shapes, wires, vias


def compare_grid(compare, what, listing_a, listing_b, layers=None):
    mine, wires_a, vias_a = grid_shapes(listing_a, layers)
    theirs, wires_b, vias_b = grid_shapes(listing_b, layers)
    difference = shape_difference(mine, theirs)
    empty = ", none in A" if not mine else ""
    compare.result(not difference and not empty,
                   f"{what}: {wires_a:,} wires and {vias_a:,} vias in A, {wires_b:,} wires and {vias_b:,} vias "
                   f"in B{empty}{difference}")


def spare_counts(records):
    ties = sum(1 for entry in records["spare"] if entry[0].endswith("_tie"))
    return len(records["spare"]) - ties, ties


def chain_table(records):
    """Return the ordered flops and the end record of each chain."""
    chains = {}
    for index, position, name, hops in records["flop"]:
        chains.setdefault(index, []).append((position, name))
    ordered = {}
    for index, members in chains.items():
        members.sort()
        if [position for position, name in members] != list(range(len(members))):
            raise ListingError(f"positions of chain {index} are not consecutive")
        ordered[index] = [name for position, name in members]
    ends = {entry[0]: entry for entry in records["chain"]}
    return ordered, ends


def pin_table(records):
    """Return the shapes of each pin, in order."""
    pins = collections.defaultdict(list)
    for name, *shape in records["pin"]:
        pins[name].append(shape)
    return {name: tuple(show(shape) for shape in sorted(shapes)) for name, shapes in pins.items()}


def pin_order(records):
    """Return the pin names along each edge of the die, in order."""
    x0, y0, x1, y1 = records["die"][0]
    edges = collections.defaultdict(list)
    for name, direction, layer, left, bottom, right, top, status in records["pin"]:
        if left <= x0:
            edges["west"].append((bottom, name))
        elif right >= x1:
            edges["east"].append((bottom, name))
        elif bottom <= y0:
            edges["south"].append((left, name))
        elif top >= y1:
            edges["north"].append((left, name))
        else:
            edges["inside"].append((left, name))
    return {edge: [name for position, name in sorted(set(pins))] for edge, pins in edges.items()}


def compare_pins(compare, listing_a, listing_b):
    pins_a = pin_table(listing_a)
    pins_b = pin_table(listing_b)
    difference = keyed_difference(pins_a, pins_b)
    empty = ", none in A" if not pins_a else ""
    compare.result(not difference and not empty,
                   f"pins (direction, layer, shape, status): {len(pins_a):,} in A, {len(pins_b):,} in B"
                   f"{empty}{difference}")

    order_a = pin_order(listing_a)
    order_b = pin_order(listing_b)
    issues = []
    for edge in sorted(set(order_a) | set(order_b)):
        names_a = order_a.get(edge, [])
        names_b = order_b.get(edge, [])
        for position, (name_a, name_b) in enumerate(zip(names_a, names_b)):
            if name_a != name_b:
                issues.append(f"{edge} position {position}: A {name_a}, B {name_b}")
                break
        else:
            if len(names_a) != len(names_b):
                issues.append(f"{edge}: {len(names_a)} pins in A, {len(names_b)} in B")
    if "inside" in order_a or "inside" in order_b:
        issues.append("pins off the die edge")
    counts = ", ".join(f"{edge} {len(order_a[edge])}" for edge in sorted(order_a))
    compare.result(bool(order_a) and not issues, f"pin order along each edge: A {counts or 'no pins'}" +
                   (f", first difference {issues[0]}" if issues else ", the same in B"))


def passed_text(records):
    passed = sorted(records["passed"], key=lambda entry: -entry[1])
    total = sum(count for prefix, count in passed)
    detail = ", ".join(f"{prefix} {count:,}" for prefix, count in passed)
    return f"{total:,} buffers and inverters" + (f" ({detail})" if detail else "")


def compare_chains(compare, listing_a, listing_b, expected):
    chains_a, ends_a = chain_table(listing_a)
    chains_b, ends_b = chain_table(listing_b)

    # Summary of both listings
    notes = []
    for side, records, ends in (("A", listing_a, ends_a), ("B", listing_b, ends_b)):
        flops, chained, tied = records["scan"][0]
        notes.append(f"{side} {len(ends)} chains with {chained:,} of {flops:,} scan flops and {tied:,} tied off, "
                     f"scan paths through {passed_text(records)}")
    problems = [f"{side}: {message}" for side, records in (("A", listing_a), ("B", listing_b))
                for area, message in records["problem"] if area == "chains"]
    ok = len(ends_a) == len(ends_b) == expected and not problems and listing_a["scan"] == listing_b["scan"]
    text = f"scan chains: expected {expected}, " + "; ".join(notes)
    if problems:
        text += f"; problems: {len(problems)}, first {problems[0]}"
    compare.result(ok, text)

    # Each chain in order
    for index in range(max([expected] + list(ends_a) + list(ends_b))):
        members_a = chains_a.get(index, [])
        members_b = chains_b.get(index, [])
        issues = []
        for side, members, ends in (("A", members_a, ends_a), ("B", members_b, ends_b)):
            end = ends.get(index)
            if end is None:
                issues.append(f"{side} has no chain {index}")
            elif not members:
                issues.append(f"{side} has no flop on chain {index}")
            elif end[3] != len(members) or end[4] != members[-1]:
                issues.append(f"{side} reaches {end[2]} from {end[4]}, not from the last flop {members[-1]}")
        for position, (name_a, name_b) in enumerate(zip(members_a, members_b)):
            if name_a != name_b:
                issues.append(f"first difference at position {position}: A {name_a}, B {name_b}")
                break
        else:
            if len(members_a) != len(members_b):
                issues.append(f"first difference at position {min(len(members_a), len(members_b))}")
        compare.result(not issues, f"scan chain {index} from scan_in[{index}] to scan_out[{index}]: "
                       f"{len(members_a):,} flops in A, {len(members_b):,} in B" +
                       (", " + ", ".join(issues) if issues else ""))


def check_new_chains(compare, listing_b, expected):
    """Check the chains of B alone, which were stitched again."""
    chains_b, ends_b = chain_table(listing_b)
    flops, chained, tied = listing_b["scan"][0]
    problems = [message for area, message in listing_b["problem"] if area == "chains"]
    ok = len(ends_b) == expected and not problems and chained + tied == flops
    text = (f"scan chains of B: expected {expected}, {len(ends_b)} chains with {chained:,} of {flops:,} scan flops "
            f"and {tied:,} tied off, scan paths through {passed_text(listing_b)}")
    if problems:
        text += f"; problems: {len(problems)}, first {problems[0]}"
    compare.result(ok, text)

    # Each chain from its input port to its output port
    for index in range(max([expected] + list(ends_b))):
        members = chains_b.get(index, [])
        end = ends_b.get(index)
        if end is None:
            issue = f", B has no chain {index}"
        elif not members:
            issue = f", B has no flop on chain {index}"
        elif end[3] != len(members) or end[4] != members[-1]:
            issue = f", {end[2]} is reached from {end[4]}, not from the last flop {members[-1]}"
        else:
            issue = ""
        compare.result(not issue, f"scan chain {index} of B from scan_in[{index}] to scan_out[{index}]: "
                       f"{len(members):,} flops{issue}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("listing_a")
    parser.add_argument("listing_b")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--spare-cells", type=int, required=True)
    parser.add_argument("--spare-ties", type=int, required=True)
    parser.add_argument("--pins", action="store_true", help="compare the pins and their order")
    parser.add_argument("--new-cells", action="store_true",
                        help="B is placed anew: check its spare cells and chains alone, not against A")
    arguments = parser.parse_args()
    compare = Compare()

    # Read both listings
    listings = {}
    for side, path in (("A", arguments.listing_a), ("B", arguments.listing_b)):
        try:
            listings[side] = read_listing(path)
        except ListingError as error:
            compare.result(False, f"listing of {side}: {error}")
            continue
        records = listings[side]
        compare.result(True, f"listing of {side}: {records['listing'][0][0]}, {records['end'][0][0]:,} records")
    if len(listings) != 2:
        print("layout compare FAILED: a listing could not be read", flush=True)
        return 1
    listing_a = listings["A"]
    listing_b = listings["B"]

    # Outline and rows
    outline_a = (listing_a["dbu"], listing_a["die"], listing_a["core"])
    outline_b = (listing_b["dbu"], listing_b["die"], listing_b["core"])
    compare.result(outline_a == outline_b and all(outline_a),
                   f"die and core: A die ({show(listing_a['die'][0])}) core ({show(listing_a['core'][0])}), "
                   f"B die ({show(listing_b['die'][0])}) core ({show(listing_b['core'][0])}) "
                   f"at {listing_a['dbu'][0][0]} and {listing_b['dbu'][0][0]} units per um")
    compare_table(compare, "rows", listing_a["row"], listing_b["row"], range(1, 8))

    # Macros
    compare_table(compare, "macros (master, location, orientation, status)", listing_a["macro"],
                  listing_b["macro"], range(1, 6))

    # Power grid
    grid_problems = [f"{side}: {message}" for side, records in (("A", listing_a), ("B", listing_b))
                     for area, message in records["problem"] if area == "grid"]
    compare.result(not grid_problems, "supply nets VDD and VSS: " +
                   (f"problems: {len(grid_problems)}, first {grid_problems[0]}" if grid_problems
                    else "found in A and B"))
    for layer in GRID_LAYERS:
        compare_grid(compare, f"power grid on {layer} and the cuts above it", listing_a, listing_b, (layer,))
    compare_grid(compare, "power grid on every layer", listing_a, listing_b)
    compare_grid(compare, "bump straps on M8 and M9 with the cuts between them", listing_a, listing_b, BUMP_LAYERS)

    # Pins
    if arguments.pins:
        compare_pins(compare, listing_a, listing_b)

    # Taps and spare cells
    compare_table(compare, "tap cells (master, location, orientation)", listing_a["tap"], listing_b["tap"],
                  range(1, 5))
    counts_b = spare_counts(listing_b)
    expected = (arguments.spare_cells, arguments.spare_ties)
    if arguments.new_cells:
        compare.result(counts_b == expected,
                       f"spare cell count of B: {counts_b[0]:,} cells and {counts_b[1]} ties, "
                       f"expected {expected[0]:,} and {expected[1]}")
    else:
        compare_table(compare, "spare cells (master, location, orientation)", listing_a["spare"],
                      listing_b["spare"], range(1, 5))
        counts_a = spare_counts(listing_a)
        compare.result(counts_a == counts_b == expected,
                       f"spare cell count: {counts_a[0]:,} cells and {counts_a[1]} ties in A, {counts_b[0]:,} cells "
                       f"and {counts_b[1]} ties in B, expected {expected[0]:,} and {expected[1]}")

    # Scan chains
    try:
        if arguments.new_cells:
            check_new_chains(compare, listing_b, arguments.chains)
        else:
            compare_chains(compare, listing_a, listing_b, arguments.chains)
    except ListingError as error:
        compare.result(False, f"scan chains: {error}")

    if compare.failures:
        print(f"layout compare FAILED: {compare.failures} of {compare.items} items differ", flush=True)
        return 1
    print("layout compare passed", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
