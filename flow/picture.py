# Chalk-CSU layout picture

import os

import klayout.lay as lay

pnr = os.path.join(os.environ["BUILD"], "pnr")
width = 800

# Draw the cell outlines and the M7 wiring, the later layer on top
# The SRAMs have no layout in the kit, so they show as the blank blocks.
layers = [(100, 0xc8d4e0), (70, 0xb03030)]
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(os.path.join(pnr, "6_final.gds"), False)
view.max_hier_levels = 2
view.clear_layers()
for number, colour in layers:
    layer = lay.LayerProperties()
    layer.source = f"{number}/0@1"
    layer.fill_color = colour
    layer.frame_color = colour
    layer.dither_pattern = 0
    view.insert_layer(view.end_layers(), layer)

# Fit the die to the picture's width
box = view.active_cellview().cell.dbbox()
height = int(width * box.height() / box.width())
view.zoom_box(box)
view.save_image(os.path.join(pnr, "chalk_csu.png"), width, height)
print(f"picture: wrote chalk_csu.png, {width} x {height} px")
