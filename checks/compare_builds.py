#!/usr/bin/env python3
# Stage-by-stage comparison of two builds of a level

import argparse
import hashlib
import os
import re
import struct
import sys

STAGES = ["synth.v", "floorplan.odb", "pdn.odb", "place.odb", "place.def", "spares.csv",
          "cts.odb", "trunk.odb", "global.odb", "route.odb", "eco.odb", "eco.spef",
          "hold.odb", "hold.spef", "tune.odb", "tune.spef", "patch.odb",
          "final.odb", "final.def", "final.v", "final.spef", "final.gds"]


def spef_digest(name):
    # Drop the *DATE line, which holds the time of writing
    digest = hashlib.sha256()
    with open(name, "rb") as handle:
        for line in handle:
            if not line.startswith(b"*DATE"):
                digest.update(line)
    return digest.hexdigest()


def gds_digest(name):
    # Blank the dates of BGNLIB and BGNSTR records
    data = bytearray(open(name, "rb").read())
    position = 0
    while position + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4:
            raise ValueError(f"{name}: broken record at byte {position}")
        if kind in (0x0102, 0x0502):
            data[position + 4:position + length] = bytes(length - 4)
        position += length
    return hashlib.sha256(bytes(data)).hexdigest()


def file_digest(name):
    if name.endswith(".spef"):
        return spef_digest(name), "same but the *DATE line"
    if name.endswith(".gds"):
        return gds_digest(name), "same but the dates"
    with open(name, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest(), "same"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--stages", nargs="*", default=STAGES)
    args = parser.parse_args()

    compared = 0
    differ = []
    for stage in args.stages:
        first = os.path.join(args.first, stage)
        second = os.path.join(args.second, stage)
        present = [os.path.isfile(first), os.path.isfile(second)]
        if not any(present):
            continue
        if not all(present):
            print(f"repeat: {stage:14s} missing in {args.second if present[0] else args.first}")
            differ.append(stage)
            continue
        with open(first, "rb") as one, open(second, "rb") as two:
            if one.read() == two.read():
                print(f"repeat: {stage:14s} same")
                compared += 1
                continue
        (digest_first, note), (digest_second, _) = file_digest(first), file_digest(second)
        compared += 1
        if digest_first == digest_second:
            print(f"repeat: {stage:14s} {note}")
        else:
            print(f"repeat: {stage:14s} DIFFERS")
            differ.append(stage)

    if compared == 0:
        print(f"repeat: FAIL no stage output found in {args.first} and {args.second}")
        return 1
    if differ:
        print(f"repeat: FAIL {len(differ)} of {compared} outputs differ: {' '.join(differ)}")
        return 1
    print(f"repeat: PASS {compared} outputs agree")
    return 0


if __name__ == "__main__":
    sys.exit(main())
