# Picture of the routed GDS: metal 3 to 7 drawn solid, everything else hidden.
# klayout -zz -rd gds=FILE.gds -rd picture=FILE.png [-rd width=PIXELS] -r layout_picture.py
import pya

# GDS layer: colour
metals = {30: 0x2080ff, 40: 0x20c060, 50: 0xff9020, 60: 0xc040c0, 70: 0xe03030}

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.load_layout(gds, False)
view.clear_layers()
for layer, colour in metals.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
pixels = int(globals().get("width", 2000))
view.save_image(picture, pixels, pixels // 2)
