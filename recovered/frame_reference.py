#!/usr/bin/env python3
"""Write the committed frame of a released layout.

Reads what eco/layout_frame.tcl queried, what recovered/compare_layouts.tcl
listed and the DEF, all of one database, and writes, as asked:

  --frame    outline, rows, macros, taps and pins, which the floorplan
             script of a layout in that frame reads
  --listing  the listing's frame records (outline, rows, macros, taps, pins,
             grid), gzipped: side A of the project's compare of layouts
  --def      outline, rows, macros, taps and pins: the start of sign-off's
             check that the outline, pins and pin order stay
"""

import argparse
import gzip
import sys

# Macros of the frame, which the DEF keeps with the tap cells
FRAME_MASTERS = ("fakeram_256x128", "fakeram7_128x64", "fakeregfile_64x64")

# Listing records that describe the frame; spares, flops and chains belong
# to the placement and are left out.
FRAME_RECORDS = {"listing", "dbu", "die", "core", "row", "macro", "tap", "pin", "wire", "via", "problem", "scan"}


def fail(message):
    print(f"frame_reference: {message}", file=sys.stderr)
    sys.exit(1)


def write_frame(source, target, header):
    with open(source) as handle:
        lines = handle.readlines()
    if not lines or not lines[0].startswith("# Frame of ") or not any(l.startswith("set frame_pins") for l in lines):
        fail(f"{source} is not a frame written by eco/layout_frame.tcl")
    with open(target, "w") as handle:
        handle.write(header)
        handle.writelines(lines[1:])
    return len(lines) - 1


def write_listing(source, target, name):
    kept = []
    counts = {}
    ended = False
    with open(source) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "end":
                ended = True
                continue
            if kind == "listing":
                fields = ["listing", name]
            if kind in FRAME_RECORDS:
                kept.append("\t".join(fields))
                counts[kind] = counts.get(kind, 0) + 1
    if not ended:
        fail(f"{source} has no end record")
    for kind in ("listing", "dbu", "die", "core", "scan", "macro", "pin", "wire"):
        if not counts.get(kind):
            fail(f"{source} has no {kind} record")
    kept.append(f"end\t{len(kept) + 1}")
    # No name or date in the gzip header, so that the file repeats exactly
    with open(target, "wb") as raw, gzip.GzipFile(filename="", mode="wb", fileobj=raw, mtime=0) as handle:
        handle.write(("\n".join(kept) + "\n").encode())
    return counts


def write_def(source, target, comment):
    out = []
    in_pins = False
    in_components = False
    seen = set()
    with open(source) as handle:
        for line in handle:
            word = line.split(" ", 1)[0].strip()
            if in_pins:
                out.append(line)
                if line.startswith("END PINS"):
                    in_pins = False
                continue
            if word in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW"):
                out.append(line)
                seen.add(word)
            elif word == "PINS":
                out.append(line)
                in_pins = True
                seen.add(word)
            elif word == "COMPONENTS":
                in_components = True
                components = []
            elif in_components:
                if line.startswith("END COMPONENTS"):
                    in_components = False
                    out.append(f"COMPONENTS {len(components)} ;\n")
                    out.extend(components)
                    out.append(line)
                    seen.add("COMPONENTS")
                elif any(f" {master} " in line for master in FRAME_MASTERS) or " TAPCELL" in line:
                    components.append(line)
    for word in ("VERSION", "DESIGN", "UNITS", "DIEAREA", "ROW", "COMPONENTS", "PINS"):
        if word not in seen:
            fail(f"{source} has no {word} statement")
    with open(target, "w") as handle:
        handle.write(f"# {comment}\n")
        handle.writelines(out)
        handle.write("END DESIGN\n")
    return sum(1 for line in out if line.startswith("ROW"))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--source", required=True, help="what the database is, for the headers")
    parser.add_argument("--target", required=True, help="the make target that writes the files")
    parser.add_argument("--frame", nargs=2, metavar=("QUERIED", "OUT"))
    parser.add_argument("--listing", nargs=2, metavar=("LISTING", "OUT"))
    parser.add_argument("--def", dest="def_file", nargs=2, metavar=("DEF", "OUT"))
    arguments = parser.parse_args()
    if not (arguments.frame or arguments.listing or arguments.def_file):
        parser.error("give --frame, --listing or --def")
    note = f"Frame of {arguments.source}, generated by make {arguments.target}"
    done = []
    if arguments.frame:
        lines = write_frame(arguments.frame[0], arguments.frame[1], f"# {note}\n")
        done.append(f"{lines} frame lines")
    if arguments.listing:
        counts = write_listing(arguments.listing[0], arguments.listing[1], f"frame of {arguments.source}")
        done.append("listing " + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())))
    if arguments.def_file:
        rows = write_def(arguments.def_file[0], arguments.def_file[1], note)
        done.append(f"DEF {rows} rows")
    print("frame_reference: " + "; ".join(done))


if __name__ == "__main__":
    main()
