import json
import os
import sys

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# A metal-only change lists the spares that it used beside its database
# (flow/eco_spares.tcl); they are drawn apart from the free ones.
used_list = os.path.join(os.path.dirname(os.path.abspath(sys.argv[1])), "spares_used.json")
used = set()
if os.path.exists(used_list):
    with open(used_list) as handle:
        used = set(json.load(handle))


def um(box):
    return [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]


shapes = {"die": [um(block.getDieArea())], "core": [um(block.getCoreArea())],
          "macro": [], "halo": [], "blockage": [], "cell": [], "scan": [], "clock": [], "spare": [], "spare_used": [], "pin": [],
          "TopMetal1": [], "Metal5": []}
for inst in block.getInsts():
    box = inst.getBBox()
    master = inst.getMaster()
    if master.isBlock():
        shapes["macro"].append(um(box))
        halo = inst.getHalo()
        if halo is not None:
            shapes["halo"].append([(box.xMin() - halo.xMin()) / dbu, (box.yMin() - halo.yMin()) / dbu,
                                   (box.xMax() + halo.xMax()) / dbu, (box.yMax() + halo.yMax()) / dbu])
    elif inst.isPlaced() and not master.getName().startswith("sg13g2_fill"):
        kind = "scan" if master.findMTerm("SCE") is not None else "cell"
        if inst.getName().startswith("clkbuf") or inst.getName().startswith("u_clock_ctrl"):
            kind = "clock"
        if inst.getName().startswith("spare_"):
            # drawn larger, so that a group shows at the picture's scale
            x0, y0, x1, y1 = um(box)
            kind = "spare_used" if inst.getName() in used else "spare"
            grow = 8 if kind == "spare_used" else 4
            shapes[kind].append([x0 - grow, y0 - grow, x1 + grow, y1 + grow])
            continue
        shapes[kind].append(um(box))
for blockage in block.getBlockages():
    shapes["blockage"].append(um(blockage.getBBox()))
for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            x0, y0, x1, y1 = um(box)
            shapes["pin"].append([x0 - 2, y0 - 2, x1 + 2, y1 + 2])
for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia() and box.getTechLayer().getName() in ("TopMetal1", "Metal5"):
                shapes[box.getTechLayer().getName()].append(um(box))

with open(sys.argv[2], "w") as handle:
    json.dump(shapes, handle)
