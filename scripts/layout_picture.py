# Placed layout picture

import sys

import klayout.db as kdb
import klayout.lay as klay
import odb

source, picture = sys.argv[1:3]
width_px = int(sys.argv[3]) if len(sys.argv) > 3 else 800

db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

layout = kdb.Layout()
layout.dbu = 1.0 / block.getDbUnitsPerMicron()
top = layout.create_cell(block.getName())

# one layer for each kind of object, drawn in this order
kinds = {
    "core": (1, 0xe8e8e8, 0xb0b0b0),
    "logic": (2, 0x9ab8d8, 0x9ab8d8),
    "flop": (3, 0x3a6ea5, 0x3a6ea5),
    "bank register": (4, 0xd9822b, 0xd9822b),
    "sram": (5, 0x8c8c8c, 0x404040),
    "pin": (6, 0xc03030, 0xc03030),
}
layers = {kind: layout.layer(number, 0) for kind, (number, _, _) in kinds.items()}


def draw(kind, box):
    top.shapes(layers[kind]).insert(kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))


draw("core", block.getDieArea())
for inst in block.getInsts():
    master = inst.getMaster()
    if not inst.isPlaced() or master.isEndCap() or master.getName().startswith("TAP"):
        continue
    if master.isBlock():
        draw("sram", inst.getBBox())
    elif inst.getName().startswith("spare_"):
        draw("logic", inst.getBBox())
    elif master.getName().startswith("SDFH"):
        draw("bank register" if inst.getPlacementStatus() == "FIRM" else "flop", inst.getBBox())
    else:
        draw("logic", inst.getBBox())
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            grown = odb.Rect(box.xMin() - 300, box.yMin() - 300, box.xMax() + 300, box.yMax() + 300)
            draw("pin", grown)

# render on white
view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for kind, (number, fill, frame) in kinds.items():
    node = klay.LayerPropertiesNode()
    node.source = f"{number}/0"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 0
    node.name = kind
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
die = block.getDieArea()
height_px = int(width_px * die.dy() / die.dx()) + 8
view.save_image(picture, width_px, height_px)
print(f"wrote {picture}, {width_px} x {height_px} pixels")
