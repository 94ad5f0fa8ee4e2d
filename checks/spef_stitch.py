#!/usr/bin/env python3
"""Flat SPEF of a top and its block instances"""

import argparse
import os
import sys

HEADER_KEYS = ("*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
               "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")
SHARED_KEYS = ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")


class StitchError(Exception):
    pass


class Net:
    __slots__ = ("name", "total", "conns", "caps", "resistors")

    def __init__(self, name, total):
        self.name = name
        self.total = total
        self.conns = []
        self.caps = []
        self.resistors = []


class Spef:
    """One SPEF file, read whole"""

    def __init__(self, path):
        self.path = path
        self.header = {}
        self.header_lines = []
        self.names = {}
        self.ports = {}
        self.nets = []
        self.port_nets = {}
        self.largest_index = 0
        self.read()

    def fail(self, number, text):
        raise StitchError(f"{self.path}:{number}: {text}")

    def read(self):
        section = "header"
        net = None
        number = 0
        with open(self.path) as file:
            for number, line in enumerate(file, 1):
                words = line.split()
                if not words or words[0].startswith("//"):
                    continue
                key = words[0]

                # Enter a section
                if key == "*NAME_MAP":
                    section = "names"
                    continue
                if key == "*PORTS":
                    section = "ports"
                    continue
                if key == "*D_NET":
                    if net is not None or len(words) != 3:
                        self.fail(number, f"unexpected *D_NET: {line.strip()}")
                    net = Net(words[1], float(words[2]))
                    section = "net"
                    continue
                if key in ("*CONN", "*CAP", "*RES") and net is not None:
                    section = key
                    continue
                if key == "*END" and net is not None:
                    self.nets.append(net)
                    net = None
                    section = "between"
                    continue

                # Read an entry of the section
                if section == "header" and key in HEADER_KEYS:
                    self.header[key] = " ".join(words[1:])
                    self.header_lines.append(line.rstrip("\n"))
                elif section == "names" and len(words) == 2 and key.startswith("*"):
                    index = int(key[1:])
                    self.names[key] = words[1]
                    self.largest_index = max(self.largest_index, index)
                elif section == "ports" and len(words) >= 2:
                    self.ports[words[0]] = words[1:]
                elif section == "*CONN" and key in ("*P", "*I") and len(words) >= 3:
                    net.conns.append((key, words[1], " ".join(words[2:])))
                elif section == "*CAP" and len(words) in (3, 4):
                    net.caps.append((words[1], words[2] if len(words) == 4 else None, words[-1]))
                elif section == "*RES" and len(words) == 4:
                    net.resistors.append((words[1], words[2], words[3]))
                else:
                    self.fail(number, f"unparsed line in {section}: {line.strip()}")
        if net is not None:
            self.fail(number, f"net {net.name} has no *END")
        for key in ("*DIVIDER", "*DELIMITER"):
            if key not in self.header:
                raise StitchError(f"{self.path}: no {key} in the header")
        self.divider = self.header["*DIVIDER"]
        self.delimiter = self.header["*DELIMITER"]

    def expand(self, token):
        if token.startswith("*"):
            if token not in self.names:
                raise StitchError(f"{self.path}: {token} is not in the name map")
            return self.names[token]
        return token

    def split(self, token):
        """Head and pin or node of a token, or the token and None"""
        cut = token.rfind(self.delimiter)
        if cut <= 0:
            return token, None
        return token[:cut], token[cut + 1:]

    def index_port_nets(self):
        for net in self.nets:
            for kind, token, rest in net.conns:
                if kind != "*P":
                    continue
                port = self.expand(token)
                if port not in self.ports:
                    raise StitchError(f"{self.path}: net {self.expand(net.name)} names {port}, which is not a port")
                if port in self.port_nets:
                    raise StitchError(f"{self.path}: port {port} is on two nets")
                self.port_nets[port] = net


def largest_node(net, spef):
    """Largest internal node number of a net"""
    largest = 0
    names = {net.name, spef.expand(net.name)}
    nodes = [node for cap in net.caps for node in cap[:2] if node is not None]
    nodes += [node for resistor in net.resistors for node in resistor[:2]]
    for node in nodes:
        head, tail = spef.split(node)
        if head in names and tail is not None and tail.isdigit():
            largest = max(largest, int(tail))
    return largest


