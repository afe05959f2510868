# Placement picture from the box list that the placement stage writes, rendered by KLayout.
# klayout -zz -rd boxes=FILE -rd picture=FILE.png [-rd width=PIXELS] -r picture.py
import pya

colours = {
    "die": 0x808080,
    "keepout": 0xff4040,
    "macro": 0x1a2a6c,
    "flop": 0xffc000,
    "cell": 0x30c050,
    "tap": 0x707070,
    "lane0": 0x30a0e0,
    "lane1": 0xf08030,
    "spare": 0x000000,
    "spare_taken": 0xe0008a,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("tansy_ecc")
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(colours)}
with open(boxes) as listing:
    for line in listing:
        kind, *corners = line.split()
        top.shapes(layers[kind]).insert(pya.Box(*map(int, corners)))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.show_layout(layout, False)
view.clear_layers()
for index, (kind, colour) in enumerate(colours.items()):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{index}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    # die outline hollow, keep-out hatched, the rest solid
    properties.dither_pattern = {"die": 1, "keepout": 5}.get(kind, 0)
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
pixels = int(globals().get("width", 2000))
view.save_image(picture, pixels, pixels // 2)
