import sys

import klayout.db as db
import klayout.lay as lay

shapes_file, image_file = sys.argv[1:3]

# SHAPES
layout = db.Layout()
top = layout.create_cell("block")
colours = {
    "logic": 0x8fa3bf,
    "buffer": 0xe3b341,
    "flop": 0x4f6d9a,
    "tap": 0xc8c8c8,
    "macro": 0x5b9b4a,
    "pin": 0xd03030,
    "die": 0x202020,
}
layers = {kind: layout.layer(index, 0, kind) for index, kind in enumerate(colours, start=1)}
with open(shapes_file) as shapes:
    for line in shapes:
        kind, *box = line.split()
        shape = db.Box(*map(int, box))
        if kind == "pin":
            shape = shape.enlarged(400, 400)
        top.shapes(layers[kind]).insert(shape)

# VIEW
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for kind, colour in colours.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(colours).index(kind) + 1}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if kind == "die" else 0
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.timer()
width = 800
box = top.bbox()
view.save_image(image_file, width, round(width * box.height() / box.width()))
