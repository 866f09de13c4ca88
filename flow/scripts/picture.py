import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# The DEF is read with the kit's LEFs from where they lie.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
) + [os.path.join(platform, "lef", name) for name in ("fakeram7_64x256.lef", "fakeram7_128x64.lef")]
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"

view = lay.LayoutView()
view.set_config("text-visible", "false")
view.set_config("cell-box-text-font", "0")
view.load_layout(def_file, options, True)
view.max_hier()

# cell and macro outlines, keep-outs and pins
shown = ("OUTLINE", "PLACEMENT_BLK", "M4.PIN", "M5.PIN")
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    props.visible = props.source.split()[0] in shown
    props.dither_pattern = 1
    view.set_layer_properties(layer, props)
    layer.next()

view.zoom_fit()
view.save_image(png_file, 1600, 1000)
