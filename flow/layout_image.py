import glob
import os

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/sky130hd/lef/"
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [platform + "sky130_fd_sc_hd.tlef", platform + "sky130_fd_sc_hd_merged.lef"]
lefdef.lef_files += [os.path.abspath(path) for path in sorted(glob.glob("build/setup/sram/*.lef"))]
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.produce_placement_blockages = True
lefdef.placement_blockage_layer = "PLACEMENT_BLK"
lefdef.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(layout, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# placed: cell outlines, macro pins and channel blockages only, so that the placement density
# shows; routed: the signal layers over the macro outlines
if globals().get("content", "placed") == "routed":
    shown = {"met1": 0x30a030, "met2": 0xd04040, "met3": 0x4060e0, "met4": 0xc0a020}
    lefdef.produce_cell_outlines = False
    lefdef.produce_special_routing = False
else:
    shown = {"OUTLINE": 0x303030, "PLACEMENT_BLK": 0xe08000, "met4.PIN": 0x2060d0, "met3.PIN": 0x2060d0}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source_name if properties.source_name else properties.name
    key = name if name in shown else next((key for key in shown if name.startswith(key + ".")), None)
    if globals().get("content", "placed") == "routed":
        key = name if name in shown else None
    properties.visible = key is not None
    if key is not None:
        properties.fill_color = shown[key]
        properties.frame_color = shown[key]
        properties.dither_pattern = 1
        properties.width = 1
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(image, 1200, 620)
