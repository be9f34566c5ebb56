# Unit picture of a placed block

import os
import klayout.db as db
import klayout.lay as lay

source = os.environ["MAP_OUTPUT"]
target = os.environ["MAP_PICTURE"]
width = int(os.environ.get("MAP_WIDTH", "900"))
colours = {
    "macro": 0xB0B0B0, "u_plane_c": 0x00A0E0, "u_plane_m": 0xE0008C, "u_plane_y": 0xE0C000,
    "u_plane_k": 0x303030, "u_parser": 0xF07000, "u_fetch": 0x8050C0, "u_ingress": 0x00A050,
    "u_request": 0x60C060, "u_tracker": 0x60C060, "u_out": 0xC03030, "other": 0x80C0FF,
}

# Collect the boxes of each unit
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("rbd")
layers = {}
die = None
with open(source) as lines:
    for line in lines:
        fields = line.split()
        box = db.Box(*[int(value) for value in fields[1:5]])
        if fields[0] == "die":
            die = box
            continue
        if fields[0] not in layers:
            layers[fields[0]] = layout.layer(len(layers) + 1, 0)
        top.shapes(layers[fields[0]]).insert(box)
outline = layout.layer(100, 0)
top.shapes(outline).insert(db.Box(die))

# Draw each unit in its colour
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "rbd"
for name, layer in layers.items():
    properties = lay.LayerPropertiesNode()
    info = layout.get_info(layer)
    properties.source = f"{info.layer}/0@1"
    properties.fill_color = colours[name]
    properties.frame_color = colours[name]
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
properties = lay.LayerPropertiesNode()
properties.source = "100/0@1"
properties.frame_color = 0x000000
properties.dither_pattern = 1
view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(db.DBox(die.to_dtype(layout.dbu)).enlarged(10, 10))
height = int(width * die.height() / die.width()) + 8
view.save_image(target, width, height)
print("unit_picture: wrote", target)
