# Clock-tree picture from the shape list that clock_picture_boxes.py writes, rendered by KLayout
# klayout -zz -rd shapes=FILE -rd picture=FILE.png [-rd width=PIXELS] -r clock_picture.py
import pya

# Kinds in drawing order, later ones on top
boxes = {
    "die": 0x808080,
    "macro": 0x1a2a6c,
    "keepout": 0xff4040,
}
lines = {
    "tree_net": 0x9090a0,
    "gated_net": 0x30a0e0,
    "macro_net": 0xe03030,
}
cells = {
    "buffer": 0x202020,
    "gate": 0x20b040,
    "branch_buffer": 0xff00ff,
    "split_buffer": 0xffa000,
}
colours = {**boxes, **lines, **cells}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("clock_tree")
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(colours)}
# Flight lines a quarter of a micron wide, about one pixel at 1000 px across the die
line_width = 250
with open(shapes) as listing:
    for number, line in enumerate(listing, start=1):
        fields = line.split()
        if len(fields) != 5 or fields[0] not in colours:
            raise RuntimeError(f"{shapes} line {number} unreadable: {line.strip()}")
        kind = fields[0]
        x1, y1, x2, y2 = map(int, fields[1:])
        if kind in lines:
            points = [pya.Point(x1, y1), pya.Point(x2, y2)]
            top.shapes(layers[kind]).insert(pya.Path(points, line_width))
        else:
            top.shapes(layers[kind]).insert(pya.Box(x1, y1, x2, y2))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for index, (kind, colour) in enumerate(colours.items()):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{index}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    # die outline hollow, macros and keep-out hatched, the rest solid
    properties.dither_pattern = {"die": 1, "macro": 3, "keepout": 5}.get(kind, 0)
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
pixels = int(globals().get("width", 1000))
view.save_image(picture, pixels, pixels // 2)
