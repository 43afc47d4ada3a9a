import os
import pya

def_file = os.environ["IMAGE_DEF"]
lef_files = os.environ["IMAGE_LEFS"].split()
png_file = os.environ["IMAGE_PNG"]

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")

# Cell outlines show the placement, the top metals the grid. Signal layers stay hidden unless
# IMAGE_LAYERS names them (layer:colour pairs), as for a routed layout.
shown = {"OUTLINE": "#3060c0", "TopMetal2": "#e0a040", "Metal5": "#40a040"}
for entry in os.environ.get("IMAGE_LAYERS", "").split():
    name, colour = entry.split(":")
    shown[name] = colour
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    source = properties.source
    key = next((k for k in shown if source.startswith(k) and ".PIN" not in source and "LABEL" not in source), None)
    properties.visible = key is not None
    if key:
        properties.fill_color = int(shown[key][1:], 16)
        properties.frame_color = int(shown[key][1:], 16)
        properties.dither_pattern = 1 if key == "OUTLINE" else 1
        properties.transparent = key != "OUTLINE"
    layer.next()

view.zoom_fit()
view.save_image(png_file, 1200, 1200)
