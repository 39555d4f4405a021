import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
srams = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")

with open(def_file) as handle:
    masters = sorted(set(re.findall(r"\s(RM_IHPSG13_\w+)", handle.read())))

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
config.map_file = os.path.join(platform, "sg13g2.map")
config.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")] + [
    os.path.join(srams, name + ".lef") for name in masters
]

layout = db.Layout()
layout.read(def_file, options)

view = lay.LayoutView()
view.show_layout(layout, False)
view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1800, 1200)
print(f"wrote {png_file}")
