# ============================================================================
# placed_image.py : PNG of a placed or routed DEF with KLayout
# ============================================================================

import pya

lefs   = lefs.split()
width  = int(width)

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True

view = pya.LayoutView()
view.load_layout(layout, options, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()

# Cell outlines and pins, every supply strap above M7, signal layers off,
# unless -rd layers="..." names the layers to show
try:
    shown = set(layers.split())
except NameError:
    shown = {"OUTLINE", "M8", "M9"}
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    name = props.source_name if props.source_name else props.name
    visible = any(name.startswith(key) for key in shown) or "PIN" in name.upper()
    props.visible = visible
    view.set_layer_properties(layer, props)
    layer.next()

view.zoom_fit()
view.save_image(image, width, width)
