import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, image_file = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# LAYOUT
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.instance_property_name = 1
config.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef")]
config.lef_files = config.lef_files + [os.path.abspath("build/willow_top/views/willow_lane.lef")]
options.lefdef_config = config

placed = db.Layout()
placed.read(def_file, options)
top = placed.top_cell()

# The abstracts come in without geometry, so each outline is drawn from the
# LEF size at the placed transformation.
sizes = {}
for lef in options.lefdef_config.lef_files:
    with open(lef) as text:
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+(\S+)\s+BY\s+(\S+)", text.read(), re.S):
            sizes[name] = db.Box(0, 0, round(float(width) / placed.dbu), round(float(height) / placed.dbu))

# FLAT PICTURE
# Each instance becomes its outline on a layer for its group: lanes, tap
# capture and retiming, lane sums and selection, decision port, the rest.
picture = db.Layout()
picture.dbu = placed.dbu
canvas = picture.create_cell("willow_top")
groups = [
    ("willow_lane", 0xb8c8e8),
    ("u_tap_capture.", 0xd04040),
    ("u_lane_sum.", 0x30a030),
    ("u_best_select.", 0x30a030),
    ("u_dec_port.", 0xe08020),
    ("", 0x808080),
]
layers = [picture.layer(number, 0) for number in range(len(groups))]
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA"):
        continue
    component = str(instance.property(1) or "")
    for index, (prefix, colour) in enumerate(groups):
        if name == prefix or (prefix and component.startswith(prefix)) or not prefix:
            canvas.shapes(layers[index]).insert(sizes[name].transformed(instance.trans))
            break
outline = picture.layer(len(groups), 0)
canvas.shapes(outline).insert(top.bbox())  # the die, from the supply wires that reach its edges

view = lay.LayoutView()
view.show_layout(picture, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for index, (prefix, colour) in enumerate(groups + [("die", 0x000000)]):
    node = lay.LayerPropertiesNode()
    node.source = f"{index}/0"
    node.fill_color = 0xff000000 | colour
    node.frame_color = 0xff000000 | colour
    node.dither_pattern = 1 if prefix == "die" else 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(image_file, 400, 1300)
