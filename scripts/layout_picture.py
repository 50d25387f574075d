"""Render a routed GDS to a PNG: M2 to M9 in their own colours, cells as outlines."""
import sys

import pya

gds, png, width, height = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])

# GDS layers of the platform's layer map; only the routing layers are shown.
LAYERS = {
    "M2": (20, "#3070ff"), "M3": (30, "#30c030"), "M4": (40, "#e08020"), "M5": (50, "#c030c0"),
    "M6": (60, "#20c0c0"), "M7": (70, "#c0c020"), "M8": (80, "#808080"), "M9": (90, "#404040"),
}

view = pya.LayoutView()
view.load_layout(gds, True)
view.max_hier()
view.clear_layers()
for name, (layer, colour) in LAYERS.items():
    props = pya.LayerPropertiesNode()
    props.source = f"{layer}/0"
    props.name = name
    props.fill_color = int(colour[1:], 16)
    props.frame_color = int(colour[1:], 16)
    props.dither_pattern = 1
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(png, width, height)
print(f"wrote {png}")
