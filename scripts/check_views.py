# Read-back of the GDS, the abstract, the Liberty tables and the trunk report

import os
import re
import sys
import klayout.db as db

if len(sys.argv) != 3:
    print("check_views: FAIL usage: check_views.py VIEW_DIR CHECK_DIR")
    sys.exit(1)
view_dir, check_dir = sys.argv[1:]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
# Drawing and pin layers of the kit's GDS map
layer_numbers = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
PIN, LABEL, OUTLINE = 2, 25, (189, 4)
failed = False


def judge(item, ok, detail):
    global failed
    print("check_views: %s %s: %s" % ("pass" if ok else "FAIL", item, detail))
    if not ok:
        failed = True


def some(names):
    names = sorted(names)
    return " (%s)" % ", ".join(names[:4]) if names else ""


def finish():
    print("check_views: FAIL" if failed else "check_views: pass")
    sys.exit(1 if failed else 0)


for name in ["rbd.gds", "rbd.lef", "rbd_slow.lib", "rbd_fast.lib", "rbd_clock_trunk.rpt"]:
    if not os.path.exists(os.path.join(view_dir, name)):
        judge("input", False, "%s is missing" % os.path.join(view_dir, name))
ports_file = os.path.join(check_dir, "ports.tsv")
if not os.path.exists(ports_file):
    judge("input", False, "%s is missing" % ports_file)
if failed:
    finish()

# Read the block's ports
ports = {}
with open(ports_file) as stream:
    for line in stream:
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "die":
            dbu, width, height = int(fields[1]), int(fields[2]), int(fields[3])
            continue
        name, direction, use, edge, layer = fields[:5]
        box = tuple(int(value) for value in fields[5:9])
        ports.setdefault(name, {"direction": direction, "use": use, "shapes": set()})["shapes"].add((layer, box))
print("check_views: %d ports from %s" % (len(ports), ports_file))


def to_dbu(box, layout):
    """Give a KLayout box in the database's units"""
    scale = layout.dbu * dbu
    return (round(box.left * scale), round(box.bottom * scale), round(box.right * scale), round(box.top * scale))


def shapes_on(layout, cell, layer, datatype, recursive=False):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return []
    if recursive:
        return [item.shape().polygon.transformed(item.trans()) for item in cell.begin_shapes_rec(index).each()
                if not item.shape().is_text()]
    return list(cell.shapes(index).each())


def compare_pins(view, layout, cell, with_labels):
    """Compare the pin shapes and their labels in one cell with the ports"""
    found = {}
    for layer, number in layer_numbers.items():
        for shape in shapes_on(layout, cell, number, PIN):
            if not shape.is_text():
                found.setdefault(layer, set()).add(to_dbu(shape.bbox(), layout))
    labels = {}
    if with_labels:
        for layer, number in layer_numbers.items():
            for shape in shapes_on(layout, cell, number, LABEL):
                if shape.is_text():
                    point = shape.text.trans.disp
                    labels.setdefault(shape.text.string, []).append(
                        (layer, round(point.x * layout.dbu * dbu), round(point.y * layout.dbu * dbu)))
    missing, unlabelled = [], []
    wanted = set()
    for name, port in ports.items():
        for layer, box in port["shapes"]:
            wanted.add((layer, box))
            if box not in found.get(layer, set()):
                missing.append(name)
        if with_labels:
            inside = [label for label in labels.get(name, [])
                      if any(label[0] == layer and box[0] <= label[1] <= box[2] and box[1] <= label[2] <= box[3]
                             for layer, box in port["shapes"])]
            if not inside:
                unlabelled.append(name)
    extra = [layer for layer, boxes in found.items() for box in boxes if (layer, box) not in wanted]
    count = sum(len(boxes) for boxes in found.values())
    judge("%s:pins" % view, not missing and not extra,
          "%d pin shapes, %d ports without their shape%s, %d shapes of no port%s"
          % (count, len(set(missing)), some(set(missing)), len(extra), some(set(extra))))
    if with_labels:
        strays = [text for text in labels if text not in ports]
        judge("%s:labels" % view, not unlabelled and not strays,
              "%d labels, %d ports without a label on their pin%s, %d labels of no port%s"
              % (sum(len(items) for items in labels.values()), len(unlabelled), some(unlabelled), len(strays), some(strays)))


# Read the GDS
layout = db.Layout()
try:
    layout.read(os.path.join(view_dir, "rbd.gds"))
except RuntimeError as error:
    judge("gds:read", False, str(error))
    finish()
tops = layout.top_cells()
judge("gds:top", len(tops) == 1 and tops[0].name == "rbd", "top cells %s" % ", ".join(cell.name for cell in tops))
top = layout.cell("rbd")
if top is None:
    finish()
outline = [to_dbu(shape.bbox(), layout) for shape in shapes_on(layout, top, *OUTLINE)]
judge("gds:outline", outline == [(0, 0, width, height)], "outline %s against the die %s" % (outline, (0, 0, width, height)))
compare_pins("gds", layout, top, True)
top_metal2 = 0
for datatype in range(256):
    top_metal2 += len(shapes_on(layout, top, layer_numbers["TopMetal2"], datatype, recursive=True))
judge("gds:top_metal2", top_metal2 == 0, "%d shapes on TopMetal2, in the cells too" % top_metal2)
empty = [layout.cell(index).name for index in set(inst.cell_index for inst in top.each_inst())
         if layout.cell(index).is_empty()]
judge("gds:cells", not empty, "%d placed cells without a layout%s" % (len(empty), some(empty)))

# Read the abstract with the kit's technology
with open(os.path.join(platform, "sg13g2.lyt")) as stream:
    text = stream.read()
