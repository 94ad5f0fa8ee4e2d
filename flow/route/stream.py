# GDS of a routed level
# Run as: klayout -zz -r stream.py -rd lyt=FILE -rd design=FILE -rd lefs="FILES"
#   -rd cells="GDS FILES" -rd top=NAME -rd out=FILE -rd empty=REGEX [-rd blocks="GDS FILES"]

import re
import sys

import pya

# Read the DEF with the platform's layer map
# The LEF paths are given whole, because the technology file counts its own from
# the folder of the DEF.
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(design, options)
print(f"stream: read {design}")

# Empty the cells that the DEF brought as LEF views, keeping the vias
top_index = layout.cell(top).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# Merge the layouts of hardened blocks
# Each block's own wires and vias are copied into its cell, and its instances are
# pointed at the cells of this layout by name, so that a standard cell that the block
# shares with the level is drawn once, from the kit's layout below.
def merge_block(name):
    source = pya.Layout()
    source.read(name)
    source_top = source.top_cell()
    target_top = layout.cell(source_top.name)
    if target_top is None:
        raise RuntimeError(f"{source_top.name} of {name} is placed nowhere")
    for layer in source.layer_indexes():
        target_top.shapes(layout.layer(source.get_info(layer))).insert(source_top.shapes(layer))
    targets = {}
    for inst in source_top.each_inst():
        child = source.cell(inst.cell_index)
        if child.name not in targets:
            target = layout.cell(child.name)
            if target is None:
                target = layout.create_cell(child.name)
                if child.name.startswith("VIA_"):
                    for layer in source.layer_indexes():
                        target.shapes(layout.layer(source.get_info(layer))).insert(child.shapes(layer))
            elif child.name.startswith("VIA_") and target.bbox() != child.bbox():
                raise RuntimeError(f"{child.name} of {name} differs from the level's via")
            targets[child.name] = target.cell_index()
        array = inst.cell_inst.dup()
        array.cell_index = targets[child.name]
        target_top.insert(array)
    print(f"stream: merged block {source_top.name} from {name}")


for name in globals().get("blocks", "").split():
    merge_block(name)

# Merge the cell layouts
for name in cells.split():
    layout.read(name)
    print(f"stream: merged {name}")

# Keep the top and what it places
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

# Check that every placed cell has a layout, memories aside
allowed = re.compile(empty)
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and cell.name != top:
        if allowed.match(cell.name):
            print(f"stream: {cell.name} has no layout and stays a black box")
        else:
            print(f"stream: error: {cell.name} has no layout")
            errors += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"stream: error: {cell.name} is placed nowhere")
        errors += 1

result.write(out)
print(f"stream: wrote {out}")
sys.exit(1 if errors else 0)
