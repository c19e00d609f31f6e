#!/usr/bin/env python3
import os
import sys

# A floorplan at 60% (cells and one macro over the core), with fill cells that
# would raise it to about 76% if they were counted.
SITE = (480, 3780)                      # CoreSite, nm
ROWS = 100
SITES = 1000
MARGIN = 20160
MACRO = ("u_rotator.u_sin.u_macro", "RM_IHPSG13_1P_256x32_c2_bm_bist")
CELLS = [("sg13g2_dfrbpq_1", 27, 1212), ("sg13g2_fill_8", 8, 2000)]   # master, width in sites, count


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: make_def.py OUTPUT.def")
    width = SITE[0] * SITES
    height = SITE[1] * ROWS
    lines = [
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN orvieto_bag ;",
        "UNITS DISTANCE MICRONS 1000 ;",
        f"DIEAREA ( 0 0 ) ( {width + 2 * MARGIN} {height + 2 * MARGIN} ) ;",
    ]
    for row in range(ROWS):
        orient = "FS" if row % 2 == 0 else "N"
        lines.append(f"ROW ROW_{row} CoreSite {MARGIN} {MARGIN + row * SITE[1]} {orient} "
                     f"DO {SITES} BY 1 STEP {SITE[0]} 0 ;")

    # Cells fill the rows from the south-west corner; the macro sits on the
    # north-east corner, and overlaps are of no concern to the area count.
    components = [f"- {MACRO[0]} {MACRO[1]} + FIXED ( {MARGIN + width - 416640} {MARGIN + height - 118780} ) N ;"]
    row, site = 0, 0
    for master, sites, count in CELLS:
        for index in range(count):
            if site + sites > SITES:
                row, site = (row + 1) % ROWS, 0
            x = MARGIN + site * SITE[0]
            y = MARGIN + row * SITE[1]
            components.append(f"- {master}_{index} {master} + PLACED ( {x} {y} ) {'FS' if row % 2 == 0 else 'N'} ;")
            site += sites
    lines.append(f"COMPONENTS {len(components)} ;")
    lines.extend(components)
    lines.append("END COMPONENTS")
    lines.append("END DESIGN")

    os.makedirs(os.path.dirname(os.path.abspath(sys.argv[1])), exist_ok=True)
    with open(sys.argv[1], "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"wrote {sys.argv[1]}")


if __name__ == "__main__":
    main()