class Block:
    """One block instance: its level's SPEF under an instance path"""

    def __init__(self, path, spef, offset):
        self.path = path
        self.spef = spef
        self.offset = offset
        self.prefix = path + spef.divider
        self.escaped = "\\" + spef.divider
        self.junctions = {}
        self.moved = {}

    def rename(self, token):
        spef = self.spef
        head, tail = spef.split(token)
        if tail is None:
            port = spef.expand(token)
            if port in self.junctions:
                return self.junctions[port]
            raise StitchError(f"{spef.path}: cannot place {token} ({port}) of {self.path}")
        moved = self.moved.get(head)
        if moved is not None and tail.isdigit():
            return f"{moved[0]}{spef.delimiter}{int(tail) + moved[1]}"
        if head.startswith("*"):
            if head not in spef.names:
                raise StitchError(f"{spef.path}: {head} is not in the name map")
            return f"*{int(head[1:]) + self.offset}{token[len(head):]}"
        return self.under(token)

    def rename_net(self, token):
        if token.startswith("*"):
            self.spef.expand(token)
            return f"*{int(token[1:]) + self.offset}"
        return self.under(token)

    def under(self, name):
        """A block name under the instance path"""
        # Escape a divider inside the name. The netlist's escaped identifiers
        # (such as clamp/_01_) are single names within the block, and a bare
        # divider after the instance path would be read as a level of hierarchy.
        divider = self.spef.divider
        if divider in name:
            name = name.replace(self.escaped, divider).replace(divider, self.escaped)
        return self.prefix + name


def stitch(top, blocks):
    for key in SHARED_KEYS:
        for path, spef in blocks:
            if spef.header.get(key) != top.header.get(key):
                raise StitchError(f"{key} of {spef.path} is {spef.header.get(key)}, "
                                  f"but {top.header.get(key)} in {top.path}")

    # Number each block's names after the top's
    offset = top.largest_index
    placed = []
    for path, spef in blocks:
        placed.append(Block(path, spef, offset))
        offset += spef.largest_index
    by_path = {block.path: block for block in placed}
    if len(by_path) != len(placed):
        raise StitchError("a block instance is named twice")

    # Find the top's pins on block instances
    instance_tokens = {}
    for token, name in top.names.items():
        if name in by_path:
            instance_tokens[token] = by_path[name]
    for block in placed:
        instance_tokens[block.path] = block
    top_junctions = {}
    joins = {}
    for net in top.nets:
        for kind, token, rest in net.conns:
            head, pin = top.split(token)
            if kind != "*I" or head not in instance_tokens:
                continue
            block = instance_tokens[head]
            if pin not in block.spef.ports:
                raise StitchError(f"{top.path}: net {top.expand(net.name)} meets {block.path}:{pin}, "
                                  f"which is no port of {block.spef.path}")
            if (block.path, pin) in joins:
                raise StitchError(f"{top.path}: {block.path}:{pin} is on two nets")
            joins[(block.path, pin)] = (net, token)

    # Check that every block port meets the top
    missing = []
    for block in placed:
        for port in block.spef.port_nets:
            if (block.path, port) not in joins:
                missing.append(f"{block.path}:{port}")
    if missing:
        raise StitchError(f"{len(missing)} block ports with no matching top pin: {' '.join(missing[:10])}")

    # Join each top net with the block nets behind its pins
    # A joined net keeps the top net's name, because OpenSTA files a net's
    # parasitics under the highest net of its hierarchy. Block nodes are
    # numbered after the top's, and each junction gets a node of its own.
    joined = {}
    owner = {}
    for (path, pin), (net, token) in joins.items():
        block = by_path[path]
        if net.name not in joined:
            joined[net.name] = {"next": largest_node(net, top) + 1, "parts": []}
        entry = joined[net.name]
        inner = block.spef.port_nets.get(pin)
        if inner is not None:
            part = (path, inner.name)
            if owner.get(part, net.name) != net.name:
                raise StitchError(f"{block.spef.path}: net {block.spef.expand(inner.name)} of {path} "
                                  f"joins two top nets, {top.expand(owner[part])} and {top.expand(net.name)}")
            if part not in owner:
                owner[part] = net.name
                block.moved[inner.name] = (net.name, entry["next"])
                block.moved[block.spef.expand(inner.name)] = (net.name, entry["next"])
                entry["next"] += largest_node(inner, block.spef) + 1
                entry["parts"].append((block, inner))
        junction = f"{net.name}{top.delimiter}{entry['next']}"
        entry["next"] += 1
        top_junctions[token] = junction
        block.junctions[pin] = junction
    return placed, joined, top_junctions, instance_tokens


def top_renamer(top, top_junctions, instance_tokens):
    def rename(token):
        junction = top_junctions.get(token)
        if junction is not None:
            return junction
        head, tail = top.split(token)
        if tail is not None and head in instance_tokens:
            raise StitchError(f"{top.path}: cannot place {token} on block {instance_tokens[head].path}")
        if head.startswith("*") and head not in top.names:
            raise StitchError(f"{top.path}: {head} is not in the name map")
        return token
    return rename


