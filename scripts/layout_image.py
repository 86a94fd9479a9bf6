import os
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = os.environ["IMAGE_LEF_FILES"].split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.produce_special_routing = False

view = pya.LayoutView()
view.load_layout(os.environ["IMAGE_DEF"], options, True)
view.max_hier()

# placed: cells (M1), macros (their M4 blockage) and the M5 pins, without
# the supply grid. routed: the signal wires on M2 to M7 as well.
colours = {"M1": 0x909090, "M4": 0xe08020, "M5.PIN": 0xff4040}
if os.environ.get("IMAGE_STYLE") == "routed":
    options.lefdef_config.produce_special_routing = False
    colours = {"M2": 0x4060c0, "M3": 0x40a060, "M4": 0xe08020, "M5": 0xc04040, "M6": 0xa040c0, "M7": 0x40c0c0,
               "M5.PIN": 0xff4040}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source.split()[0]
    properties.visible = name in colours
    if name in colours:
        properties.fill_color = colours[name]
        properties.frame_color = colours[name]
        properties.dither_pattern = 0
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(os.environ["IMAGE_FILE"], 3000, 560)
