"""Small layouts for scripts/strict_antenna.sh, one GDS per case.

Written here as test input. Each case is one gate (GatPoly over Activ,
0.065 um2) joined through contact, Metal1 and Via1 to a Metal2 plate:

  over.gds      plate of about 300 times the gate area, no diode: must fail
  late.gds      the same plate, with a diode that joins only through Metal3:
                the kit's deck counts the diode, the stricter reading does
                not, so it must fail
  standing.gds  plate of about 210 times the gate area, no diode: a marker
                that may stand (at most 220), so it passes
  guarded.gds   the 300 plate with a diode joined on Metal1: no marker

Usage: python3 tests/cases/antenna_bad/make_gds.py OUT_DIR (python3 with the klayout module)
"""
import os
import sys

import klayout.db as db

LAYERS = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0),
          "Via1": (19, 0), "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0)}
GATE_AREA = 0.13 * 0.5


def box(cell, layout, layer, x1, y1, x2, y2):
    index = layout.layer(*LAYERS[layer])
    cell.shapes(index).insert(db.DBox(x1, y1, x2, y2))


def build(path, plate_ratio, diode):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")
    # Gate: Activ 1.0 x 0.5, GatPoly strip 0.13 wide across it
    box(top, layout, "Activ", 0.0, 0.0, 1.0, 0.5)
    box(top, layout, "GatPoly", 0.435, -0.2, 0.565, 1.2)
    # Poly pad on field with a contact, Metal1 and Via1
    box(top, layout, "GatPoly", 0.3, 1.2, 0.7, 1.7)
    box(top, layout, "Cont", 0.42, 1.37, 0.58, 1.53)
    box(top, layout, "Metal1", 0.3, 1.25, 0.7, 1.65)
    box(top, layout, "Via1", 0.405, 1.355, 0.595, 1.545)
    # Metal2 plate from the via to the east, 2.0 um tall
    length = plate_ratio * GATE_AREA / 2.0
    box(top, layout, "Metal2", 0.3, 1.0, 0.3 + length, 3.0)
    if diode:
        # Diode: Activ without GatPoly or implant blocks, 0.6 x 0.6, at x = -5
        box(top, layout, "Activ", -5.6, 0.0, -5.0, 0.6)
        box(top, layout, "Cont", -5.38, 0.22, -5.22, 0.38)
        box(top, layout, "Metal1", -5.5, 0.1, -5.1, 0.5)
        if diode == "metal1":
            box(top, layout, "Metal1", -5.5, 0.1, 0.7, 0.5)
            box(top, layout, "Metal1", 0.3, 0.1, 0.7, 1.65)
        else:
            # Up to Metal3 at the diode and at the plate, joined on Metal3
            box(top, layout, "Via1", -5.395, 0.205, -5.205, 0.395)
            box(top, layout, "Metal2", -5.5, 0.1, -5.1, 0.5)
            box(top, layout, "Via2", -5.395, 0.205, -5.205, 0.395)
            box(top, layout, "Via2", 1.0, 1.9, 1.19, 2.09)
            box(top, layout, "Metal3", -5.5, 0.1, 1.3, 2.2)
    layout.write(path)


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    build(os.path.join(out, "over.gds"), 300.0, None)
    build(os.path.join(out, "late.gds"), 300.0, "metal3")
    build(os.path.join(out, "standing.gds"), 210.0, None)
    build(os.path.join(out, "guarded.gds"), 300.0, "metal1")


if __name__ == "__main__":
    main()
