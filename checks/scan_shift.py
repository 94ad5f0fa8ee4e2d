#!/usr/bin/env python3
"""Scan shift bench and verdict"""

import argparse
import os
import random
import re
import sys

# Shift pattern segments
ALTERNATING = 32
WALKING = 64
RANDOM_MIN = 128


def read_chains(name):
    chains = []
    scan_flops = None
    with open(name) as file:
        for line in file:
            if line.startswith("# scan_flops"):
                scan_flops = int(line.split()[2])
                continue
            if line.startswith("#") or not line.strip():
                continue
            index, owner, end, length, inverting = line.rstrip("\n").split("\t")
            chains.append({"index": int(index), "owner": owner, "end": end,
                           "length": int(length), "inverting": int(inverting)})
    return chains, scan_flops


def own_chains(chains):
    return [chain for chain in chains if chain["owner"] == "level"]


def port_declarations(netlist, top):
    with open(netlist) as file:
        text = file.read()
    match = re.search(r"^module\s+%s\b.*?\);(.*?)^\s*(wire|assign|endmodule|\w+_ASAP7)" % re.escape(top),
                      text, re.S | re.M)
    if not match:
        raise SystemExit(f"scan: no module {top} in {netlist}")
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);",
                                              match.group(1), re.M):
        for name in names.split(","):
            ports.append((direction, width, name.strip()))
    return ports


def pattern_length(chains):
    longest = max([chain["length"] for chain in chains] + [1])
    return max(ALTERNATING + WALKING + RANDOM_MIN, longest + RANDOM_MIN)


# Alternating bits, then a single one walking down the chain, then bits that differ
# between chains so that a swapped pair of chains is seen
def pattern_bits(index, length):
    generator = random.Random(7919 * (index + 1))
    bits = []
    for cycle in range(length):
        if cycle < ALTERNATING:
            bits.append(cycle % 2)
        elif cycle < ALTERNATING + WALKING:
            bits.append(int(cycle - ALTERNATING == index % WALKING))
        else:
            bits.append(generator.getrandbits(1))
    return bits


def write_bench(arguments):
    chains, _ = read_chains(arguments.chains)
    chains = own_chains(chains)
    if not chains:
        raise SystemExit("scan: no chain of this level starts at a scan_in port")
    ports = port_declarations(arguments.netlist, arguments.top)
    widths = {name: width for _, width, name in ports}
    for name in ("scan_in", "scan_out"):
        if name not in widths:
            raise SystemExit(f"scan: {arguments.top} has no {name} port")

    length = pattern_length(chains)
    cycles = length + max(chain["length"] for chain in chains) + 8
    patterns = {chain["index"]: pattern_bits(chain["index"], length) for chain in chains}
    scan_width = int(re.match(r"\[(\d+):", widths["scan_in"]).group(1)) + 1 if widths["scan_in"] else 1

    # Pattern file, one line a cycle, scan_in[0] rightmost
    with open(f"{arguments.output_dir}/pattern.mem", "w") as file:
        for cycle in range(cycles):
            word = ["0"] * scan_width
            for index, bits in patterns.items():
                if cycle < length:
                    word[scan_width - 1 - index] = str(bits[cycle])
            file.write("".join(word) + "\n")

    # Testbench
    lines = ["// Scan shift bench", "`timescale 1ns/1ps", "", "module scan_tb;", "",
             f"  localparam int CYCLES = {cycles};", "",
             "  // Shift clock, 10 ns on every clock port",
             "  logic shift_clock = 1'b0;", "  always #5 shift_clock = ~shift_clock;", "",
             f"  logic {widths['scan_in']} pattern [CYCLES];",
             f"  logic {widths['scan_in']} scan_in;",
             f"  wire {widths['scan_out']} scan_out;", "  int cycle = 0;", "  int dump;", ""]
    connections = []
    for direction, width, name in ports:
        if name == "scan_in":
            value = "scan_in"
        elif name == "scan_out":
            value = "scan_out"
        elif direction == "output":
            value = ""
        elif name in arguments.clocks:
            value = "shift_clock"
        elif name in ("scan_en", "scan_mode", "rst_n", "presetn"):
            value = "1'b1"
        else:
            value = "'0"
        connections.append(f"    .{name} ({value})")
    lines.append(f"  {arguments.top} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines += ["",
              "  // Apply each bit after the falling edge and read the outputs there",
              "  initial begin",
              f"    $readmemb(\"{arguments.output_dir}/pattern.mem\", pattern);",
              f"    dump = $fopen(\"{arguments.output_dir}/shift.out\", \"w\");",
              "    scan_in = pattern[0];",
              "  end", "",
              "  always @(negedge shift_clock) begin",
              "    $fdisplay(dump, \"%b\", scan_out);",
              "    cycle = cycle + 1;",
              "    if (cycle == CYCLES) begin",
              "      $fclose(dump);",
              "      $finish;",
              "    end",
              "    scan_in = pattern[cycle];",
              "  end", "", "endmodule", ""]
    with open(f"{arguments.output_dir}/scan_tb.sv", "w") as file:
        file.write("\n".join(lines))
    print(f"scan: bench for {len(chains)} chains, pattern of {length} bits, {cycles} shift cycles")
    return 0