def write_net(out, name, total, conns, grounded, coupled, resistors):
    out.write(f"\n*D_NET {name} {total:.9g}\n*CONN\n")
    for kind, token, rest in conns:
        out.write(f"{kind} {token} {rest}\n")
    out.write("*CAP\n")
    number = 0
    for node, value in grounded.items():
        number += 1
        out.write(f"{number} {node} {value:.9g}\n")
    for first, second, value in coupled:
        number += 1
        out.write(f"{number} {first} {second} {value}\n")
    out.write("*RES\n")
    for number, (first, second, value) in enumerate(resistors, 1):
        out.write(f"{number} {first} {second} {value}\n")
    out.write("*END\n")


def add_part(net, rename, conns, grounded, coupled, resistors, skip_conn):
    for kind, token, rest in net.conns:
        if not skip_conn(kind, token):
            conns.append((kind, rename(token), rest))
    for first, second, value in net.caps:
        if second is None:
            node = rename(first)
            grounded[node] = grounded.get(node, 0.0) + float(value)
        else:
            coupled.append((rename(first), rename(second), value))
    for first, second, value in net.resistors:
        resistors.append((rename(first), rename(second), value))


def partial_name(output):
    return f"{output}.{os.getpid()}.partial"


def write_flat(output, top, placed, joined, top_junctions, instance_tokens):
    rename_top = top_renamer(top, top_junctions, instance_tokens)
    partial = partial_name(output)
    counts = {"nets": 0, "joined": 0}
    with open(partial, "w") as out:
        # Write the top's header, names and ports
        out.write("\n".join(top.header_lines) + "\n\n*NAME_MAP\n")
        for token, name in top.names.items():
            out.write(f"{token} {name}\n")
        for block in placed:
            for token, name in block.spef.names.items():
                out.write(f"*{int(token[1:]) + block.offset} {block.under(name)}\n")
        out.write("\n*PORTS\n")
        for port, rest in top.ports.items():
            out.write(f"{port} {' '.join(rest)}\n")

        # Write the top nets, each joined with its block parts
        for net in top.nets:
            conns, grounded, coupled, resistors = [], {}, [], []
            add_part(net, rename_top, conns, grounded, coupled, resistors,
                     lambda kind, token: token in top_junctions)
            total = net.total
            for block, inner in joined.get(net.name, {"parts": []})["parts"]:
                add_part(inner, block.rename, conns, grounded, coupled, resistors,
                         lambda kind, token: kind == "*P")
                total += inner.total
            if net.name in joined:
                counts["joined"] += 1
            write_net(out, net.name, total, conns, grounded, coupled, resistors)
            counts["nets"] += 1
        print(f"stitch: {counts['nets']} top nets written, {counts['joined']} joined across an edge", flush=True)

        # Write the block nets inside the edges
        for block in placed:
            written = 0
            for net in block.spef.nets:
                if net.name in block.moved:
                    continue
                conns, grounded, coupled, resistors = [], {}, [], []
                add_part(net, block.rename, conns, grounded, coupled, resistors, lambda kind, token: False)
                write_net(out, block.rename_net(net.name), net.total, conns, grounded, coupled, resistors)
                written += 1
            counts["nets"] += written
            print(f"stitch: {block.path}: {written} inner nets written", flush=True)
    os.replace(partial, output)
    return counts


def main(arguments):
    parser = argparse.ArgumentParser(description="Join the SPEF of a top and of its block instances into one.")
    parser.add_argument("--output", required=True, help="flat SPEF to write")
    parser.add_argument("top", help="SPEF of the top")
    parser.add_argument("blocks", nargs="*", help="block instance and its SPEF, in pairs")
    options = parser.parse_args(arguments)
    if len(options.blocks) % 2:
        print("stitch: FAIL block instances and files must come in pairs", file=sys.stderr)
        return 2

    try:
        top = Spef(options.top)
        print(f"stitch: read {top.path}, {len(top.nets)} nets", flush=True)
        levels = {}
        blocks = []
        for path, name in zip(options.blocks[0::2], options.blocks[1::2]):
            if name not in levels:
                levels[name] = Spef(name)
                levels[name].index_port_nets()
                print(f"stitch: read {name}, {len(levels[name].nets)} nets, "
                      f"{len(levels[name].port_nets)} on ports", flush=True)
            blocks.append((path, levels[name]))
        placed, joined, top_junctions, instance_tokens = stitch(top, blocks)
        counts = write_flat(options.output, top, placed, joined, top_junctions, instance_tokens)
    except (StitchError, OSError, ValueError) as error:
        print(f"stitch: FAIL {error}", file=sys.stderr)
        if os.path.exists(partial_name(options.output)):
            os.remove(partial_name(options.output))
        return 1
    print(f"stitch: wrote {options.output}, {counts['nets']} nets", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
