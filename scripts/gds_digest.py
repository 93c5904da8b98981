#!/usr/bin/env python3
# Shape digest of a GDS by layer

import argparse
import hashlib
import json
import os
import sys
import time

import klayout.db as db


def trans_text(trans):
    return f"{trans.rot} {trans.disp.x} {trans.disp.y}"


def points_text(points):
    return " ".join(f"{point.x},{point.y}" for point in points)


def shape_text(shape):
    if shape.is_box():
        box = shape.box
        return f"box {box.left} {box.bottom} {box.right} {box.top}"

    # Rectangles are kept as boxes, so that a writer that stores a
    # rectangle as a five-point boundary does not change the digest.
    if shape.is_polygon() or shape.is_simple_polygon():
        polygon = shape.polygon
        if polygon.is_box():
            box = polygon.bbox()
            return f"box {box.left} {box.bottom} {box.right} {box.top}"
        text = "polygon " + points_text(polygon.each_point_hull())
        for hole in range(polygon.holes()):
            text += " hole " + points_text(polygon.each_point_hole(hole))
        return text

    if shape.is_path():
        path = shape.path
        return (f"path {path.width} {path.bgn_ext} {path.end_ext} {int(path.is_round())} "
                + points_text(path.each_point()))

    if shape.is_text():
        text = shape.text
        return f"text {trans_text(text.trans)} {text.size} {json.dumps(text.string)}"

    raise ValueError(f"unexpected shape: {shape}")


def instance_text(instance):
    if instance.is_complex():
        trans = instance.cplx_trans
        text = (f"cplx {trans.angle:.9g} {trans.mag:.9g} {int(trans.is_mirror())} "
                f"{trans.disp.x} {trans.disp.y}")
    else:
        text = trans_text(instance.trans)
    if instance.is_regular_array():
        text += (f" array {instance.a.x} {instance.a.y} {instance.b.x} {instance.b.y} "
                 f"{instance.na} {instance.nb}")
    return text


def sha256_lines(lines):
    return hashlib.sha256("\n".join(sorted(lines)).encode()).hexdigest()


def layer_digests(layout):
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"expected one top cell, found {len(tops)}")

    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer < 0 or info.datatype < 0:
            raise ValueError(f"layer without a number: {info}")
        layers[index] = (info.layer, info.datatype)

    # Undefined structures, such as the SRAM macros, have no shapes, so each
    # is kept as a reference of its own, by name, to keep its placements in
    # the digest.
    references = [("ref", cell.name) for cell in layout.each_cell() if cell.is_ghost_cell()]

    # Digest every cell after its children
    # A child enters a layer's digest as the pair of its own digest on that
    # layer and the digest of its placements, so that cell names and the
    # order of structures and elements never count.
    digests = {}
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        if cell.is_ghost_cell():
            digests[cell_index] = {("ref", cell.name): (1, sha256_lines(["ref"]))}
            continue

        placements = {}
        for instance in cell.each_inst():
            entry = placements.setdefault(instance.cell_index, [0, []])
            entry[0] += instance.size()
            entry[1].append(instance_text(instance))
        placements = {child: (count, sha256_lines(texts)) for child, (count, texts) in placements.items()}

        cell_digest = {}
        for index, layer in list(layers.items()) + [(None, reference) for reference in references]:
            lines = [] if index is None else [shape_text(shape) for shape in cell.shapes(index).each()]
            count = len(lines)
            for child, (instances, placement_sha) in placements.items():
                child_layer = digests[child].get(layer)
                if child_layer:
                    count += child_layer[0] * instances
                    lines.append(f"cell {child_layer[1]} {placement_sha}")
            if count:
                cell_digest[layer] = (count, sha256_lines(lines))
        digests[cell_index] = cell_digest

    return tops[0], digests[tops[0].cell_index()]


def entry_name(key):
    return f"ref {key[1]}" if key[0] == "ref" else f"{key[0]}/{key[1]}"


def entry_order(key):
    return (1, 0, key[1]) if key[0] == "ref" else (0, key[0], key[1])


def read_gds(path):
    if not os.path.isfile(path):
        raise FileNotFoundError(f"no such file: {path}")
    layout = db.Layout()
    layout.read(path)
    return layout


def progress(message):
    print(f"gds_digest: {message}", file=sys.stderr, flush=True)


