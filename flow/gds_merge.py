# GDS merge
# Run as: klayout -zz -rd def_file=DEF -rd gds_file=GDS -rd platform=DIR -r gds_merge.py

import pya

tech = pya.Technology()
tech.load(f"{platform}/KLayout/asap7.lyt")
options = tech.load_layout_options
config = options.lefdef_config

# List the views
config.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"] + [
    f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "SL", "R")
] + [f"{platform}/lef/{macro}.lef" for macro in ("fakeram_256x128", "fakeregfile_64x64", "fakeram7_128x64")]

# Take the cell layouts from the kit
# The SRAM macros have no layout in the kit, so they keep their LEF
# shapes, as a stock block does.
cell_layouts = []
for vt in ("L", "SL", "R"):
    layout = pya.Layout()
    layout.read(f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds")
    cell_layouts.append(layout)
config.macro_layouts = cell_layouts
config.macro_resolution_mode = 0

# Read the layout
print(f"reading {def_file}")
top = pya.Layout()
top.read(def_file, options)

# Report cells that came without layout
abstract = [cell.name for cell in top.each_cell() if cell.is_ghost_cell()]
print(f"{top.cells()} cells, {len(abstract)} without layout")
for name in abstract:
    print(f"  no layout: {name}")
if any(not name.startswith("fake") for name in abstract):
    raise SystemExit("standard cells without layout")

# Write the merged GDS
top.write(gds_file)
print(f"wrote {gds_file}")
