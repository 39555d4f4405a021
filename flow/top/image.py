"""Layout picture of the placed top: image.py PLACED.def OUT.png MACRO.lef..."""
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
macro_lefs = [os.path.abspath(name) for name in sys.argv[3:]]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
config.produce_labels = False
config.produce_lef_labels = False
config.produce_cell_outlines = True
config.produce_obstructions = True
config.map_file = os.path.join(platform, "sg13g2.map")
config.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")] + macro_lefs

layout = db.Layout()
layout.read(def_file, options)

# macro outlines on a layer of their own, from the abstracts' sizes and the DEF's placements, since the
# abstracts carry no drawn layout
sizes = {}
for name in macro_lefs:
    with open(name) as handle:
        for macro, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read(), re.S):
            sizes[macro] = (float(width), float(height))
with open(def_file) as handle:
    placed = re.findall(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", handle.read())
outlines = layout.layer(255, 0)
top = layout.top_cell()
for instance, master, x, y, orientation in placed:
    if master in sizes:
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        top.shapes(outlines).insert(db.DBox(int(x) / 1000, int(y) / 1000, int(x) / 1000 + width, int(y) / 1000 + height))

view = lay.LayoutView()
view.show_layout(layout, False)
view.load_layer_props(os.path.join(platform, "sg13g2.lyp"), True)
# the top metals carry only the grid and would hide the placement under them
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    if properties.source_layer in (125, 126, 133, 134):
        properties.visible = False
    if properties.source_layer == 255:
        properties.fill_color = 0xff3060a0
        properties.frame_color = 0xffffffff
        properties.width = 2
        properties.dither_pattern = 2
    view.set_layer_properties(layer, properties)
    layer.next()
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "true")
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1600, 1240)
print(f"wrote {png_file}")
