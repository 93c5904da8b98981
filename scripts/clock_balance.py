#!/usr/bin/env python3
"""Clock balance of two layouts from their clock reports."""

import argparse
import re
import sys

MEAN_LINE = re.compile(r"^clock-mean (\S+) (\S+)\s+registers (\d+) mean (-?[\d.]+) ps "
                       r"port registers (\d+) mean (-?[\d.]+) ps$")


class ReportError(Exception):
    pass


def read_means(folder, corners, mode):
    """Return {corner: (register mean, port register mean)} from a clock report folder."""
    means = {}
    for corner in corners:
        path = f"{folder}/{corner}_{mode}.log"
        try:
            with open(path) as handle:
                lines = [line.rstrip("\n") for line in handle if line.startswith("clock-mean ")]
        except OSError as error:
            raise ReportError(f"cannot read {path}: {error.strerror}")
        if len(lines) != 1:
            raise ReportError(f"{path} has {len(lines)} clock-mean lines, not one")
        match = MEAN_LINE.match(lines[0])
        if not match:
            raise ReportError(f"{path}: cannot parse '{lines[0]}'")
        if match.group(1) != corner or match.group(2) != mode:
            raise ReportError(f"{path} reports {match.group(1)} {match.group(2)}, not {corner} {mode}")
        means[corner] = (float(match.group(4)), float(match.group(6)))
    return means


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", nargs=2, action="append", metavar=("LABEL", "FOLDER"), required=True,
                        help="clock report folder of a layout; the first two are compared, any more are listed")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--mode", default="func")
    parser.add_argument("--limit-ps", type=float, required=True)
    arguments = parser.parse_args()
    if len(arguments.layout) < 2:
        parser.error("give at least two layouts")

    try:
        means = [(label, read_means(folder, arguments.corners, arguments.mode))
                 for label, folder in arguments.layout]
    except ReportError as error:
        print(f"clock-balance: FAIL {error}")
        return 1

    # List the means of every layout
    print(f"clock-balance: mean clock arrival in {arguments.mode} mode, ps (registers / port registers)")
    print("clock-balance: " + f"{'layout':24s}" + "".join(f"{corner:>18s}" for corner in arguments.corners))
    for label, table in means:
        cells = "".join(f"{table[corner][0]:9.2f}{table[corner][1]:9.2f}" for corner in arguments.corners)
        print(f"clock-balance: {label:24s}{cells}")

    # Compare the first two at their port registers
    (label_a, table_a), (label_b, table_b) = means[0], means[1]
    failed = 0
    for corner in arguments.corners:
        registers = table_b[corner][0] - table_a[corner][0]
        ports = table_b[corner][1] - table_a[corner][1]
        verdict = "PASS" if abs(ports) <= arguments.limit_ps else "FAIL"
        failed += verdict == "FAIL"
        print(f"clock-balance: {verdict} {corner}: {label_b} less {label_a} {ports:+.2f} ps at the port registers "
              f"(limit {arguments.limit_ps:g}), {registers:+.2f} ps over all registers")
    if failed:
        print(f"clock-balance: FAIL at {failed} of {len(arguments.corners)} corners")
        return 1
    print("clock-balance: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
