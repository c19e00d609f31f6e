#!/usr/bin/env python3
"""Layers of the GDS that differ between two builds of the block.

A report for the chip, not a check: it names the GDS layers in which a
metal-only change differs from its base, so that the integration notes can
say which masks change. The sign-off's frozen check judges the change.

Both files come from the flow's def2stream, where the top cell holds the
routing shapes and one instance per cell and per via. Shapes of the top cell
are compared per layer; instances are compared by cell and transformation,
and an instance of a via cell counts on every layer that the via cell draws.
Library cells and macros are named apart, since a change of those would touch
the base layers.

Usage: $PYTHON_EXE tools/gds_layers.py --base BASE.gds --new NEW.gds [--out FILE]
Exit 0 with the report, 2 if a file cannot be read.
"""
import argparse
import collections
import sys

import klayout.db as db

# GDS layer and datatype of the kit's drawing layers (the platform's
# sg13g2.map); anything else is printed by number.
NAMES = {
    (8, 0): "Metal1", (8, 2): "Metal1 pin", (8, 25): "Metal1 text",
    (19, 0): "Via1",
    (10, 0): "Metal2", (10, 2): "Metal2 pin", (10, 25): "Metal2 text",
    (29, 0): "Via2",
    (30, 0): "Metal3", (30, 2): "Metal3 pin", (30, 25): "Metal3 text",
    (49, 0): "Via3",
    (50, 0): "Metal4", (50, 2): "Metal4 pin", (50, 25): "Metal4 text",
    (66, 0): "Via4",
    (67, 0): "Metal5", (67, 2): "Metal5 pin", (67, 25): "Metal5 text",
    (125, 0): "TopVia1",
    (126, 0): "TopMetal1", (126, 2): "TopMetal1 pin", (126, 25): "TopMetal1 text",
    (133, 0): "TopVia2",
    (134, 0): "TopMetal2",
    (189, 4): "prBoundary",
}


def layer_name(key):
    return NAMES.get(key, f"{key[0]}/{key[1]}")


def load(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        print(f"CANNOT read {path}: {error}")
        sys.exit(2)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"CANNOT use {path}: {len(tops)} top cells")
        sys.exit(2)
    return layout, tops[0]


def top_shapes(layout, top):
    """{(layer, datatype): Counter of the top cell's shapes as text}"""
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        found = collections.Counter(str(shape) for shape in top.shapes(index).each())
        if found:
            shapes[(info.layer, info.datatype)] = found
    return shapes


def instances(layout, top):
    """Counter of (cell, transformation) for every instance of the top cell"""
    found = collections.Counter()
    for inst in top.each_inst():
        name = layout.cell(inst.cell_index).name
        if inst.is_regular_array():
            found[(name, f"{inst.trans} array {inst.a} {inst.b} {inst.na} {inst.nb}")] += 1
        else:
            found[(name, str(inst.trans))] += 1
    return found


def cell_layers(layout, name):
    """Layers that a cell draws, through its whole hierarchy"""
    cell = layout.cell(name)
    keys = set()
    for index in layout.layer_indexes():
        if not cell.bbox_per_layer(index).empty():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    return keys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--out")
    args = parser.parse_args()

    base_layout, base_top = load(args.base)
    new_layout, new_top = load(args.new)

    added = collections.Counter()
    removed = collections.Counter()
    base_shapes = top_shapes(base_layout, base_top)
    new_shapes = top_shapes(new_layout, new_top)
    for key in set(base_shapes) | set(new_shapes):
        before = base_shapes.get(key, collections.Counter())
        after = new_shapes.get(key, collections.Counter())
        added[key] += sum((after - before).values())
        removed[key] += sum((before - after).values())

    # Layers that each via cell draws, once for each layout
    via_layers = [{cell.name: cell_layers(layout, cell.name) for cell in layout.each_cell()
                   if cell.name.startswith("VIA")} for layout in (base_layout, new_layout)]

    base_insts = instances(base_layout, base_top)
    new_insts = instances(new_layout, new_top)
    via_added = collections.Counter()
    via_removed = collections.Counter()
    cells_changed = collections.Counter()
    for difference, vias, layers, target in ((new_insts - base_insts, via_added, via_layers[1], added),
                                             (base_insts - new_insts, via_removed, via_layers[0], removed)):
        for (name, trans), count in difference.items():
            if name in layers:
                vias[name] += count
                for key in layers[name]:
                    target[key] += count
            else:
                cells_changed[name] += count

    # Every layer that a via cell draws is listed, changed or not
    via_keys = set().union(*(keys for layers in via_layers for keys in layers.values()))

    lines = [f"base: {args.base}", f"new:  {args.new}",
             "layer                 shapes added  shapes removed"]
    keys = sorted(set(added) | set(removed) | set(base_shapes) | set(new_shapes) | via_keys, key=lambda k: (k[0], k[1]))
    for key in keys:
        state = "differs" if added[key] or removed[key] else "same"
        lines.append(f"{layer_name(key):20s} {added[key]:14d} {removed[key]:15d}  {state}")
    lines.append(f"instances of library cells and macros added or removed: {sum(cells_changed.values())}"
                 + (f" ({', '.join(sorted(cells_changed))})" if cells_changed else ""))
    lines.append(f"via instances added: {sum(via_added.values())}, removed: {sum(via_removed.values())}")
    lines.append("layers that differ: " + (", ".join(layer_name(k) for k in keys if added[k] or removed[k]) or "none"))
    text = "\n".join(lines)
    print(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
