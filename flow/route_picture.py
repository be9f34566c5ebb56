# Layout picture of the routed block

import os
import klayout.db as db
import klayout.lay as lay

back_dir = os.environ["BACK_DIR"]
def_file = os.path.join(back_dir, "views", "rbd.def")
trunk_file = os.path.join(back_dir, "reports", "clock_trunk.rpt")
target = os.path.join(back_dir, "reports", "rbd_route.png")

# Read the DEF through the technology that the GDS stream wrote
technology = db.Technology()
technology.load(os.path.join(back_dir, "klayout.lyt"))
print("route_picture: reading", def_file)
view = lay.LayoutView()
view.load_layout(def_file, technology.load_layout_options, True)
view.set_config("background-color", "#ffffff")
view.max_hier()
layout = view.cellview(0).layout()
top = view.cellview(0).cell

# Draw the clock trunk wide on a layer of its own
# Each trunk segment of the trunk report is widened to 4 um, so that the trunk shows over the
# signal routing at the picture's scale. Segments that break the trunk rule are drawn apart.
trunk_layer = layout.layer(1000, 0)
fault_layer = layout.layer(1001, 0)
segments = 0
with open(trunk_file) as report:
    for line in report:
        fields = line.split()
        if len(fields) < 9 or fields[0] == "net" or not fields[1].startswith("Metal"):
            continue
        x1, y1, x2, y2 = (float(value) for value in fields[2:6])
        box = db.DBox(x1, y1, x2, y2).enlarged(2.0, 2.0)
        top.shapes(fault_layer if fields[8] == "FAIL" else trunk_layer).insert(box)
        segments += 1
if segments == 0:
    raise SystemExit("route_picture: no trunk segments in " + trunk_file)
print("route_picture: %d trunk segments from %s" % (segments, trunk_file))
view.add_missing_layers()

# Show macros, signal routing in light colours and the trunk on top
# The TopMetal1 straps and their vias are hidden, because they would cover the routing.
colours = {(1000, 0): 0xd00000, (1001, 0): 0xff9900}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    key = (node.source_layer, node.source_datatype)
    if node.source_layer in (125, 126, 133, 134):
        node.visible = False
    elif key in colours:
        node.fill_color = colours[key]
        node.frame_color = colours[key]
        node.dither_pattern = 0
    else:
        node.fill_color = node.fill_color | 0xa0a0a0
        node.frame_color = node.frame_color | 0xa0a0a0
    view.set_layer_properties(iterator, node)
    iterator.next()
view.zoom_fit()
view.save_image(target, 1800, 930)
print("route_picture: wrote", target)
