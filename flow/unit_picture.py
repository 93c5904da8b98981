#!/usr/bin/env python3
"""Placement picture with one colour per unit."""

import argparse
import glob
import os
import re

import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("trellis", r"u_trellis", "#e6194b"),
    ("quantizer", r"u_quantizer", "#3cb44b"),
    ("buffer control", r"u_buffer_ctrl|u_coef_buf", "#4363d8"),
    ("group decision", r"u_group_decision|u_cost_rec", "#f58231"),
    ("rate read", r"u_rate_ctx", "#911eb4"),
    ("west strip units", r"^u_(coef_ingress|cfg_regs|tu_distributor|level_merge|rst_sync)", "#ffe119"),
    ("spare cells", r"^spare_g", "#000000"),
    ("clock tree and repair", r".", "#808080"),
]
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                start = re.match(r"\s*MACRO\s+(\S+)", line)
                if start:
                    name = start.group(1)
                size = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)", line)
                if size and name:
                    sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--platform", default=os.path.expandvars("$FLOW_HOME/platforms/asap7"))
    parser.add_argument("--width", type=int, default=480)
    args = parser.parse_args()

    # Read cell sizes and placements
    sizes = lef_sizes(glob.glob(f"{args.platform}/lef/*.lef"))
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = [layout.layer(index + 1, 0) for index in range(len(UNITS) + 1)]
    macro_layer = layers[-1]
    units = 1000.0
    die = None
    with open(args.def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = db.Box(0, 0, int(numbers[2] * 1000 / units), int(numbers[3] * 1000 / units))
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
            if not match:
                continue
            name, master, x, y, orient = match.groups()
            if PHYSICAL.match(master) or master not in sizes:
                continue
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x0 = int(int(x) * 1000 / units)
            y0 = int(int(y) * 1000 / units)
            box = db.Box(x0, y0, x0 + int(width * 1000), y0 + int(height * 1000))
            if master.startswith("fake"):
                top.shapes(macro_layer).insert(box)
                continue
            clean = name.replace("\\", "")
            for index, (_, pattern, _) in enumerate(UNITS):
                if re.search(pattern, clean):
                    top.shapes(layers[index]).insert(box)
                    break
    if die is None:
        raise SystemExit(f"unit_picture: no DIEAREA in {args.def_file}")
    top.shapes(macro_layer).insert(db.Box(die))

    # Render with one colour per unit
    shapes_file = os.path.splitext(args.png)[0] + ".units.gds"
    layout.write(shapes_file)
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(shapes_file, False)
    view.clear_layers()
    for position, (_, _, colour) in enumerate(UNITS):
        props = lay.LayerPropertiesNode()
        props.source = f"{position + 1}/0"
        props.fill_color = int(colour[1:], 16)
        props.frame_color = int(colour[1:], 16)
        props.dither_pattern = 0
        view.insert_layer(view.end_layers(), props)
    props = lay.LayerPropertiesNode()
    props.source = f"{len(UNITS) + 1}/0"
    props.fill_color = 0xd0d0d0
    props.frame_color = 0x000000
    props.dither_pattern = 1
    view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_box(die.to_dtype(layout.dbu).enlarged(2.0, 2.0))
    height = int(args.width * die.height() / die.width())
    view.save_image(args.png, args.width, height)
    print(f"unit_picture: wrote {args.png}, {args.width} x {height}")
    for name, _, colour in UNITS:
        print(f"unit_picture: {colour} {name}")


if __name__ == "__main__":
    main()
