import sys

import klayout.db as db
import klayout.lay as lay

shapes_file, png_file = sys.argv[1], sys.argv[2]

# drawing order and colours
styles = [
    ("core", 0xf4f4f4, 0),
    ("cell", 0xa8b4c8, 0),
    ("register", 0x4f7f4f, 0),
    ("keepout", 0xe08030, 9),
    ("macro", 0x2c5a8c, 0),
    ("new", 0xff00ff, 0),
    ("pin", 0xc00000, 0),
    ("die", 0x000000, 1),
]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("ring_fetcher")
layers = {name: layout.layer(index, 0) for index, (name, _, _) in enumerate(styles)}
with open(shapes_file) as stream:
    for line in stream:
        if line.startswith("units"):
            continue
        kind, x0, y0, x1, y1 = line.split()
        # pins and new cells are widened so that they show at this scale
        grow = 300 if kind in ("pin", "new") else 0
        top.shapes(layers[kind]).insert(db.Box(int(x0) - grow, int(y0) - grow, int(x1) + grow, int(y1) + grow))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
for name, color, dither in styles:
    props = lay.LayerProperties()
    props.source = "%d/0@%d" % (styles.index((name, color, dither)), index + 1)
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = dither
    props.width = 1
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1280, 800)
