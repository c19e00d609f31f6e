#!/usr/bin/env python3
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "tools"))
from tm2_spacing import LAYER_NAME, layer_of  # noqa: E402

TOPMETAL1 = "TopMetal1.drawing"

# Lines as (left, bottom, right, top) in um. Only the first pair breaks TM2.bR.
TOP_LINES = [
    # wide, 4 um apart, side by side for 60 um
    (0.0, 0.0, 10.0, 60.0), (14.0, 0.0, 24.0, 60.0),
    # wide, 4 um apart, side by side for 40 um
    (200.0, 0.0, 210.0, 80.0), (214.0, 40.0, 224.0, 120.0),
    # wide, 4 um apart, side by side for exactly 50 um
    (300.0, 0.0, 310.0, 50.0), (314.0, 0.0, 324.0, 50.0),
    # 3 um wide, 3 um apart over 100 um
    (400.0, 0.0, 403.0, 100.0), (406.0, 0.0, 409.0, 100.0),
    # wide beside 5 um wide, 5 um apart over 100 um
    (500.0, 0.0, 510.0, 100.0), (515.0, 0.0, 520.0, 100.0),
]
# wide, 6 um apart over 100 um, drawn in a cell of its own
CELL_LINES = [(0.0, 0.0, 10.0, 100.0), (16.0, 0.0, 26.0, 100.0)]
CELL_ORIGIN = (100.0, 0.0)
# wide, 4 um apart over 100 um, but on TopMetal1
TOPMETAL1_LINES = [(600.0, 0.0, 610.0, 100.0), (614.0, 0.0, 624.0, 100.0)]


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: make_gds.py OUTPUT.gds")
    layout = db.Layout()
    layout.dbu = 0.001
    topmetal2 = layout.layer(*layer_of(LAYER_NAME))
    topmetal1 = layout.layer(*layer_of(TOPMETAL1))

    top = layout.create_cell("tm2_bad")
    pair = layout.create_cell("tm2_pair")
    for box in TOP_LINES:
        top.shapes(topmetal2).insert(db.DBox(*box))
    for box in CELL_LINES:
        pair.shapes(topmetal2).insert(db.DBox(*box))
    for box in TOPMETAL1_LINES:
        top.shapes(topmetal1).insert(db.DBox(*box))
    top.insert(db.DCellInstArray(pair.cell_index(), db.DTrans(*CELL_ORIGIN)))

    os.makedirs(os.path.dirname(os.path.abspath(sys.argv[1])), exist_ok=True)
    layout.write(sys.argv[1])
    print(f"wrote {sys.argv[1]}")


if __name__ == "__main__":
    main()
