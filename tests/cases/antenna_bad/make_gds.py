#!/usr/bin/env python3
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "tools"))
from tm2_spacing import layer_of  # noqa: E402

# One gate with a 100 um Metal3 wire on its input (ratio about 333), drawn
# three times, 20 um apart, and once with a Metal3 plate:
#   y = 0   no diode                       fails from Metal3 up
#   y = 20  diode joined only by Metal4    fails from Metal3 up in the strict
#           deck (the kit's deck counts this diode on every layer)
#   y = 40  diode joined by Metal1         passes
#   y = 60  diode joined by Metal1, 3,000 um2 of Metal3 (ratio about 23,000)
#           fails the kit's limit with a diode, 20,000
ROWS = {"none": 0.0, "metal4": 20.0, "metal1": 40.0, "plate": 60.0}
WIRE_UM = 100.0
PLATE_UM = (60.0, 50.0)


def box(cell, layer, left, bottom, right, top):
    cell.shapes(layer).insert(db.DBox(left, bottom, right, top))


def via_stack(cell, layers, x, y, names):
    # Cut 0.16 or 0.19 um square, landing pads 0.43 um square
    for name in names:
        half = 0.08 if name in ("Cont.drawing",) else 0.095
        if name.startswith("Metal") or name.startswith("GatPoly"):
            half = 0.215
        box(cell, layers[name], x - half, y - half, x + half, y + half)


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: make_gds.py OUTPUT.gds")
    layout = db.Layout()
    layout.dbu = 0.001
    names = ["Activ.drawing", "GatPoly.drawing", "Cont.drawing", "Metal1.drawing", "Via1.drawing",
             "Metal2.drawing", "Via2.drawing", "Metal3.drawing", "Via3.drawing", "Metal4.drawing"]
    layers = {name: layout.layer(*layer_of(name)) for name in names}
    top = layout.create_cell("antenna_bad")

    for kind, y in ROWS.items():
        # Gate 0.13 x 1.0 um, poly pad above the active area
        box(top, layers["Activ.drawing"], 0.0, y, 1.0, y + 1.0)
        box(top, layers["GatPoly.drawing"], 0.435, y - 0.3, 0.565, y + 1.5)
        via_stack(top, layers, 0.5, y + 1.7, ["GatPoly.drawing", "Cont.drawing", "Metal1.drawing", "Via1.drawing",
                                              "Metal2.drawing", "Via2.drawing"])
        box(top, layers["Metal3.drawing"], 0.285, y + 1.485, WIRE_UM, y + 1.915)

        if kind == "metal4":
            # Diode 1 x 1 um at the wire's far end, reached through Via3 and Metal4
            diode_x = WIRE_UM + 10.0
            box(top, layers["Activ.drawing"], diode_x - 0.5, y + 1.2, diode_x + 0.5, y + 2.2)
            via_stack(top, layers, diode_x, y + 1.7, ["Cont.drawing", "Metal1.drawing", "Via1.drawing",
                                                      "Metal2.drawing", "Via2.drawing", "Metal3.drawing",
                                                      "Via3.drawing"])
            via_stack(top, layers, WIRE_UM - 0.5, y + 1.7, ["Via3.drawing"])
            box(top, layers["Metal4.drawing"], WIRE_UM - 0.715, y + 1.485, diode_x + 0.215, y + 1.915)
        elif kind in ("metal1", "plate"):
            # Diode 1 x 1 um beside the gate, joined on Metal1
            box(top, layers["Activ.drawing"], 2.0, y + 1.2, 3.0, y + 2.2)
            via_stack(top, layers, 2.5, y + 1.7, ["Cont.drawing"])
            box(top, layers["Metal1.drawing"], 0.285, y + 1.485, 2.715, y + 1.915)
        if kind == "plate":
            box(top, layers["Metal3.drawing"], 10.0, y + 1.485, 10.0 + PLATE_UM[0], y + 1.485 + PLATE_UM[1])

    os.makedirs(os.path.dirname(os.path.abspath(sys.argv[1])), exist_ok=True)
    layout.write(sys.argv[1])
    print(f"wrote {sys.argv[1]}")


if __name__ == "__main__":
    main()
