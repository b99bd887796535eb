# ----------------------------------------------------------------------------
# picture.py  small PNG from picture.tcl boxes, for klayout -zz
# ----------------------------------------------------------------------------

import pya

# kind: layer, fill, frame, dither (0 solid, 1 hollow)
STYLE = {
    "die":   (1, 0xffffff, 0x000000, 1),
    "macro": (2, 0xb0b0b0, 0x404040, 0),
    "tap":   (3, 0xc0c0c0, 0xc0c0c0, 0),
    "logic": (4, 0x3070d0, 0x3070d0, 0),
    "flop":  (5, 0xe07020, 0xe07020, 0),
    "pin":   (6, 0xd00000, 0xd00000, 0),
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(number, 0) for kind, (number, *_) in STYLE.items()}
with open(boxes_file) as handle:
    for line in handle:
        kind, *numbers = line.split()
        x0, y0, x1, y1 = (float(n) for n in numbers)
        if kind == "pin":
            y1 = max(y1, y0 + 1.0)
        top.shapes(layers[kind]).insert(pya.DBox(x0, y0, x1, y1))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
view.clear_layers()
for kind, (number, fill, frame, dither) in STYLE.items():
    props = pya.LayerPropertiesNode()
    props.source = f"{number}/0@{index + 1}"
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = dither
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, int(width), int(height))
