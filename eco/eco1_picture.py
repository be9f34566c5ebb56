# Layout picture of ECO 1: the spare groups and the patch gates over the routed block

import os
import re
import klayout.db as db
import klayout.lay as lay

eco_dir = os.environ["ECO_DIR"]
def_file = os.path.join(eco_dir, "views", "rbd.def")
target = os.path.join(eco_dir, "reports", "rbd_eco1.png")

# Read the DEF through the technology that the GDS stream wrote
technology = db.Technology()
technology.load(os.path.join(eco_dir, "klayout.lyt"))
print("eco1_picture: reading", def_file)
view = lay.LayoutView()
view.load_layout(def_file, technology.load_layout_options, True)
view.set_config("background-color", "#ffffff")
view.max_hier()
layout = view.cellview(0).layout()
top = view.cellview(0).cell

# Find the spare groups and the patch gates among the components
units = 1000.0
groups = {}
patch = []
with open(def_file) as stream:
    for line in stream:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED|FIRM|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if not match:
            continue
        name, master, x, y = match.group(1), match.group(2), int(match.group(3)) / units, int(match.group(4)) / units
        group = re.match(r"(spare_\d+_\d+)_", name)
        if group:
            box = groups.setdefault(group.group(1), [x, y, x, y])
            groups[group.group(1)] = [min(box[0], x), min(box[1], y), max(box[2], x + 3.0), max(box[3], y + 3.78)]
        elif name.startswith("eco1_"):
            patch.append((x, y))
if not groups or not patch:
    raise SystemExit("eco1_picture: no spare groups or no patch gates in " + def_file)

# Draw each group's box and each patch gate, widened to show at the picture's scale
spare_layer = layout.layer(1002, 0)
patch_layer = layout.layer(1003, 0)
for x1, y1, x2, y2 in groups.values():
    top.shapes(spare_layer).insert(db.DBox(x1, y1, x2, y2).enlarged(3.0, 3.0))
for x, y in patch:
    top.shapes(patch_layer).insert(db.DBox(x - 8.0, y - 8.0, x + 8.0, y + 8.0))
print("eco1_picture: %d spare groups and %d patch gates" % (len(groups), len(patch)))
view.add_missing_layers()

# Dim the block and show the groups in blue and the patch gates in red
colours = {(1002, 0): 0x0050d0, (1003, 0): 0xd00000}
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
        node.fill_color = node.fill_color | 0xc0c0c0
        node.frame_color = node.frame_color | 0xc0c0c0
    view.set_layer_properties(iterator, node)
    iterator.next()
view.zoom_fit()
view.save_image(target, 1800, 930)
print("eco1_picture: wrote", target)
