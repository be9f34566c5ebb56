# TopMetal2 lines of the block

import sys
import klayout.db as db

# TopMetal2 drawing layer in the kit's GDS map
TOP_METAL2 = (134, 0)
WIDE = 5.0
SPACE = 5.0
PARALLEL_RUN = 50.0

if len(sys.argv) != 2:
    print("check_tm2: FAIL usage: check_tm2.py GDS")
    sys.exit(1)
path = sys.argv[1]
layout = db.Layout()
try:
    layout.read(path)
except RuntimeError as error:
    print("check_tm2: FAIL input: %s" % error)
    sys.exit(1)
top_cells = layout.top_cells()
if len(top_cells) != 1:
    print("check_tm2: FAIL input: %d top cells in %s" % (len(top_cells), path))
    sys.exit(1)
top = top_cells[0]
print("check_tm2: reading %s, top cell %s" % (path, top.name))

# Gather every TopMetal2 shape, those in the cells too
index = layout.find_layer(*TOP_METAL2)
lines = db.Region()
if index is not None:
    lines = db.Region(top.begin_shapes_rec(index))
lines.merge()
count = lines.count()
area = lines.area() * layout.dbu * layout.dbu
print("check_tm2: %d TopMetal2 polygons, %.1f um2" % (count, area))

# Check the spacing of wide lines that run side by side
# A line is wide where it survives shrinking by half the width, as the kit's TM2.bR does. A
# spacing marker counts where one of its edges lies on a wide line.
half = int(round(WIDE / 2 / layout.dbu))
wide = lines.sized(-half).sized(half)
spaces = lines.space_check(int(round(SPACE / layout.dbu)), False, db.Region.Projection, None,
                           int(round(PARALLEL_RUN / layout.dbu)) + 1, None)
markers = db.EdgePairs()
for pair in spaces.each():
    if not db.Edges([pair.first, pair.second]).interacting(wide).is_empty():
        markers.insert(pair)
print("check_tm2: %d wide polygons, %d spacing markers under %.1f um over a run of %.0f um"
      % (wide.count(), markers.count(), SPACE, PARALLEL_RUN))
for pair in list(markers.each())[:10]:
    box = pair.bbox()
    print("check_tm2: marker at %.2f %.2f %.2f %.2f" % (box.left * layout.dbu, box.bottom * layout.dbu,
                                                      box.right * layout.dbu, box.top * layout.dbu))

# Judge: TopMetal2 stays with the chip, and any line there must keep the spacing
failed = False
if count:
    print("check_tm2: FAIL the block draws %d TopMetal2 polygons, which belong to the chip" % count)
    failed = True
if markers.count():
    print("check_tm2: FAIL %d TM2.bR spacing markers" % markers.count())
    failed = True
print("check_tm2: %s" % ("FAIL" if failed else "pass"))
sys.exit(1 if failed else 0)
