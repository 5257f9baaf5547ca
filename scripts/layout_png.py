# klayout -zz -rd BOXES=... -rd OUT=... -r scripts/layout_png.py
import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(["die", "cell", "flop", "macro", "pin"], 1)}
with open(BOXES) as boxes:
    for line in boxes:
        kind, *numbers = line.split()
        x0, y0, x1, y1 = (float(number) for number in numbers)
        top.shapes(layers[kind]).insert(pya.DBox(x0, y0, max(x1, x0 + 0.5), max(y1, y0 + 0.5)))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
styles = {"die": ("#000000", 1), "cell": ("#7fa7d9", 0), "flop": ("#d97f3f", 0), "macro": ("#4a8a4a", 1), "pin": ("#d0302a", 0)}
for kind in ["die", "cell", "flop", "macro", "pin"]:
    props = pya.LayerPropertiesNode()
    props.source = "%d/0@%d" % (list(styles).index(kind) + 1, index + 1)
    color = int(styles[kind][0][1:], 16)
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 1 if kind == "macro" else 0
    props.width = styles[kind][1]
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.max_hier()
view.set_config("cell-box-visible", "false")
view.zoom_fit()
box = layout.top_cell().dbbox()
width = int(globals().get("WIDTH", "900"))
height = max(120, int(width * box.height() / box.width()))
view.save_image(OUT, width, height)
