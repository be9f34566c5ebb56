# Bad views for the read-back

import os
import re
import shutil
import sys
import klayout.db as db

if len(sys.argv) != 5:
    print("views_case: usage: views_case.py VIEW_DIR CHECK_DIR BAD_VIEW_DIR BAD_CHECK_DIR")
    sys.exit(1)
view_dir, check_dir, bad_dir, bad_check_dir = sys.argv[1:]
for folder in (bad_dir, bad_check_dir):
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
for name in os.listdir(check_dir):
    if name.startswith("reference_"):
        shutil.copy(os.path.join(check_dir, name), bad_check_dir)


def rewrite(name, change, source=None):
    with open(os.path.join(view_dir, source or name)) as stream:
        text = stream.read()
    changed = change(text)
    if changed == text:
        print("views_case: FAIL %s is unchanged" % name)
        sys.exit(1)
    with open(os.path.join(bad_dir, name), "w") as stream:
        stream.write(changed)
    print("views_case: wrote a bad %s" % name)


# Move one pin to Metal4, pull another off its edge and drop the TopMetal1 obstruction
def bad_abstract(text):
    text = re.sub(r"(PIN scr_tile_start\n(?:.*\n)*?\s*LAYER )Metal3", r"\1Metal4", text, count=1)
    text = re.sub(r"(PIN s_axis_tvalid\n(?:.*\n)*?\s*RECT\s+)0 (\S+) 0.3 ", r"\g<1>100 \2 100.3 ", text, count=1)
    return re.sub(r"\n\s*LAYER TopMetal1 ;\n\s*RECT [^\n]*\n(\s*END\nEND rbd)", r"\n\1", text)


rewrite("rbd.lef", bad_abstract)

# Keep the logic netlist, rename a port and open one supply pin in the netlist with supplies
shutil.copy(os.path.join(view_dir, "rbd.v"), bad_dir)
rewrite("rbd_pg.v", lambda text: re.sub(r"\.VDD\(VDD\)", ".VDD()", text.replace("scr_tile_ready", "scr_tile_done"), count=1))

# Add a TopMetal2 line and drop the label of core_clk
layout = db.Layout()
layout.read(os.path.join(view_dir, "rbd.gds"))
top = layout.cell("rbd")
top.shapes(layout.layer(134, 0)).insert(db.Box(0, 0, 10000, 100000))
labels = top.shapes(layout.layer(10, 25))
for shape in list(labels.each()):
    if shape.is_text() and shape.text.string == "core_clk":
        labels.erase(shape)
layout.write(os.path.join(bad_dir, "rbd.gds"))
print("views_case: wrote a bad rbd.gds")

# Rename a pin of the slow model, and give the fast view the slow delays
rewrite("rbd_slow.lib", lambda text: text.replace('pin("scr_tile_start")', 'pin("scr_tile_begin")'))
rewrite("rbd_fast.lib", lambda text: text.replace("library (rbd_slow)", "library (rbd_fast)"), "rbd_slow.lib")


# Drop one net's parasitics
def bad_parasitics(text):
    start = text.index("*D_NET ")
    return text[:start] + text[text.index("*END\n", start) + 5:]


rewrite("rbd_slow.spef", bad_parasitics)

# Source a file outside the views, and lose part of the core clock's uncertainty
rewrite("rbd_func_slow.sdc", lambda text: text.replace("current_design rbd\n", "current_design rbd\nsource /opt/signoff/sdc.tcl\n")
        .replace("set_clock_uncertainty -setup 0.2000 core_clk", "set_clock_uncertainty -setup 0.1000 core_clk"))

# Cut the trunk report's summary
rewrite("rbd_clock_trunk.rpt", lambda text: "\n".join(line for line in text.splitlines() if not line.startswith("trunk_report:")) + "\n")
