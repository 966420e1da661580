# Routed-layout picture: signal layers, macro outlines and the TopMetal1 straps
import os
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = os.environ["IPP_LEFS"].split()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"

view = pya.LayoutView()
view.load_layout(os.environ["IPP_DEF"], options, True)
view.max_hier()

# Metal1 and the cells are left out, since at this scale they only darken
# the picture and make the file large.
colours = {
    "Metal2": 0x4060ff,
    "Metal3": 0x40c040,
    "Metal4": 0xe0a000,
    "Metal5": 0xc040c0,
    "TopMetal1": 0x808080,
}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source_name
    if name in colours:
        properties.visible = True
        properties.fill_color = colours[name]
        properties.frame_color = colours[name]
        properties.dither_pattern = 1
    elif name == "OUTLINE":
        properties.visible = True
    else:
        properties.visible = False
    view.set_layer_properties(layer, properties)
    layer.next()

view.set_config("background-color", "#000000")
view.zoom_fit()
view.save_image(os.environ["IPP_PNG"], 800, 500)
