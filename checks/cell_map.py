#!/usr/bin/env python3
"""Threshold-flavour wrappers for the ASAP7 cell models"""

import argparse
import os
import re
import sys

SUFFIX = re.compile(r"^(\w+_ASAP7_75t)_(R|L|SL|SRAM)$")
MODULE = re.compile(r"^\s*module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)^\s*endmodule", re.S | re.M)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+([^;]+);", re.M)


def model_ports(model_files):
    ports = {}
    for name in model_files:
        with open(name) as file:
            text = file.read()
        for module, header, body in MODULE.findall(text):
            order = [port.strip() for port in header.split(",") if port.strip()]
            directions = {}
            for direction, names in DECLARATION.findall(body):
                for port in names.split(","):
                    directions[port.strip()] = direction
            ports[module] = [(port, directions.get(port, "input")) for port in order]
    return ports


def used_cells(netlists):
    instance = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", re.M)
    cells = set()
    for name in netlists:
        with open(name) as file:
            cells.update(instance.findall(file.read()))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--clock-to-output", type=float, default=0.0,
                        help="delay in ns on the outputs of clocked cells")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    # Map every other flavour onto the RVT model, the only one that the platform ships
    ports = model_ports(arguments.models)
    missing = []
    undelayed = []
    wrapped = 0
    lines = ["// Threshold-flavour wrappers of the RVT models", ""]
    if arguments.clock_to_output:
        lines += ["`timescale 1ns/1ps", ""]
    for cell in sorted(used_cells(arguments.netlists)):
        match = SUFFIX.match(cell)
        if not match:
            missing.append(cell)
            continue
        base, flavour = match.groups()
        model = base + "_R"
        if model not in ports:
            missing.append(cell)
            continue
        names = [port for port, _ in ports[model]]
        clocked = "CLK" in names and not base.startswith("ICG")
        if flavour == "R":
            # A model can't be wrapped under its own name, so its outputs keep no delay
            if clocked and arguments.clock_to_output:
                undelayed.append(cell)
            continue
        delay = arguments.clock_to_output if clocked else 0.0
        lines.append(f"module {cell} ({', '.join(names)});")
        for port, direction in ports[model]:
            lines.append(f"  {direction} {port};")
        if delay:
            outputs = [port for port, direction in ports[model] if direction == "output"]
            for port in outputs:
                lines.append(f"  wire {port}_model;")
                lines.append(f"  assign #{delay} {port} = {port}_model;")
            connections = ", ".join(f".{port}({port}_model)" if port in outputs else f".{port}({port})" for port in names)
        else:
            connections = ", ".join(f".{port}({port})" for port in names)
        lines.append(f"  {model} model ({connections});")
        lines.append("endmodule")
        lines.append("")
        wrapped += 1

    if missing:
        print("cell_map: no RVT model for " + ", ".join(missing), file=sys.stderr)
        return 1
    if undelayed:
        print("cell_map: clocked RVT cells without an output delay: " + ", ".join(undelayed), file=sys.stderr)
        return 1
    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, "w") as file:
        file.write("\n".join(lines))
    print(f"cell_map: {arguments.output}, {wrapped} cells wrapped")
    return 0


if __name__ == "__main__":
    sys.exit(main())
