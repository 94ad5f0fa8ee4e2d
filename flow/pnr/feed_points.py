# Feed points of the partitions

import argparse
import os
import sys

import odb

NETS = ("VDD", "VSS")


class FeedError(Exception):
    pass


def open_block(path, what):
    if not os.path.isfile(path):
        raise FeedError(f"{what} {path} does not exist")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise FeedError(f"{what} {path} holds no block")
    return db, chip.getBlock()


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlap(a, b):
    low_x = max(a[0], b[0])
    low_y = max(a[1], b[1])
    high_x = min(a[2], b[2])
    high_y = min(a[3], b[3])
    if low_x >= high_x or low_y >= high_y:
        return None
    return (low_x, low_y, high_x, high_y)


def top_straps(block, layer):
    straps = {}
    for net_name in NETS:
        net = block.findNet(net_name)
        shapes = []
        if net is not None:
            for swire in net.getSWires():
                for box in swire.getWires():
                    if not box.isVia() and box.getTechLayer().getName() == layer:
                        shapes.append(rect(box))
        if not shapes:
            raise FeedError(f"the top grid has no {layer} strap on {net_name}")
        straps[net_name] = shapes
    return straps


def partition_pins(block, layer):
    pins = {}
    for net_name in NETS:
        shapes = []
        for bterm in block.getBTerms():
            net = bterm.getNet()
            if net is None or net.getName() != net_name:
                continue
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    if box.getTechLayer().getName() == layer:
                        shapes.append(rect(box))
        if not shapes:
            raise FeedError(f"{block.getName()} has no {layer} pin on {net_name}")
        pins[net_name] = shapes
    return pins


# Map a top rectangle into the partition's own coordinates
def to_partition(shape, inst):
    placed = inst.getBBox()
    orient = inst.getOrient()
    x0, y0, x1, y1 = shape
    if orient in ("R0", "MX"):
        xs = (x0 - placed.xMin(), x1 - placed.xMin())
    elif orient in ("MY", "R180"):
        xs = (placed.xMax() - x1, placed.xMax() - x0)
    else:
        raise FeedError(f"{inst.getName()} has orientation {orient}, which is not handled")
    if orient in ("R0", "MY"):
        ys = (y0 - placed.yMin(), y1 - placed.yMin())
    else:
        ys = (placed.yMax() - y1, placed.yMax() - y0)
    return (xs[0], ys[0], xs[1], ys[1])


# Centres of the areas where a top strap covers a partition pin
# The pins of one strap row come as several boxes (the full strip and its end
# tabs), so the overlaps of a strap with one row are merged first.
def crossings(inst, straps, pins, width, height):
    points = {}
    for net_name in NETS:
        merged = {}
        for strap in straps[net_name]:
            local = to_partition(strap, inst)
            local = overlap(local, (0, 0, width, height))
            if local is None:
                continue
            for pin in pins[net_name]:
                area = overlap(local, pin)
                if area is None:
                    continue
                key = (local, pin[1], pin[3])
                if key in merged:
                    old = merged[key]
                    area = (min(old[0], area[0]), min(old[1], area[1]),
                            max(old[2], area[2]), max(old[3], area[3]))
                merged[key] = area
        centres = sorted({((a[0] + a[2]) // 2, (a[1] + a[3]) // 2) for a in merged.values()})
        if not centres:
            raise FeedError(f"{inst.getName()} has no crossing of a top strap with a pin on {net_name}")
        points[net_name] = centres
    return points


def write_sources(path, partition, inst_name, points, layer, dbu, top_path, pin_path):
    with open(path, "w") as out:
        out.write("# Written by flow/pnr/feed_points.py, rerun it instead of editing\n")
        out.write(f"# {partition} as {inst_name}: {top_path} over {pin_path}\n")
        out.write("\n[power]\n")
        for net_name in NETS:
            entries = ", ".join(f'["{layer}", {x / dbu:.3f}, {y / dbu:.3f}]' for x, y in points[net_name])
            out.write(f"sources.{net_name} = [{entries}]\n")


def main():
    parser = argparse.ArgumentParser(description="Partition feed points under the top's straps")
    parser.add_argument("--top", required=True, help="the top's database with its power grid")
    parser.add_argument("--partition", action="append", required=True, metavar="NAME=ODB")
    parser.add_argument("--instance", action="append", default=[],
                        help="instance whose crossings a partition takes (default: its first)")
    parser.add_argument("--strap-layer", default="M7")
    parser.add_argument("--pin-layer", default="M6")
    parser.add_argument("--out", default="signoff")
    parser.add_argument("--each", help="folder for the points of every instance")
    args = parser.parse_args(sys.argv[1:])

    # Read the top grid
    print(f"Reading the top grid from {args.top}", flush=True)
    _, top = open_block(args.top, "top database")
    dbu = top.getDbUnitsPerMicron()
    straps = top_straps(top, args.strap_layer)
    for net_name in NETS:
        print(f"  {len(straps[net_name])} {args.strap_layer} shapes on {net_name}", flush=True)

    used = set()
    for entry in args.partition:
        name, _, path = entry.partition("=")
        if not path:
            raise FeedError(f"--partition {entry} is not NAME=ODB")

        # Read the partition's own pins
        print(f"Reading {name} from {path}", flush=True)
        _, block = open_block(path, f"{name} database")
        if block.getDbUnitsPerMicron() != dbu:
            raise FeedError(f"{path} has another database unit than the top")
        die = block.getDieArea()
        if die.xMin() != 0 or die.yMin() != 0:
            raise FeedError(f"{path} has its die origin away from zero")
        pins = partition_pins(block, args.pin_layer)

        # Find its instances in the top
        instances = [inst for inst in top.getInsts() if inst.getMaster().getName() == name]
        if not instances:
            raise FeedError(f"the top has no instance of {name}")
        per_instance = {}
        for inst in sorted(instances, key=lambda item: item.getName()):
            master = inst.getMaster()
            if (master.getWidth(), master.getHeight()) != (die.xMax(), die.yMax()):
                raise FeedError(f"{inst.getName()} is {master.getWidth()} x {master.getHeight()}, "
                                f"but {path} is {die.xMax()} x {die.yMax()}")
            points = crossings(inst, straps, pins, die.xMax(), die.yMax())
            per_instance[inst.getName()] = points
            counts = ", ".join(f"{len(points[net_name])} on {net_name}" for net_name in NETS)
            print(f"  {inst.getName()} ({inst.getOrient()}): {counts}", flush=True)
            if args.each:
                os.makedirs(args.each, exist_ok=True)
                write_sources(os.path.join(args.each, f"{name}.{inst.getName()}.power.toml"), name,
                              inst.getName(), points, args.pin_layer, dbu, args.top, path)

        # Write the chosen instance's points
        chosen = [inst for inst in args.instance if inst in per_instance]
        used.update(chosen)
        inst_name = chosen[0] if chosen else sorted(per_instance)[0]
        os.makedirs(args.out, exist_ok=True)
        target = os.path.join(args.out, f"{name}.power.toml")
        write_sources(target, name, inst_name, per_instance[inst_name], args.pin_layer, dbu,
                      args.top, path)
        print(f"Wrote {target} from {inst_name}", flush=True)

    unknown = sorted(set(args.instance) - used)
    if unknown:
        raise FeedError(f"no partition is placed as {', '.join(unknown)}")


if __name__ == "__main__":
    try:
        main()
    except FeedError as error:
        print(f"feed_points: {error}", file=sys.stderr, flush=True)
        sys.exit(1)
