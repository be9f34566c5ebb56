# GDS of the final layout

import os
import re
import sys
import klayout.db as db

back_dir = os.environ["BACK_DIR"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
srams = ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]
def_file = os.path.join(back_dir, "views", "rbd.def")
gds_file = os.path.join(back_dir, "6_final.gds")

# Write a technology whose LEF paths count from the DEF's folder
# KLayout resolves the .lyt's LEF paths against the DEF, and a wrong path drops the vias
# with only a warning.
lefs = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
lefs += [os.path.join(kit, "sg13g2_sram", "lef", name + ".lef") for name in srams]
def_dir = os.path.dirname(os.path.realpath(def_file))
relative = [os.path.relpath(os.path.realpath(path), def_dir) for path in lefs]
with open(os.path.join(platform, "sg13g2.lyt")) as stream:
    text = stream.read()
text = re.sub(r"<lef-files>.*?</lef-files>", "".join("<lef-files>%s</lef-files>" % path for path in relative), text)
text = text.replace("<map-file>sg13g2.map</map-file>", "<map-file>%s</map-file>" % os.path.join(platform, "sg13g2.map"))
tech_file = os.path.join(back_dir, "klayout.lyt")
with open(tech_file, "w") as stream:
    stream.write(text)
print("stream: technology", tech_file)

# Read the DEF with its LEFs
technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell("rbd")
print("stream: read", def_file)

# Replace the cells' abstracts by their layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")] + \
        [os.path.join(kit, "sg13g2_sram", "gds", name + ".gds") for name in srams]:
    print("stream: merging", path)
    layout.read(path)

# Keep the top cell's tree only
final = db.Layout()
final.dbu = layout.dbu
final_top = final.create_cell("rbd")
final_top.copy_tree(top)
# Check that every cell that the block places has a layout
# Some of the SRAMs' own subcells are empty in the kit's GDS, so only the top's children count.
errors = 0
placed = set(inst.cell_index for inst in final_top.each_inst())
for index in placed:
    cell = final.cell(index)
    if cell.is_empty():
        print("stream: ERROR cell %s has no layout" % cell.name)
        errors += 1
for cell in final.each_cell():
    if cell.name != "rbd" and cell.parent_cells() == 0:
        print("stream: ERROR orphan cell %s" % cell.name)
        errors += 1

# Count the vias, which a wrong LEF path would lose
vias = sum(1 for inst in final_top.each_inst() if final.cell(inst.cell_index).name.startswith("VIA_"))
print("stream: %d cells placed, %d vias" % (len(placed), vias))
if vias == 0:
    print("stream: ERROR no vias, the LEF paths were not found")
    errors += 1
final.write(gds_file)
print("stream: wrote", gds_file)
sys.exit(1 if errors else 0)
