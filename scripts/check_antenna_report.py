"""Read the report of the strict antenna deck and pass it only with no marker.

usage: check_antenna_report.py REPORT.lyrdb

The strict deck is the kit's antenna deck with a diode or driver counted only from the metal
that joins it (flow/back.mk, target antenna-strict). Every marker is a gate whose cumulative
ratio reaches the kit's limit on some layer. The script prints the number of markers in each
rule, and for each gate (the first 20, worst first) its place, its worst rule and that rule's
cumulative ratio, which it sums from the per-layer ratios that the deck writes with the marker.
It ends with "check_antenna_report: pass" or "check_antenna_report: FAIL ...", and exits 1 on
a failure. A missing or unparsable report, a report without the deck's rule categories, or a
marker value it cannot read fails.
"""

import re
import sys
import xml.etree.ElementTree as ET

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
METAL_KEYS = ["m1", "m2", "m3", "m4", "m5", "tm1", "tm2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
VIA_KEYS = ["v1", "v2", "v3", "v4", "tv1", "tv2"]
REQUIRED = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
            + [f"Ant.{rule}_{layer}" for layer in METALS for rule in "be"]
            + [f"Ant.{rule}_{via}" for via in VIAS for rule in "df"])


def fail(message):
    print(f"check_antenna_report: FAIL {message}")
    sys.exit(1)


def cumulative(category, ratios):
    """Cumulative ratio that a marker of this category reached, or None for a rule without one."""
    match = re.fullmatch(r"Ant\.([bdef])_(\w+)", category)
    if not match:
        return None
    rule, layer = match.groups()
    if rule in "be":
        if layer not in METALS:
            raise ValueError(f"unknown layer {layer}")
        keys = METAL_KEYS[: METALS.index(layer) + 1]
    else:
        if layer not in VIAS:
            raise ValueError(f"unknown via {layer}")
        keys = VIA_KEYS[: VIAS.index(layer) + 1]
    return sum(ratios[f"{key}_ratio"] for key in keys)


def main():
    if len(sys.argv) != 2:
        fail("usage: check_antenna_report.py REPORT.lyrdb")
    path = sys.argv[1]
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"report {path} cannot be read: {error}")
    listed = root.find("categories")
    if listed is None:
        fail(f"report {path} has no categories")
    categories = [element.findtext("name") for element in listed.iter("category")]
    missing = [name for name in REQUIRED if name not in categories]
    if missing:
        fail(f"report {path} lacks the rules {', '.join(missing)}")
    counts = {}
    gates = {}
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        counts[category] = counts.get(category, 0) + 1
        values = [value.text or "" for value in item.iter("value")]
        polygon = next((value for value in values if value.startswith("polygon: ")), None)
        if polygon is None:
            fail(f"a marker of {category} has no polygon")
        ratios = {}
        for value in values:
            match = re.fullmatch(r"\[#(\w+)\] float: (\S+)", value)
            if match:
                ratios[match.group(1)] = float(match.group(2))
            elif not value.startswith("polygon: "):
                fail(f"a marker of {category} has a value that is not read: {value}")
        try:
            ratio = cumulative(category, ratios)
        except (KeyError, ValueError) as error:
            fail(f"a marker of {category} lacks a ratio: {error}")
        points = [tuple(float(c) for c in point.split(","))
                  for point in polygon[len("polygon: ("):-1].split(";")]
        place = (min(p[0] for p in points), min(p[1] for p in points))
        worst = gates.get(place)
        if worst is None or (ratio is not None and (worst[1] is None or ratio > worst[1])):
            gates[place] = (category, ratio)
    print(f"check_antenna_report: report {path}, {len(categories)} categories")
    for category in categories:
        if category in counts:
            print(f"check_antenna_report: {category} {counts[category]} markers")
    ordered = sorted(gates.items(), key=lambda entry: -(entry[1][1] or 0.0))
    for place, (category, ratio) in ordered[:20]:
        figure = "" if ratio is None else f", cumulative ratio {ratio:.1f}"
        print(f"check_antenna_report: gate at ({place[0]:.3f}, {place[1]:.3f}) {category}{figure}")
    total = sum(counts.values())
    if total:
        fail(f"{total} markers on {len(gates)} gates")
    print("check_antenna_report: pass")


if __name__ == "__main__":
    main()
