# klayout -zz -rd GDS=... -rd OUT=... -rd WIDTH=... -r scripts/layout_gds_png.py
import pya

layers = {
    (100, 0): "#b0b0b0",
    (20, 0): "#4f7fd0",
    (30, 0): "#d05050",
    (40, 0): "#40a040",
    (50, 0): "#c09020",
}

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(GDS, True)
layout = view.cellview(index).layout()

view.clear_layers()
for (layer, datatype), color in layers.items():
    props = pya.LayerPropertiesNode()
    props.source = "%d/%d@%d" % (layer, datatype, index + 1)
    props.fill_color = int(color[1:], 16)
    props.frame_color = int(color[1:], 16)
    props.dither_pattern = 1
    view.insert_layer(view.end_layers(), props)

view.max_hier()
view.zoom_fit()
box = layout.top_cell().dbbox()
width = int(WIDTH)
height = max(120, int(width * box.height() / box.width()))
view.save_image(OUT, width, height)
