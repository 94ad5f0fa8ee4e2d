# Respin XOR below M1
# Run as: klayout -zz -r checks/respin_xor.py -rd base=GDS -rd revision=GDS -rd lyp=FILE
#   or: $PYTHON_EXE checks/respin_xor.py --base GDS --revision GDS --lyp FILE

import re
import sys
import xml.etree.ElementTree as ElementTree

try:
    import pya
except ImportError:
    import klayout.db as pya

# Layers at M1 and above, by their names in the kit's layer properties
METAL = re.compile(r"^(M[1-9]|V[1-9])\b")

# Annotation layers carry no mask data
ANNOTATION = re.compile(r"^(TEXT|Die Area)\b")

TILE_UM = 40.0


class XorError(Exception):
    pass


def arguments():
    if "base" in globals():
        return globals()["base"], globals()["revision"], globals()["lyp"], int(globals().get("threads", "2"))
    import argparse
    parser = argparse.ArgumentParser(description="XOR of two layouts on every layer below M1")
    parser.add_argument("--base", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--lyp", required=True)
    parser.add_argument("--threads", type=int, default=2)
    options = parser.parse_args()
    return options.base, options.revision, options.lyp, options.threads


def layer_map(path):
    """Layer and datatype to name, from the kit's layer properties"""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise XorError(f"cannot read the layer properties {path}: {error}")
    names = {}
    for properties in root.iter("properties"):
        source = properties.findtext("source") or ""
        name = properties.findtext("name") or ""
        match = re.match(r"^(\d+)/(\d+)@", source)
        if not match:
            continue
        fields = name.split()
        # Names read "19   / 0     M1 drawing"
        label = " ".join(fields[3:]) if len(fields) > 3 and fields[1] == "/" else name
        names[(int(match.group(1)), int(match.group(2)))] = label
    if not names:
        raise XorError(f"no layers in {path}")
    return names


def read_layout(path):
    layout = pya.Layout()
    try:
        layout.read(path)
    except Exception as error:
        raise XorError(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise XorError(f"{path} has {len(tops)} top cells, not one")
    return layout, tops[0]


def used_layers(layout, top):
    """Layer and datatype of every layer with shapes under the top cell"""
    found = {}
    for index in layout.layer_indexes():
        if not top.begin_shapes_rec(index).at_end():
            info = layout.get_info(index)
            found[(info.layer, info.datatype)] = index
    return found


def xor_count(base_layout, base_top, base_index, revision_layout, revision_top, revision_index, threads):
    processor = pya.TilingProcessor()
    processor.input("a", base_layout, base_top.cell_index(), base_index)
    processor.input("b", revision_layout, revision_top.cell_index(), revision_index)
    difference = pya.Region()
    processor.output("o", difference)
    processor.dbu = base_layout.dbu
    processor.tile_size(TILE_UM, TILE_UM)
    processor.threads = threads
    processor.queue("_output(o, a ^ b)")
    processor.execute("respin xor")
    return difference


def main():
    base_path, revision_path, lyp_path, threads = arguments()
    names = layer_map(lyp_path)
    print(f"xor: {base_path} against {revision_path}")
    base_layout, base_top = read_layout(base_path)
    revision_layout, revision_top = read_layout(revision_path)
    if base_top.name != revision_top.name:
        raise XorError(f"top cells differ: {base_top.name} and {revision_top.name}")
    if abs(base_layout.dbu - revision_layout.dbu) > 1e-12:
        raise XorError(f"database units differ: {base_layout.dbu} and {revision_layout.dbu}")

    # Select the layers below M1
    # A layer that the kit does not name cannot be placed in the stack, so it is
    # compared too.
    base_layers = used_layers(base_layout, base_top)
    revision_layers = used_layers(revision_layout, revision_top)
    selected = []
    for key in sorted(set(base_layers) | set(revision_layers)):
        name = names.get(key) or "not named in the layer map"
        if METAL.match(name) or ANNOTATION.match(name):
            continue
        selected.append((key, name))
    if not any(key in names for key, name in selected):
        raise XorError(f"{base_path} has no layer below M1")

    failures = 0
    for (layer, datatype), name in selected:
        label = f"{layer}/{datatype} {name}"
        if (layer, datatype) not in base_layers:
            print(f"xor: FAIL {label}: missing from the base")
            failures += 1
            continue
        if (layer, datatype) not in revision_layers:
            print(f"xor: FAIL {label}: missing from the revision")
            failures += 1
            continue
        difference = xor_count(base_layout, base_top, base_layers[(layer, datatype)],
                               revision_layout, revision_top, revision_layers[(layer, datatype)], threads)
        count = difference.count()
        if count:
            box = difference.bbox()
            where = f"{box.left * base_layout.dbu:.3f} {box.bottom * base_layout.dbu:.3f} to " \
                    f"{box.right * base_layout.dbu:.3f} {box.top * base_layout.dbu:.3f} um"
            print(f"xor: FAIL {label}: {count} shapes differ, within {where}")
            failures += 1
        else:
            print(f"xor: pass {label}")
    print(f"xor: {len(selected)} layers below M1, {failures} failing")
    return failures


try:
    failing = main()
except XorError as error:
    print(f"xor: FAIL {error}")
    sys.exit(2)
print("xor: PASS" if failing == 0 else "xor: FAIL")
sys.exit(1 if failing else 0)
