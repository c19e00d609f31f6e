#!/usr/bin/env python3
"""Print CORE_AREA and DIE_AREA for a cell area, from the plan's rule.

Usage: python3 tools/outline.py CELL_AREA_UM2

Core area = (cells after scan replacement + macros) / 0.53. The die is 1.6:1
with the long side east-west, and the core is inset by the ring margin on the
site, row and track grids.
"""

import math
import sys

MACRO_AREA_UM2 = 3 * 96267 + 49488 + 2 * 150650
UTILIZATION = 0.53
ASPECT = 1.6
SITE_UM = 0.48
ROW_UM = 3.78
MARGIN_X_UM = 20.16
MARGIN_Y_UM = 22.68


def outline(cell_area):
    target = (cell_area + MACRO_AREA_UM2) / UTILIZATION
    best = None
    for rows in range(200, 800):
        core_height = rows * ROW_UM
        die_height = core_height + 2 * MARGIN_Y_UM
        sites = round((ASPECT * die_height - 2 * MARGIN_X_UM) / SITE_UM)
        core_width = sites * SITE_UM
        error = abs(core_width * core_height - target)
        if best is None or error < best[0]:
            best = (error, sites, rows)
    _, sites, rows = best
    core = (MARGIN_X_UM, MARGIN_Y_UM, MARGIN_X_UM + sites * SITE_UM, MARGIN_Y_UM + rows * ROW_UM)
    die = (0.0, 0.0, core[2] + MARGIN_X_UM, core[3] + MARGIN_Y_UM)
    return target, sites, rows, core, die


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    target, sites, rows, core, die = outline(float(sys.argv[1]))
    width = core[2] - core[0]
    height = core[3] - core[1]
    print(f"target core area {target:,.0f} um2, core {width:.2f} x {height:.2f} um "
          f"({sites} sites by {rows} rows, {width * height:,.0f} um2)")
    print(f"die {die[2]:.2f} x {die[3]:.2f} um, {die[2] / die[3]:.4f}:1")
    print("export CORE_AREA = " + " ".join(f"{v:.2f}" for v in core))
    print("export DIE_AREA = " + " ".join(f"{v:.2f}" if v else "0" for v in die))


if __name__ == "__main__":
    main()
