#!/usr/bin/env python3
"""SLVT share of the placed cells."""

import argparse
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)", re.IGNORECASE)
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def read_components(path):
    masters = []
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if in_components:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    masters.append(match.group(2))
    if not in_components:
        raise SystemExit(f"check_vt_share: no COMPONENTS section in {path}")
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--max-pct", type=float, default=32.0)
    args = parser.parse_args()

    # count cells by flavour
    counts = {"SL": 0, "L": 0, "R": 0}
    skipped = 0
    for master in read_components(args.def_file):
        if PHYSICAL.match(master):
            skipped += 1
            continue
        match = FLAVOUR.search(master)
        if match:
            counts[match.group(1)] += 1
    total = sum(counts.values())
    if total == 0:
        print("check_vt_share: FAIL, no standard cells found")
        return 1

    # judge the share
    share = 100.0 * counts["SL"] / total
    print(f"check_vt_share: {total} cells, SLVT {counts['SL']}, LVT {counts['L']}, "
          f"RVT {counts['R']}, {skipped} physical cells left out")
    verdict = "PASS" if share <= args.max_pct else "FAIL"
    print(f"check_vt_share: SLVT share {share:.1f}% (limit {args.max_pct:.0f}%) {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
