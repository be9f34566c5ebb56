# Layout picture of the placed block

import os
import klayout.db as db
import klayout.lay as lay

flow_dir = os.environ["FLOW_DIR"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_lef = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")

# Read the DEF with its LEFs
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(sram_lef, "RM_IHPSG13_1P_256x32_c2_bm_bist.lef"),
    os.path.join(sram_lef, "RM_IHPSG13_2P_256x32_c2_bm_bist.lef"),
]
config.read_lef_with_def = False
print("picture: reading", os.path.join(flow_dir, "4_place.def"))

# Draw and save
view = lay.LayoutView()
view.load_layout(os.path.join(flow_dir, "4_place.def"), options, True)
view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()
target = os.path.join(flow_dir, "reports", "rbd_place.png")
view.save_image(target, 2000, 1050)
print("picture: wrote", target)
