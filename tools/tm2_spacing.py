#!/usr/bin/env python3
import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# TM2.bR
SPACE_UM = 5.0
WIDE_UM = 5.0          # a line counts as wide when it is wider than this
RUN_UM = 50.0          # and the parallel run must be longer than this

LAYER_NAME = "TopMetal2.drawing"


class CannotRun(Exception):
    pass


def kit_layer_map():
    return os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")


def layer_of(name, layer_map=None):
    """GDS layer and datatype of a named layer, from the kit's layer properties."""
    path = layer_map or kit_layer_map()
    if not os.path.isfile(path):
        raise CannotRun(f"no layer map {path}")
    found = []
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        if (entry.findtext("name") or "").strip() != name:
            continue
        match = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if not match:
            raise CannotRun(f"{path}: unparsed source for {name}")
        found.append((int(match.group(1)), int(match.group(2))))
    if len(set(found)) != 1:
        raise CannotRun(f"{path}: {len(found)} entries for {name}")
    return found[0]


def edge_key(edge_pair):
    first = (edge_pair.first.p1.x, edge_pair.first.p1.y, edge_pair.first.p2.x, edge_pair.first.p2.y)
    second = (edge_pair.second.p1.x, edge_pair.second.p1.y, edge_pair.second.p2.x, edge_pair.second.p2.y)
    return tuple(sorted((tuple(sorted([first[:2], first[2:]])), tuple(sorted([second[:2], second[2:]])))))


def run_length(edge_pair):
    # Overlap of the two edges, measured along the first one
    first = edge_pair.first
    second = edge_pair.second
    dx = first.p2.x - first.p1.x
    dy = first.p2.y - first.p1.y
    length = (dx * dx + dy * dy) ** 0.5
    if length == 0:
        return 0.0
    along = [((point.x - first.p1.x) * dx + (point.y - first.p1.y) * dy) / length
             for point in (second.p1, second.p2)]
    return max(0.0, min(length, max(along)) - max(0.0, min(along)))


def check(gds, layer_map):
    layer, datatype = layer_of(LAYER_NAME, layer_map)
    if not os.path.isfile(gds):
        raise CannotRun(f"no GDS {gds}")
    layout = db.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CannotRun(f"{gds}: {len(tops)} top cells, expected one")
    top = tops[0]
    dbu = layout.dbu

    index = layout.find_layer(layer, datatype)
    shapes = 0
    region = db.Region()
    if index is not None:
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            if iterator.shape().is_polygon() or iterator.shape().is_box() or iterator.shape().is_path():
                shapes += 1
            iterator.next()
        region = db.Region(top.begin_shapes_rec(index))
    merged = region.merged()

    # Opening by half the width keeps only the parts wider than WIDE_UM,
    # as the kit's own deck derives the wide lines.
    half = int(round(WIDE_UM / 2 / dbu))
    wide = merged.sized(-half).sized(half)

    space = int(round(SPACE_UM / dbu))
    run = int(round(RUN_UM / dbu)) + 1
    # Shielding is off because the wide lines coincide with the lines that they
    # are measured against, which would hide every pair.
    markers = merged.separation_check(wide, space, min_projection=run, shielded=False)

    # Each pair of wide lines is found from both sides
    violations = {}
    for edge_pair in markers.each():
        violations.setdefault(edge_key(edge_pair), edge_pair)

    print(f"GDS {gds}, top cell {top.name}")
    print(f"TopMetal2 drawing {layer}/{datatype}, TM2.bR: space {SPACE_UM:g} um where a line is wider "
          f"than {WIDE_UM:g} um and the run is over {RUN_UM:g} um")
    header = ("shapes", "merged polygons", "wide polygons", "violations")
    values = (str(shapes), str(merged.count()), str(wide.count()), str(len(violations)))
    widths = [max(len(a), len(b)) for a, b in zip(header, values)]
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print("  ".join(text.ljust(width) for text, width in zip(values, widths)).rstrip())

    for edge_pair in sorted(violations.values(), key=lambda pair: (pair.bbox().left, pair.bbox().bottom)):
        box = edge_pair.bbox()
        print(f"FAIL TM2.bR at ({box.center().x * dbu:.3f}, {box.center().y * dbu:.3f}): "
              f"space {edge_pair.distance() * dbu:.3f} um over {run_length(edge_pair) * dbu:.3f} um, "
              f"box {box.left * dbu:.3f} {box.bottom * dbu:.3f} {box.right * dbu:.3f} {box.top * dbu:.3f}")
    if violations:
        print(f"{len(violations)} violations of TM2.bR")
        return 1
    print(f"PASS TM2.bR: {shapes} TopMetal2 shapes, none too close")
    return 0


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 wide-line spacing (TM2.bR) on a GDS.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layer-map", help="KLayout layer properties; default: the kit's")
    args = parser.parse_args()
    return check(args.gds, args.layer_map)


if __name__ == "__main__":
    try:
        status = main()
    except CannotRun as error:
        print(f"ERROR {error}")
        status = 2
    except Exception as error:
        print(f"ERROR {type(error).__name__}: {error}")
        status = 2
    sys.exit(status)
