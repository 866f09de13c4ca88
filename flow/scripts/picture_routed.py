import sys

import klayout.db as db
import klayout.lay as lay

gds_file, shapes_file, png_file = sys.argv[1], sys.argv[2], sys.argv[3]

layout = db.Layout()
layout.read(gds_file)
top = layout.top_cell()

# routing layers by GDS number, drawn from M2 up, and the supply layers above them
wires = [
    (20, 0x6a8fd0),
    (30, 0x58b07a),
    (40, 0xd0a040),
    (50, 0xc85050),
    (60, 0x9a6cc8),
    (70, 0x3aa8a8),
    (80, 0x909090),
    (90, 0x606060),
]

# macro outlines and the die from the database, in its units, and new cells where the shapes
# file marks them
outline = layout.layer(1000, 0)
marked = layout.layer(1001, 0)
with open(shapes_file) as stream:
    scale = 1.0
    for line in stream:
        fields = line.split()
        if fields[0] == "units":
            scale = 1.0 / (float(fields[1]) * layout.dbu)
            continue
        kind = fields[0]
        if kind == "new":
            x0, y0, x1, y1 = (int(round(int(value) * scale)) for value in fields[1:])
            # grown to half a micron each way, so that a single cell shows at this scale
            grow = int(round(0.5 / layout.dbu))
            top.shapes(marked).insert(db.Box(x0 - grow, y0 - grow, x1 + grow, y1 + grow))
        if kind in ("macro", "die"):
            x0, y0, x1, y1 = (int(round(int(value) * scale)) for value in fields[1:])
            # drawn as four thin edges, so that the wires inside stay visible
            edge = int(round(0.4 / layout.dbu))
            for box in (db.Box(x0, y0, x1, y0 + edge), db.Box(x0, y1 - edge, x1, y1),
                        db.Box(x0, y0, x0 + edge, y1), db.Box(x1 - edge, y0, x1, y1)):
                top.shapes(outline).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
for number, color in wires:
    props = lay.LayerProperties()
    props.source = "%d/0@%d" % (number, index + 1)
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 1 if number >= 80 else 0
    props.transparent = number >= 80
    view.insert_layer(view.end_layers(), props)
props = lay.LayerProperties()
props.source = "1001/0@%d" % (index + 1)
props.fill_color = 0xff00ff
props.frame_color = 0xff00ff
props.dither_pattern = 0
view.insert_layer(view.end_layers(), props)
props = lay.LayerProperties()
props.source = "1000/0@%d" % (index + 1)
props.fill_color = 0x000000
props.frame_color = 0x000000
props.dither_pattern = 0
view.insert_layer(view.end_layers(), props)

# the top cell holds the routing; the cells below it are left as frames
view.max_hier_levels = 1
view.zoom_fit()
view.save_image(png_file, 1280, 800)
