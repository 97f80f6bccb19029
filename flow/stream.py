# Chalk-CSU GDS stream

import os
import re
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
pnr = os.path.join(os.environ["BUILD"], "pnr")
top = "chalk_csu"
metal_layers = [19, 20] + [10 * level for level in range(3, 10)]
drawing, pin = 0, 251
flavours = ("L", "SL", "R")

# Read the DEF with the platform's layer map and every LEF by its full path
# The technology file names its LEF relative to the DEF, which loses the vias when streaming from another folder.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_folder = os.path.join(platform, "lef")
options.lefdef_config.lef_files = [
    os.path.join(lef_folder, "asap7_tech_1x_201209.lef"),
    *(os.path.join(lef_folder, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in flavours),
    os.path.join(lef_folder, "fakeram7_64x256.lef"),
]
layout = db.Layout()
print("stream: reading the DEF")
layout.read(os.path.join(pnr, "6_final.def"), options)
top_index = layout.cell(top).cell_index()

# Empty the cells so that the library's layout replaces their abstracts
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
gds_folder = os.path.join(platform, "gds")
for flavour in flavours:
    print(f"stream: merging the {flavour} cells")
    layout.read(os.path.join(gds_folder, f"asap7sc7p5t_28_{flavour}_220121a.gds"))

# Keep the top cell's tree only, each cell as an instance
streamed = db.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(top).copy_tree(layout.cell(top))

# Only the SRAM abstracts may stay empty, since the kit has no layout for them
errors = 0
for cell in streamed.each_cell():
    if cell.name != top and cell.is_empty():
        if re.match(r"fakeram", cell.name):
            print(f"stream: {cell.name} has no layout and stays a black box")
        else:
            print(f"stream: error: {cell.name} has no layout")
            errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"stream: error: orphan cell {cell.name}")
        errors += 1

# Copy the port shapes onto the drawn metal, since the deck reads datatype 0 only
result = streamed.cell(top)
for number in metal_layers:
    pins = streamed.find_layer(number, pin)
    if pins is None:
        continue
    shapes = db.Region(result.shapes(pins))
    if shapes.is_empty():
        continue
    result.shapes(streamed.layer(number, drawing)).insert(shapes)
    print(f"stream: layer {number} carries {shapes.count()} port shapes")

save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
streamed.write(os.path.join(pnr, "6_final.gds"), save)
print(f"stream: wrote 6_final.gds with {errors} errors")
sys.exit(1 if errors else 0)
