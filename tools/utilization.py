#!/usr/bin/env python3
import argparse
import os
import sys

from openroad import Design, Tech

START_TARGET_PCT = 53.0
START_TOLERANCE_PCT = 1.0

# Sessions stay referenced: their database goes when they are collected.
SESSIONS = []


class CannotRun(Exception):
    pass


def load(path, lefs):
    if not os.path.isfile(path):
        raise CannotRun(f"no database {path}")
    tech = Tech()
    design = Design(tech)
    if path.endswith(".def"):
        if not lefs:
            raise CannotRun(f"{path} needs --lef")
        for lef in lefs:
            if not os.path.isfile(lef):
                raise CannotRun(f"no LEF {lef}")
            tech.readLef(lef)
        design.readDef(path)
    else:
        design.readDb(path)
    SESSIONS.append((tech, design))
    block = design.getBlock()
    if block is None:
        raise CannotRun(f"{path} holds no block")
    return block


def measure(block):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    if core.dx() <= 0 or core.dy() <= 0:
        raise CannotRun(f"block {block.getName()} has no core area")

    counts = {"cells": 0, "taps": 0, "macros": 0, "fill": 0}
    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "fill": 0.0}
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        kind = master.getType()
        if master.isFiller():
            group = "fill"
        elif master.isBlock():
            group = "macros"
        elif kind == "CORE_WELLTAP":
            group = "taps"
        elif master.isCore():
            group = "cells"
        else:
            raise CannotRun(f"instance {inst.getName()} of {master.getName()} has class {kind}")
        counts[group] += 1
        areas[group] += area
    if counts["cells"] == 0:
        raise CannotRun(f"block {block.getName()} has no standard cells")

    core_area = core.dx() * core.dy() / dbu / dbu
    used = areas["cells"] + areas["taps"] + areas["macros"]
    return {
        "die": (die.dx() / dbu, die.dy() / dbu),
        "core": (core.dx() / dbu, core.dy() / dbu),
        "core_area": core_area,
        "counts": counts,
        "areas": areas,
        "pct": 100.0 * used / core_area,
    }


def print_table(rows):
    header = ("database", "die um", "core um", "core um2", "cells", "cell um2",
              "taps", "tap um2", "macros", "macro um2", "fill", "utilization")
    lines = [header]
    for label, figures in rows:
        counts = figures["counts"]
        areas = figures["areas"]
        lines.append((
            label,
            "{:.2f} x {:.2f}".format(*figures["die"]),
            "{:.2f} x {:.2f}".format(*figures["core"]),
            f"{figures['core_area']:,.0f}",
            f"{counts['cells']}",
            f"{areas['cells']:,.0f}",
            f"{counts['taps']}",
            f"{areas['taps']:,.0f}",
            f"{counts['macros']}",
            f"{areas['macros']:,.0f}",
            f"{counts['fill']}",
            f"{figures['pct']:.2f}%",
        ))
    widths = [max(len(line[column]) for line in lines) for column in range(len(header))]
    for line in lines:
        print("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())


def main():
    parser = argparse.ArgumentParser(
        description="Cell, tap and macro area over the core area of each database.")
    parser.add_argument("--start", required=True, help="floorplan database (.odb or .def), held to the starting target")
    parser.add_argument("--odb", action="append", default=[], help="further database, reported only")
    parser.add_argument("--lef", action="append", default=[], help="LEF for a database given as DEF")
    args = parser.parse_args()

    # Fill cells are left out. Taps count, as they hold the row like any cell.
    rows = [("start " + os.path.basename(args.start), measure(load(args.start, args.lef)))]
    for path in args.odb:
        rows.append((os.path.basename(path), measure(load(path, args.lef))))
    print_table(rows)

    start = rows[0][1]["pct"]
    met = abs(start - START_TARGET_PCT) <= START_TOLERANCE_PCT
    print(f"{'PASS' if met else 'FAIL'} starting utilization: {start:.2f}%, "
          f"target {START_TARGET_PCT:.0f} +- {START_TOLERANCE_PCT:.0f}%")
    return 0 if met else 1


if __name__ == "__main__":
    try:
        status = main()
    except CannotRun as error:
        print(f"ERROR {error}")
        status = 2
    except Exception as error:
        print(f"ERROR {type(error).__name__}: {error}")
        status = 2
    sys.stdout.flush()
    sys.exit(status)
