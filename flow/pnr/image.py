# Layout picture of a placed level
# Run as: klayout -zz -r image.py -rd def_file=FILE -rd png=FILE -rd lefs="FILES"

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_lef_labels = False
options.lefdef_config.produce_pin_names = False
options.lefdef_config.special_routing_suffix = ".SPECIAL"
options.lefdef_config.special_routing_datatype = 5

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()

# Show cells, macros (by their M4 obstruction) and the upper straps
# The macros are drawn from their LEF, since no GDS is read here.
for layer in view.each_layer():
    name = layer.source.split()[0]
    if name.endswith(".LABEL") or name in ("OUTLINE", "PLACEMENT_BLK", "M1.SPECIAL", "M2.SPECIAL") \
            or (name.endswith(".OBS") and name != "M4.OBS") \
            or name.startswith(("V1", "V2", "V3", "V4", "V5", "V6")):
        layer.visible = False

# Keep the die's aspect in the picture
box = view.active_cellview().cell.dbbox()
scale = 1000 / max(box.width(), box.height())
width = max(100, int(box.width() * scale))
height = max(100, int(box.height() * scale))
view.zoom_box(box)
view.save_image(png, width, height)
print(f"image: {png} ({width} x {height})")
