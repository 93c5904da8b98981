#!/usr/bin/env python3
"""Sign-off schedule times."""

import sys


def main():
    if len(sys.argv) != 2:
        print("usage: schedule_times.py TIMES", file=sys.stderr)
        return 2
    path = sys.argv[1]
    entries = []
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if len(fields) != 4:
                    print(f"schedule: FAIL {path}:{number}: {len(fields)} fields, expected 4")
                    return 1
                try:
                    name, start, end, status = fields[0], int(fields[1]), int(fields[2]), int(fields[3])
                except ValueError:
                    print(f"schedule: FAIL {path}:{number}: cannot parse '{line.strip()}'")
                    return 1
                entries.append((start, end, name, status))
    except OSError as error:
        print(f"schedule: FAIL cannot read {path}: {error.strerror}")
        return 1
    if not entries:
        print(f"schedule: FAIL {path} holds no unit")
        return 1

    # Print each unit from the first start
    first = min(entry[0] for entry in entries)
    last = max(entry[1] for entry in entries)
    print("schedule: unit, start and length in minutes, exit status")
    for start, end, name, status in sorted(entries):
        print(f"schedule: {name:32s} {(start - first) / 60:7.1f} {(end - start) / 60:7.1f}  {status}")
    print(f"schedule: {len(entries)} units in {(last - first) / 60:.1f} minutes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
