# Layout picture of the routed block

import os
import klayout.db as db
import klayout.lay as lay

back_dir = os.environ["BACK_DIR"]
def_file = os.path.join(back_dir, "6_final.def")
target = os.path.join(back_dir, "reports", "rbd_route.png")

# Read the DEF through the technology that the GDS stream wrote
technology = db.Technology()
technology.load(os.path.join(back_dir, "klayout.lyt"))
print("route_picture: reading", def_file)

# Draw the routing layers over the cells and save a small picture
view = lay.LayoutView()
view.load_layout(def_file, technology.load_layout_options, True)
view.set_config("background-color", "#ffffff")
view.max_hier()

# Hide the TopMetal1 straps and their vias, which would cover the routing
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    if node.source_layer in (125, 126, 133, 134):
        node.visible = False
    iterator.next()
view.zoom_fit()
view.save_image(target, 1000, 520)
print("route_picture: wrote", target)