def digest_text(path, label):
    start = time.monotonic()
    progress(f"reading {path}")
    layout = read_gds(path)
    read_time = time.monotonic() - start
    progress(f"read {layout.cells()} cells in {read_time:.1f} s")

    top, digest = layer_digests(layout)
    if not digest:
        raise ValueError(f"no shapes under the top cell of {path}")
    progress(f"{len(digest)} layers digested in {time.monotonic() - start - read_time:.1f} s")

    lines = [f"# Generated by scripts/gds_digest.py from {label}",
             f"# Top cell {top.name}. A line gives the layer/datatype, its flattened shape count and",
             "# the sha256 of its shapes, or an undefined cell (ref), its placements and their sha256.",
             f"dbu {layout.dbu:.9g}"]
    for key, (count, sha) in sorted(digest.items(), key=lambda item: entry_order(item[0])):
        lines.append(f"{entry_name(key)} {count} {sha}")
    return "\n".join(lines) + "\n"


def parse_digest(text, path):
    entries = {}
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) == 2 and fields[0] == "dbu":
            key, value = "dbu", fields[1]
        elif (len(fields) == 3 and fields[0].count("/") == 1 and fields[1].isdigit()
              and len(fields[2]) == 64):
            key, value = fields[0], f"{fields[1]} {fields[2]}"
        elif len(fields) == 4 and fields[0] == "ref" and fields[2].isdigit() and len(fields[3]) == 64:
            key, value = f"ref {fields[1]}", f"{fields[2]} {fields[3]}"
        else:
            raise ValueError(f"{path}:{number}: cannot parse: {line}")
        if key in entries:
            raise ValueError(f"{path}:{number}: {key} given twice")
        entries[key] = value
    if "dbu" not in entries or len(entries) < 2:
        raise ValueError(f"{path}: no dbu line or no layers")
    return entries


def compare_order(key):
    if key == "dbu":
        return (-1, 0, "")
    if key.startswith("ref "):
        return (1, 0, key)
    layer, datatype = key.split("/")
    return (0, int(layer), int(datatype))


def compare(expected, found):
    failed = []
    for key in sorted(set(expected) | set(found), key=compare_order):
        if key not in found:
            print(f"FAIL  {key}: in the digest, not in the GDS")
            failed.append(key)
        elif key not in expected:
            print(f"FAIL  {key}: in the GDS, not in the digest ({found[key].split()[0]} shapes)")
            failed.append(key)
        elif key == "dbu":
            status = "OK  " if found[key] == expected[key] else "FAIL"
            print(f"{status}  dbu {found[key]} um, digest {expected[key]} um")
            if status == "FAIL":
                failed.append(key)
        else:
            count, sha = found[key].split()
            expected_count, expected_sha = expected[key].split()
            if (count, sha) == (expected_count, expected_sha):
                print(f"OK    {key}: {count} shapes")
            else:
                what = "shapes differ" if count == expected_count else f"digest has {expected_count} shapes"
                print(f"FAIL  {key}: {count} shapes, {what}")
                failed.append(key)
    return failed


def write_file(path, text):
    temporary = f"{path}.new"
    with open(temporary, "w") as stream:
        stream.write(text)
    os.replace(temporary, path)


def main():
    parser = argparse.ArgumentParser(description="Digest of the shapes of a GDS by layer.")
    parser.add_argument("gds")
    parser.add_argument("--check", metavar="DIGEST", help="compare the GDS with this digest")
    parser.add_argument("--output", metavar="FILE", help="write the GDS's digest here")
    parser.add_argument("--label", help="name of the GDS in the header (default: its path)")
    args = parser.parse_args()

    start = time.monotonic()
    try:
        expected = None
        if args.check:
            with open(args.check) as stream:
                expected = parse_digest(stream.read(), args.check)
        text = digest_text(args.gds, args.label or args.gds)
        if args.output:
            write_file(args.output, text)
            progress(f"wrote {args.output}")
        elif not args.check:
            sys.stdout.write(text)
        if expected is None:
            return 0
        found = parse_digest(text, args.gds)
    except Exception as error:
        print(f"gds_digest: FAIL: {args.gds}: {error}")
        return 2

    print(f"== {args.gds} against {args.check}")
    failed = compare(expected, found)
    keys = set(expected) | set(found)
    references = sum(1 for key in keys if key.startswith("ref "))
    entries = f"{len(keys) - references - 1} layers, {references} references and the dbu"
    elapsed = time.monotonic() - start
    if failed:
        print(f"gds_digest: FAIL: {args.gds} differs from {args.check} in {len(failed)} of "
              f"{entries} ({', '.join(failed)}), {elapsed:.1f} s")
        return 1
    print(f"gds_digest: PASS: {args.gds} equals {args.check} on {entries}, {elapsed:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
