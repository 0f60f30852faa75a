# ----------------------------------------------------------------------------
# image.py : layout picture from an instance box list
# ----------------------------------------------------------------------------
# Usage: klayout -zz -r flow/image.py -rd boxes=X.txt -rd png=X.png
# Each line of the list holds: group x0 y0 x1 y1 (um). The first line is the die.

import klayout.db as db
import klayout.lay as lay

palette = [0x1F77B4, 0xFF7F0E, 0x2CA02C, 0xD62728, 0x9467BD, 0x8C564B,
           0xE377C2, 0x7F7F7F, 0xBCBD22, 0x17BECF]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}

with open(boxes) as source:
    for line in source:
        group, *corners = line.split()
        if group not in layers:
            layers[group] = layout.layer(len(layers) + 1, 0, group)
        box = db.DBox(*[float(value) for value in corners])
        top.shapes(layers[group]).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.max_hier()

node = view.begin_layers()
while not node.at_end():
    properties = node.current().dup()
    name = properties.source.split()[0]
    if name == "die":
        properties.dither_pattern = 1
        properties.frame_color = 0x000000
    elif name == "macro":
        properties.dither_pattern = 0
        properties.fill_color = 0x404040
        properties.frame_color = 0x000000
    else:
        number = int(properties.source.split()[1].split("/")[0])
        color = palette[(number - 1) % len(palette)]
        properties.dither_pattern = 0
        properties.fill_color = color
        properties.frame_color = color
    view.set_layer_properties(node, properties)
    node.next()

view.zoom_fit()
view.save_image(png, 1400, 1000)
