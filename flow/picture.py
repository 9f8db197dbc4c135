# Placement picture: klayout -zz -r flow/picture.py -rd boxes=X.txt -rd out=X.png [-rd width=1200]

import pya

colors = {"die": 0xffffff, "macro": 0xc8c8c8, "sram": 0x8c8c9c, "keepout": 0xe8e0c0, "tap": 0x8aa060,
          "cell": 0x3a6fb0, "fenced": 0xd0602a, "station": 0xd0602a, "clock": 0x20a040, "htree": 0x109030, "marker": 0xe00000}
layout = pya.Layout()
top = layout.create_cell("placed")
index = {kind: layout.layer(number, 0) for number, kind in enumerate(colors, 1)}

with open(boxes) as file:
    for line in file:
        kind, *values = line.split()
        if kind == "dbu":
            layout.dbu = 1.0 / int(values[0])
        else:
            top.shapes(index[kind]).insert(pya.Box(*[int(value) for value in values]))

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.clear_layers()
for kind, color in colors.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{list(colors).index(kind) + 1}/0@1"
    node.fill_color = color
    node.frame_color = 0x202020 if kind in ("die", "macro") else color
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)

view.max_hier()
box = top.dbbox().enlarged(2.0, 2.0)
width = int(globals().get("width", "1200"))
view.save_image_with_options(out, width, int(width * box.height() / box.width()), 0, 1, 0, box, False)
