# Chalk-CSU layout picture

import os

import klayout.lay as lay

pnr = os.path.join(os.environ["BUILD"], "pnr")
width = 800
colours = {30: 0x60a060, 40: 0xc08030, 50: 0x8060b0, 60: 0xc04848, 70: 0x3080c0}

# Draw the routing on M3 to M7 as outlines, one colour a layer
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(os.path.join(pnr, "6_final.gds"), True)
view.max_hier_levels = 1
properties = view.begin_layers()
while not properties.at_end():
    layer = properties.current()
    if layer.source_layer in colours and layer.source_datatype == 0:
        layer.fill_color = colours[layer.source_layer]
        layer.frame_color = colours[layer.source_layer]
        layer.dither_pattern = 1
    else:
        layer.visible = False
    properties.next()

# Fit the die to the picture's width
box = view.active_cellview().cell.dbbox()
height = int(width * box.height() / box.width())
view.zoom_box(box)
view.save_image(os.path.join(pnr, "chalk_csu.png"), width, height)
print(f"picture: wrote chalk_csu.png, {width} x {height} px")
