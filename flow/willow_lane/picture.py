import os
import re

import pya

flow_home = os.environ["FLOW_HOME"]
build = os.environ["LANE_BUILD"]
platform = os.path.join(flow_home, "platforms", "asap7")

# The reader options come back as a copy, so they are set on a copy and put
# back whole.
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
lefdef.lef_files = [
    os.path.join(platform, "lef", name)
    for name in ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
                 "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_128x64.lef")
]
options.lefdef_config = lefdef

placed = pya.Layout()
placed.read(os.path.join(build, "detail_place.def"), options)
top = placed.top_cell()

# FLAT PICTURE
# Instance outlines are drawn flat, so that no cell names or frames clutter
# the view. Standard cells, SRAMs, M5 straps and signal pins get a layer each.
picture = pya.Layout()
picture.dbu = placed.dbu
canvas = picture.create_cell("willow_lane")
cells = picture.layer(1, 0)
srams = picture.layer(2, 0)
straps = picture.layer(3, 0)
pins = picture.layer(4, 0)
outline = picture.layer(5, 0)

# The SRAM abstracts come in without geometry, so their boxes are drawn from
# the LEF size at the placed origin.
with open(os.path.join(platform, "lef", "fakeregfile_128x64.lef")) as lef:
    width, height = (float(value) for value in re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", lef.read()).groups())
for instance in top.each_inst():
    if instance.cell.name.startswith("fakeregfile"):
        origin = instance.trans.disp
        box = pya.Box(0, 0, int(width / placed.dbu), int(height / placed.dbu))
        left = origin.x - box.width() if instance.trans.is_mirror() else origin.x
        canvas.shapes(srams).insert(box.moved(left, origin.y))
    else:
        canvas.shapes(cells).insert(instance.bbox())
for name, target in (("M5", straps), ("M4.PIN", pins)):
    index = placed.find_layer(pya.LayerInfo(name))
    if index is not None:
        canvas.shapes(target).insert(top.shapes(index))
canvas.shapes(outline).insert(top.bbox())

view = pya.LayoutView()
view.show_layout(picture, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for source, colour, dither in (("1/0", 0xb0b0b0, 0), ("2/0", 0x2060d0, 0), ("3/0", 0xd03030, 0),
                               ("4/0", 0x000000, 0), ("5/0", 0x000000, 1)):
    layer = pya.LayerPropertiesNode()
    layer.source = source
    layer.fill_color = 0xff000000 | colour
    layer.frame_color = 0xff000000 | colour
    layer.dither_pattern = dither
    view.insert_layer(view.end_layers(), layer)

view.max_hier()
view.zoom_fit()
view.save_image(os.environ["LANE_PICTURE"], 600, 1200)