def stitched_lengths(report):
    lengths = None
    if not os.path.exists(report):
        return lengths
    with open(report) as file:
        for line in file:
            match = re.match(r"Scan chains: (\d+), lengths ([\d ]+)", line)
            if match:
                lengths = [int(value) for value in match.group(2).split()]
    return lengths


def judge(arguments):
    chains, scan_flops = read_chains(arguments.chains)
    chains = own_chains(chains)
    if not chains:
        print(f"scan: no chain of {arguments.level} starts at a scan_in port")
        return 1
    failures = []

    # Compare the chains in the netlist with the stitching report
    lengths = sorted(chain["length"] for chain in chains)
    reported = stitched_lengths(arguments.report) if arguments.report else None
    if reported is None:
        failures.append(f"no stitching report in {arguments.report}")
    elif sorted(reported) != lengths:
        failures.append(f"chain lengths {lengths} differ from the stitching report {sorted(reported)}")
    if sum(lengths) != scan_flops:
        failures.append(f"{sum(lengths)} flops on chains, {scan_flops} scan flops in the netlist")

    with open(arguments.dump) as file:
        samples = [line.strip() for line in file if line.strip()]
    if not samples:
        failures.append("the simulation wrote no samples")
    width = len(samples[0]) if samples else 0

    def output_bits(port):
        return [sample[width - 1 - port] for sample in samples]

    length = pattern_length(chains)
    patterns = {chain["index"]: pattern_bits(chain["index"], length) for chain in chains}

    # Sample k is taken after k + 1 rising edges, so bit 0 leaves a chain of n flops
    # in sample n - 1.
    def carries(port, source, delay, inverting):
        bits = output_bits(port)
        for cycle, bit in enumerate(patterns[source]):
            sample = cycle + delay - 1
            if sample >= len(bits) or bits[sample] != str(bit ^ inverting):
                return False
        return True

    def explain(port):
        for source in patterns:
            for delay in range(1, len(samples) - length + 2):
                for inverting in (0, 1):
                    if carries(port, source, delay, inverting):
                        polarity = "inverted" if inverting else "true"
                        return f"carries scan_in[{source}] after {delay} shifts, {polarity}"
        bits = set(output_bits(port)[-length:])
        return "holds " + "/".join(sorted(bits)) if len(bits) <= 2 else "carries no chain's pattern"

    for chain in chains:
        index = chain["index"]
        name = f"scan_in[{index}]"
        if chain["end"] != f"scan_out[{index}]":
            failures.append(f"{name}: the netlist chain ends at {chain['end']}")
        if chain["length"] > arguments.max_length:
            failures.append(f"{name}: {chain['length']} flops, more than {arguments.max_length}")
        if index >= width:
            failures.append(f"{name}: no scan_out[{index}]")
            continue
        if carries(index, index, chain["length"], chain["inverting"]):
            polarity = "inverted" if chain["inverting"] else "true"
            print(f"scan: {name} -> scan_out[{index}] after {chain['length']} shifts, {polarity}")
        else:
            polarity = "inverted" if chain["inverting"] else "true"
            failures.append(f"{name}: scan_out[{index}] {explain(index)}, "
                            f"not {name} after {chain['length']} shifts, {polarity}")

    for failure in failures:
        print(f"scan: {failure}")
    print(f"scan: {len(chains)} chains of {arguments.level}, {sum(lengths)} flops, "
          f"lengths {min(lengths)} to {max(lengths)}, {len(failures)} findings")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    bench = commands.add_parser("bench")
    bench.add_argument("--chains", required=True)
    bench.add_argument("--netlist", required=True)
    bench.add_argument("--top", required=True)
    bench.add_argument("--clocks", nargs="+", default=["clk", "pclk"])
    bench.add_argument("--output-dir", required=True)
    verdict = commands.add_parser("judge")
    verdict.add_argument("--chains", required=True)
    verdict.add_argument("--dump", required=True)
    verdict.add_argument("--report")
    verdict.add_argument("--level", required=True)
    verdict.add_argument("--max-length", type=int, default=600)
    arguments = parser.parse_args()
    if arguments.command == "bench":
        return write_bench(arguments)
    return judge(arguments)


if __name__ == "__main__":
    sys.exit(main())