text = text.replace("<map-file>sg13g2.map</map-file>", "<map-file>%s</map-file>" % os.path.join(platform, "sg13g2.map"))
technology = db.Technology.technology_from_xml(text)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef")]
options.lefdef_config = config
abstract = db.Layout()
try:
    abstract.read(os.path.join(view_dir, "rbd.lef"), options)
except RuntimeError as error:
    judge("lef_klayout:read", False, str(error))
    finish()
macro = abstract.cell("rbd")
if macro is None:
    judge("lef_klayout:read", False, "no macro rbd")
    finish()
compare_pins("lef_klayout", abstract, macro, False)
die = db.Region(db.Box(0, 0, round(width / dbu / abstract.dbu), round(height / dbu / abstract.dbu)))
uncovered = []
for layer in ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]:
    obstruction = db.Region([shape.polygon for shape in shapes_on(abstract, macro, layer_numbers[layer], 4)])
    if not (die - obstruction).is_empty():
        uncovered.append(layer)
above = sum(len(shapes_on(abstract, macro, layer_numbers["TopMetal2"], datatype)) for datatype in range(256))
judge("lef_klayout:obstructions", not uncovered and above == 0,
      "%d layers of Metal1 to TopMetal1 not obstructed over the die%s, %d shapes on TopMetal2" % (len(uncovered), some(uncovered), above))


# Read the Liberty tables: {pin: [(related pin, timing type, table, first value)]}
def liberty_arcs(path):
    arcs = {}
    supplies = {}
    pin = related = kind = table = current_supply = None
    with open(path) as stream:
        for line in stream:
            line = line.strip()
            match = re.match(r'pg_pin\("?(\w+)"?\)', line)
            if match:
                pin = None
                supplies[match.group(1)] = None
                current_supply = match.group(1)
                continue
            match = re.match(r'pg_type\s*:\s*(\w+);', line)
            if match and current_supply:
                supplies[current_supply] = match.group(1)
                continue
            match = re.match(r'pin\("?([^")]+)"?\)', line)
            if match:
                pin = match.group(1)
                current_supply = None
                continue
            match = re.match(r'related_pin\s*:\s*"?([^";]+)"?;', line)
            if match:
                related = match.group(1)
                continue
            match = re.match(r'timing_type\s*:\s*(\w+);', line)
            if match:
                kind = match.group(1)
                continue
            match = re.match(r'(\w+)\(\w*\)\s*\{', line)
            if match:
                table = match.group(1) if match.group(1) in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint") else None
                continue
            match = re.match(r'values\("([-0-9.]+)', line)
            if match and pin and table:
                arcs.setdefault(pin, []).append((related, kind, table, float(match.group(1))))
    return arcs, supplies


models = {}
for corner in ["slow", "fast"]:
    models[corner] = liberty_arcs(os.path.join(view_dir, "rbd_%s.lib" % corner))
    arcs, supplies = models[corner]
    judge("liberty:supplies_%s" % corner, supplies == {"VDD": "primary_power", "VSS": "primary_ground"},
          "supply pins %s" % ", ".join("%s %s" % item for item in sorted(supplies.items())))
    outputs = [name for name, port in ports.items() if port["use"] == "SIGNAL" and port["direction"] == "OUTPUT"]
    untimed = [name for name in outputs if not any(kind == "rising_edge" for _, kind, _, _ in arcs.get(name, []))]
    checked = [name for name, port in ports.items() if port["direction"] == "INPUT"
               and any(kind == "setup_rising" for _, kind, _, _ in arcs.get(name, []))]
    judge("liberty:arcs_%s" % corner, outputs and not untimed,
          "%d of %d outputs without a clock-to-output arc%s, %d inputs with a setup arc"
          % (len(untimed), len(outputs), some(untimed), len(checked)))

# Compare the corners, which a view written with both corners loaded would fail
# The model writer puts a pin's timing groups in no fixed order, so the arcs of each
# corner are matched by related pin, timing type and table, not by their place.
slow_arcs, fast_arcs = models["slow"][0], models["fast"][0]
compared, slower = 0, []
for pin, arcs in slow_arcs.items():
    if len(fast_arcs.get(pin, [])) != len(arcs):
        slower.append(pin)
        continue
    for slow_arc, fast_arc in zip(sorted(arcs, key=lambda arc: arc[:3]),
                                  sorted(fast_arcs[pin], key=lambda arc: arc[:3])):
        if slow_arc[:3] != fast_arc[:3]:
            slower.append(pin)
        elif slow_arc[1] == "rising_edge":
            compared += 1
            if fast_arc[3] >= slow_arc[3]:
                slower.append(pin)
judge("liberty:corners", compared > 0 and not slower,
      "%d clock-to-output tables compared, %d pins whose fast arcs are not faster or differ in kind%s"
      % (compared, len(set(slower)), some(set(slower))))

# Read the trunk report
with open(os.path.join(view_dir, "rbd_clock_trunk.rpt")) as stream:
    lines = stream.read().splitlines()
rows = [line for line in lines[1:] if line and not line.startswith("trunk_report:")]
segments = [line for line in rows if " unrouted " not in line]
summary = [re.match(r"trunk_report: (\d+) segments, (\d+) vias, (\d+) unrouted nets$", line) for line in lines]
summary = [match for match in summary if match]
verdict = [line for line in lines if line in ("trunk_report: pass", "trunk_report: FAIL")]
nets = set(line.split()[0] for line in rows)
judge("trunk:report", bool(lines) and lines[0].split()[:2] == ["net", "layer"] and len(summary) == 1 and len(verdict) == 1
      and int(summary[0].group(1)) == len(segments),
      "%d segments of %d nets listed, summary %s, verdict %s"
      % (len(segments), len(nets), summary[0].group(0) if summary else "missing", verdict[0] if verdict else "missing"))
finish()
