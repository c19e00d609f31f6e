import json
import os

import pya

with open(shapes) as handle:
    data = json.load(handle)

# layer order is drawing order; fill, frame, stipple
STYLE = [
    ("TopMetal1", 0xf0b0b0, 0xf0b0b0, 0),
    ("Metal5", 0xe8d8a0, 0xe8d8a0, 0),
    ("halo", 0xffffff, 0x8080ff, 1),
    ("blockage", 0xffd0d0, 0xff4040, 5),
    ("cell", 0x6080c0, 0x6080c0, 0),
    ("scan", 0x30a030, 0x30a030, 0),
    ("clock", 0xe08000, 0xe08000, 0),
    ("spare", 0xc000c0, 0xc000c0, 0),
    ("spare_used", 0x000000, 0x000000, 0),
    ("macro", 0xa0a0a0, 0x202020, 0),
    ("pin", 0xd00000, 0xd00000, 0),
    ("core", 0xffffff, 0x000000, 1),
    ("die", 0xffffff, 0x000000, 1),
]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
indexes = {}
for number, (name, fill, frame, stipple) in enumerate(STYLE):
    index = layout.layer(number + 1, 0, name)
    indexes[name] = index
    for x0, y0, x1, y1 in data.get(name, []):
        top.shapes(index).insert(pya.DBox(x0, y0, x1, y1))

# The view takes its layout from a file; a scratch copy sits beside the image.
scratch = image + ".gds"
layout.write(scratch)
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(scratch, True)
view.max_hier()
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current().dup()
    name, fill, frame, stipple = STYLE[properties.source_layer - 1]
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = stipple
    view.set_layer_properties(iterator, properties)
    iterator.next()
view.zoom_fit()
view.save_image(image, 2400, 1560)
os.remove(scratch)
