# Labelled layout picture of the top
# Run as: klayout -zz -r labelled_image.py -rd def_file=FILE -rd png=FILE -rd lefs="FILES" -rd blocks="LEVELS"

import re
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
view.set_config("text-visible", "true")
view.set_config("text-lazy-rendering", "false")
view.set_config("apply-text-trans", "true")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()
cellview = view.active_cellview()
layout = cellview.layout()
top = cellview.cell


def lighter(color, share):
    red, green, blue = (color >> 16) & 255, (color >> 8) & 255, color & 255
    red, green, blue = (int(value + (255 - value) * share) for value in (red, green, blue))
    return (red << 16) | (green << 8) | blue


# Show the layers of the plain picture, paled so that the labels stand out
bands = []
for layer in view.each_layer():
    name = layer.source.split()[0]
    if name.endswith(".BLK") and name != "PLACEMENT_BLK":
        bands.append((name[:-len(".BLK")], layer.layer_index()))
    if name.endswith((".LABEL", ".BLK")) or name in ("OUTLINE", "PLACEMENT_BLK", "M1.SPECIAL", "M2.SPECIAL") \
            or (name.endswith(".OBS") and name != "M4.OBS") \
            or name.startswith(("V1", "V2", "V3", "V4", "V5", "V6")):
        layer.visible = False
        continue
    layer.fill_color = lighter(layer.eff_fill_color(), 0.6)
    layer.frame_color = lighter(layer.eff_frame_color(), 0.6)

# Keep the die's aspect in the picture
die = top.dbbox()
scale = 1000 / max(die.width(), die.height())
width = max(100, int(die.width() * scale))
height = max(100, int(die.height() * scale))
pixel = 1 / scale

# Collect the partitions and the banks
# A partition is an instance of one of the block levels, and the DEF reader keeps
# its name in property 1. A bank is the group of memories under one instance of the
# top, named by the first part of their path.
partitions = []
banks = {}
block_names = blocks.split()
for instance in top.each_inst():
    name = instance.property(1)
    master = instance.cell.name
    if master in block_names:
        partitions.append((name, master, instance.dbbox()))
    elif master.startswith("fakeram"):
        group = name.split(".")[0]
        banks[group] = banks.get(group, pya.DBox()) + instance.dbbox()
print(f"image: {len(partitions)} partitions, {len(banks)} banks")
if not partitions or not banks:
    raise RuntimeError(f"no partition or bank instance found in {def_file}")


def number(name):
    digits = re.findall(r"\d+", name)
    return digits[-1] if digits else name


# Add a layer of the picture, drawn above those added before it
def add_layer(name, color, fill=None, pattern=0, width=1):
    index = layout.layer(pya.LayerInfo(name))
    properties = pya.LayerPropertiesNode()
    properties.source = f"{name}@1"
    properties.frame_color = color
    properties.fill_color = color if fill is None else fill
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
    return index


# Place a text centred on a point, on a white plate with a frame
# A text carries no extent, so the plate is sized from the sans-serif stroke font
# (font 2), whose letters are about 0.85 of the text size wide and stand from 0.7
# above the centre to 0.6 below it. The text is drawn twice, a third of a pixel
# apart, to thicken its strokes.
def add_label(text, center, size, layer):
    for shift in (0, pixel / 3):
        label = pya.DText(text, center.x + shift, center.y + 0.15 * size)
        label.size = size
        label.font = 2
        label.halign = pya.HAlign.HAlignCenter
        label.valign = pya.VAlign.VAlignCenter
        top.shapes(layer).insert(label)
    half_width = (0.85 * len(text) + 1.0) * size / 2
    top.shapes(plates).insert(pya.DBox(center.x - half_width, center.y - 0.95 * size,
                                       center.x + half_width, center.y + 0.95 * size))


colors = {"tile": 0x1c3f94, "application": 0x1b6e2f, "bank": 0x8e1b5c, "band": 0xc4450c}

# Draw the reserved bands as hatched stripes
# The bands are the top's routing blockages. The floorplan makes them M7 obstructions
# over the tile interiors from plan(m7_share) and plan(m7_band_margin), and the DEF
# carries them in its BLOCKAGES section, so they are read from there.
stripes = view.add_stipple("stripes", [
    0b1110000000000000, 0b0111000000000000, 0b0011100000000000, 0b0001110000000000,
    0b0000111000000000, 0b0000011100000000, 0b0000001110000000, 0b0000000111000000,
    0b0000000011100000, 0b0000000001110000, 0b0000000000111000, 0b0000000000011100,
    0b0000000000001110, 0b0000000000000111, 0b1000000000000011, 0b1100000000000001], 16)
band_boxes = []
for band_layer, source in bands:
    hatch = add_layer(f"BAND_{band_layer}", colors["band"], pattern=stripes, width=2)
    for shape in top.shapes(source).each():
        top.shapes(hatch).insert(shape)
        band_boxes.append((band_layer, shape.dbbox()))
print(f"image: {len(band_boxes)} reserved bands")
if not band_boxes:
    raise RuntimeError(f"no routing blockage found in {def_file}")

# Outline the partitions and the banks
# A level placed more than once is a tile, and its instances are told apart by number.
outlines = {kind: add_layer(f"OUTLINE_{kind}", colors[kind], pattern=1, width=3) for kind in ("tile", "application", "bank")}
names = []
for name, master, box in sorted(partitions):
    if sum(1 for entry in partitions if entry[1] == master) > 1:
        names.append(("tile", f"{master} {number(name)}", box, 10.0))
    else:
        names.append(("application", master, box, 10.0))
for group, box in sorted(banks.items()):
    names.append(("bank", f"bank {number(group)}", box, 6.5))
for kind, text, box, size in names:
    top.shapes(outlines[kind]).insert(box)

# Label everything
plates = add_layer("PLATES", 0x404040, fill=0xffffff)
texts = {kind: add_layer(f"TEXT_{kind}", color) for kind, color in colors.items()}
for kind, text, box, size in names:
    add_label(text, box.center(), size, texts[kind])
for band_layer, box in band_boxes:
    add_label(f"reserved {band_layer}", pya.DPoint(box.center().x, box.bottom + 0.2 * box.height()), 7.0, texts["band"])

view.zoom_box(die)
view.save_image(png, width, height)
print(f"image: {png} ({width} x {height}), {len(names) + len(band_boxes)} labels")
