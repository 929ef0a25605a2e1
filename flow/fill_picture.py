# ------------------------------------------------------------------
# fill_picture.py: one metal layer of the final GDS with its fill
# ------------------------------------------------------------------
#
# klayout -zz -r flow/fill_picture.py -rd gds=FILE -rd png=FILE
#     -rd layer=NUMBER -rd width=PIXELS
#
# Draws the layer's drawn shapes (datatype 0) in grey and its fill
# (datatype 22) in orange over the whole outline, so that the picture
# shows where the fill reaches and where the wiring leaves no room.

import pya

gds = gds  # noqa: F821, given with -rd
png = png  # noqa: F821
layer = int(layer)  # noqa: F821
width = int(width)  # noqa: F821

view = pya.LayoutView()
view.load_layout(gds, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")

view.clear_layers()
for datatype, colour in ((0, 0x808080), (22, 0xff8000)):
    node = pya.LayerPropertiesNode()
    node.source = f"{layer}/{datatype}@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    node.width = 0
    view.insert_layer(view.end_layers(), node)

# A frame around the outline, from the top cell's bounding box
view.zoom_fit()
box = view.active_cellview().layout().top_cell().dbbox()
height = int(width * box.height() / box.width())
view.save_image(png, width, height)
print(f"fill_picture: wrote {png}, layer {layer}, {width} x {height}")
