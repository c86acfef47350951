import os
import sys

import klayout.lay as lay

design = "vc_slice"
build_dir = os.environ.get("BUILD_DIR", "build/vc_slice")
gds_file = os.path.join(build_dir, "final", design + ".gds")
png_file = sys.argv[1] if len(sys.argv) > 1 else os.path.join(build_dir, "final", design + ".png")
layer_props = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout", "asap7.lyp")
if not os.path.isfile(gds_file):
    sys.exit(f"missing {gds_file}")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-text-font", "0")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.load_layout(gds_file, True)
view.load_layer_props(layer_props)
view.max_hier()

# signal wiring only, one solid colour a layer (cell layers and the grid on
# M8 and M9 would cover it)
colours = {20: 0x3060c0, 30: 0x30a050, 40: 0xd08020, 50: 0xc03030, 60: 0x8040a0, 70: 0x202020}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    if properties.source_layer in colours and properties.source_datatype == 0:
        properties.fill_color = colours[properties.source_layer]
        properties.frame_color = colours[properties.source_layer]
        properties.dither_pattern = 0
    else:
        properties.visible = False
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(png_file, 1600, 1000)
print(f"wrote {png_file}")
