"""Picture excerpt from the shapes that scripts/excerpt_dump.tcl wrote.

Usage: excerpt_picture.py SHAPES PNG TITLE [X Y]

Draws the cells' outlines, supply shapes in grey, other signal wires pale, the trunk's
Metal4 in red and its Metal5 in blue over its via pads and pins, and a cross at X Y. An ECO's
nets are drawn in full colour by layer and its cells with a thick red outline.
"""
import sys
import klayout.db as db
import klayout.lay as lay

shapes_file, target, title = sys.argv[1:4]
mark = [float(value) for value in sys.argv[4:6]] if len(sys.argv) >= 6 else None
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("EXCERPT")
style = {
    ("cell", "-"): (0x808080, 1, False), ("macro", "-"): (0x404040, 2, True),
    ("supply", "Metal1"): (0xc8c8c8, 3, True), ("supply", "Metal2"): (0xbdbdbd, 4, True),
    ("supply", "Metal3"): (0xb0b0b0, 5, True), ("supply", "Metal4"): (0x9a9a9a, 6, True),
    ("supply", "Metal5"): (0x7a7a7a, 7, True),
    ("signal", "Metal1"): (0xe6f2e6, 8, True), ("signal", "Metal2"): (0xdde8f7, 9, True),
    ("signal", "Metal3"): (0xf5e3d0, 10, True), ("signal", "Metal4"): (0xf2d5e8, 11, True),
    ("signal", "Metal5"): (0xe0e0f5, 12, True),
    ("pin", "Metal1"): (0x00a000, 13, True),
    ("trunk", "Metal1"): (0x60c060, 14, True), ("trunk", "Metal2"): (0x2080c0, 15, True),
    ("trunk", "Metal3"): (0xe08000, 16, True), ("trunk", "Metal4"): (0xd00000, 17, True),
    ("trunk", "Metal5"): (0x0000d0, 18, True),
    ("changed", "Metal1"): (0x008000, 19, True), ("changed", "Metal2"): (0x0060ff, 20, True),
    ("changed", "Metal3"): (0xff8000, 21, True), ("changed", "Metal4"): (0xd00000, 22, True),
    ("changed", "Metal5"): (0x8000c0, 23, True), ("used", "-"): (0xd00000, 24, False),
}
indexes = {}
window = None
with open(shapes_file) as shapes:
    for line in shapes:
        fields = line.split()
        if fields[0] == "window":
            window = db.DBox(*(float(value) for value in fields[1:5]))
            continue
        layer, kind = fields[0], fields[1]
        key = (kind, layer)
        if key not in style:
            continue
        if key not in indexes:
            indexes[key] = layout.layer(style[key][1], 0)
        box = db.DBox(*(float(value) for value in fields[2:6]))
        if kind in ("cell", "macro", "used"):
            top.shapes(indexes[key]).insert(db.DPath([box.p1, db.DPoint(box.right, box.bottom), box.p2,
                                                      db.DPoint(box.left, box.top), box.p1], 0.3 if kind == "used" else 0.05))
        else:
            top.shapes(indexes[key]).insert(box)
if window is None:
    raise SystemExit("excerpt_picture: no window in " + shapes_file)
mark_layer = layout.layer(99, 0)
if mark:
    x, y = mark
    top.shapes(mark_layer).insert(db.DPath([db.DPoint(x - 1, y - 1), db.DPoint(x + 1, y + 1)], 0.08))
    top.shapes(mark_layer).insert(db.DPath([db.DPoint(x - 1, y + 1), db.DPoint(x + 1, y - 1)], 0.08))
label_layer = layout.layer(98, 0)
top.shapes(label_layer).insert(db.DText(title, window.left + 0.3, window.top - max(0.8, window.height() / 25)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("text-color", "#000000")
view.set_config("default-text-size", str(max(0.6, window.width() / 40)))
index = view.show_layout(layout, False)
view.max_hier()
order = sorted(indexes.items(), key=lambda item: style[item[0]][1])
for key, layer_index in order + [(("mark", "-"), mark_layer), (("label", "-"), label_layer)]:
    colour, _, filled = style.get(key, (0x000000, 0, False))
    props = lay.LayerPropertiesNode()
    props.source = f"{layout.get_info(layer_index).layer}/0@1"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0 if filled else 1
    props.transparent = key[0] == "trunk" and key[1] in ("Metal2", "Metal3")
    view.insert_layer(view.end_layers(), props)
view.zoom_box(window)
view.save_image(target, 640, 640)
print("excerpt_picture: wrote", target)
