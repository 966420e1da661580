# Placed-layout picture: cell and macro outlines with the TopMetal1 straps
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

shown = ("OUTLINE", "TopMetal1")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = properties.source_name in shown or any(
        properties.source.startswith(name) for name in shown)
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(os.environ["IPP_PNG"], 1000, 640)
