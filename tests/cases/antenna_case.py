"""Inputs for the strict antenna check: one gate on a Metal1 plate, without and with a diode.

Generated layouts, written at test time by this script (run with $PYTHON_EXE, which has the
klayout module): antenna_case.py OUT_DIR writes OUT_DIR/bad.gds and OUT_DIR/good.gds, each
with the top cell antenna_case.

Both hold one transistor gate of 1.0 x 0.2 um (0.2 um2, GatPoly over Activ) whose poly reaches a
contact off the active area, and a Metal1 plate of 50 um2 on that contact: a ratio of 250 against
the kit's 200 for cumulative metal over gate area (Ant.b). good.gds adds an n-diffusion of
2 x 2 um joined to the plate by its own contact and Metal1, so that the plate counts for nothing
in the strict deck, which counts a diode from the metal that joins it. The check must fail
bad.gds on Ant.b_Metal1 and pass good.gds.
"""

import os
import sys

import klayout.db as kdb

LAYERS = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0)}


def box(cell, layout, name, x1, y1, x2, y2):
    layer = layout.layer(*LAYERS[name])
    cell.shapes(layer).insert(kdb.DBox(x1, y1, x2, y2))


def write(path, with_diode):
    layout = kdb.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("antenna_case")
    # Transistor: Activ 2.0 x 1.0 crossed by a poly stripe 0.2 wide
    box(cell, layout, "Activ", 0.0, 0.0, 2.0, 1.0)
    box(cell, layout, "GatPoly", 0.9, -1.0, 1.1, 1.5)
    # Contact on the poly off the active area, and the Metal1 plate on it
    box(cell, layout, "Cont", 0.92, -0.9, 1.08, -0.74)
    box(cell, layout, "Metal1", 0.85, -0.95, 1.15, -0.69)
    box(cell, layout, "Metal1", 1.15, -5.0, 11.15, 0.0)
    if with_diode:
        # n-diffusion with its contact, joined to the plate by Metal1
        box(cell, layout, "Activ", 13.0, -3.0, 15.0, -1.0)
        box(cell, layout, "Cont", 13.92, -2.08, 14.08, -1.92)
        box(cell, layout, "Metal1", 11.15, -2.2, 14.2, -1.8)
    layout.write(path)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: antenna_case.py OUT_DIR")
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    write(os.path.join(out, "bad.gds"), False)
    write(os.path.join(out, "good.gds"), True)
    print(f"antenna_case: wrote {out}/bad.gds and {out}/good.gds")


if __name__ == "__main__":
    main()
