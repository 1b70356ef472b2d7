import os
import sys

import klayout.db as db
import klayout.lay as lay

definition, image = sys.argv[1], sys.argv[2]
lefs = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.produce_fills = False
options.lefdef_config.macro_resolution_mode = 1

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(definition, options, True)
view.max_hier()

# Cell and macro outlines, or the layers named in SHOW_LAYERS (for a routed design, whose fill covers the core)
shown = set(os.environ.get("SHOW_LAYERS", "OUTLINE").split())
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source.split("/")[0].split(" ")[0]
    properties.visible = any(name == prefix or name.startswith(prefix + ".") for prefix in shown) or ("OUTLINE" in shown and "OUTLINE" in properties.source.upper())
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(image, 600, 900)
print(f"save_image: {image}")
