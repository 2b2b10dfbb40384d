import os

import pya

layout = pya.Layout()
layout.dbu = 0.001
canvas = layout.create_cell("picture")
colors = {"cell": 0x9aa8b8, "M3": 0xb0c890, "M4": 0xe0b060, "M5": 0x80b0e0, "M6": 0xc090d0, "M7": 0xe07070,
          "sram": 0x2f4f7f, "pin": 0xd02020, "die": 0x404040}
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(colors, 1)}

# ROUTED WIRES
# With a GDS, the top cell's own signal wires on M3 to M7 are drawn over the cells, in the boxes' database
# units. Supply straps are left out by width (all are 0.12 um or wider), and cell internals stay out.
if os.environ.get("PICTURE_GDS"):
    routed = pya.Layout()
    routed.read(os.environ["PICTURE_GDS"])
    top = routed.top_cell()
    scale = routed.dbu * float(os.environ["PICTURE_DBU"])
    for name, number in (("M3", 30), ("M4", 40), ("M5", 50), ("M6", 60), ("M7", 70)):
        index = routed.find_layer(number, 0)
        if index is None:
            raise SystemExit(f"picture: no {name} in {os.environ['PICTURE_GDS']}")
        for shape in top.shapes(index).each():
            box = shape.bbox()
            if min(box.width(), box.height()) * routed.dbu < 0.1:
                canvas.shapes(layers[name]).insert(box.transformed(pya.ICplxTrans(scale)))

for line in open(os.environ["PICTURE_BOXES"]):
    kind, *corners = line.split()
    box = pya.Box(*map(int, corners[:4]))
    if kind == "die":
        points = [box.p1, pya.Point(box.left, box.top), box.p2, pya.Point(box.right, box.bottom), box.p1]
        canvas.shapes(layers[kind]).insert(pya.Path(points, 300))
    elif kind == "pin":
        canvas.shapes(layers[kind]).insert(box.enlarged(800))
    else:
        canvas.shapes(layers[kind]).insert(box)

view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for kind, color in colors.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{list(colors).index(kind) + 1}/0@0"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(os.environ["PICTURE"], 800, 512)
