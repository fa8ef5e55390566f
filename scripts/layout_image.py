"""Small picture of the routed GDS for the README: M4 to M7 and the cell outlines."""
import argparse

import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-text-font", "0")
view.set_config("cell-box-color", "#404040")
view.load_layout(args.gds, False)
view.max_hier()

# Layers by GDS number, with colour and stipple
view.clear_layers()
layers = [(40, 0x60c060, 5), (50, 0xe06060, 5), (60, 0x6080e0, 5), (70, 0x20b0b0, 9), (235, 0x404040, 1)]
for number, colour, pattern in layers:
    layer = lay.LayerPropertiesNode()
    layer.source = f"{number}/0"
    layer.fill_color = colour
    layer.frame_color = colour
    layer.dither_pattern = pattern
    layer.width = 1
    view.insert_layer(view.end_layers(), layer)

view.zoom_fit()
view.save_image(args.output, 960, 600)
print(f"picture of {args.gds} in {args.output}")
