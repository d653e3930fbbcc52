#!/usr/bin/env python3

import argparse
import re
import sys


def read_sizes(paths, master):
    size = None
    name = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif name == master and words[0] == "SIZE":
                    size = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return size


def read_placements(path, master):
    with open(path) as def_file:
        text = def_file.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not components:
        raise ValueError(f"{path}: no UNITS or COMPONENTS section")
    scale = int(units.group(1))
    found = []
    for statement in components.group(1).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-" or words[2] != master:
            continue
        status = next((word for word in ("PLACED", "FIXED") if word in words), None)
        if not status:
            raise ValueError(f"{path}: {words[1]} is not placed")
        at = words.index(status)
        orientation = words[at + 5]
        found.append((words[1], int(words[at + 2]) / scale, int(words[at + 3]) / scale, orientation))
    return found


def main():
    parser = argparse.ArgumentParser(description="channels between stacked partitions of a placed or routed layout")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--master", default="fau_lane")
    parser.add_argument("--max-channel", type=float, default=12.0)
    arguments = parser.parse_args()

    size = read_sizes(arguments.lef, arguments.master)
    if not size:
        print(f"channels: no LEF size for {arguments.master}")
        return 1
    placed = read_placements(arguments.def_file, arguments.master)
    if len(placed) < 2:
        print(f"channels: {len(placed)} instances of {arguments.master}, at least two needed")
        return 1

    # outlines, turned where the orientation swaps the sides
    boxes = []
    for name, x, y, orientation in placed:
        width, height = size if orientation in ("N", "S", "FN", "FS") else size[::-1]
        boxes.append((name, x, y, x + width, y + height))
    boxes.sort(key=lambda box: box[2])

    failed = []
    for lower, upper in zip(boxes, boxes[1:]):
        overlap = min(lower[3], upper[3]) - max(lower[1], upper[1])
        channel = upper[2] - lower[4]
        print(f"channels: {lower[0]} to {upper[0]}, {channel:.3f} um, side by side over {overlap:.3f} um")
        if overlap <= 0:
            failed.append(f"{lower[0]} and {upper[0]} do not face each other")
        elif channel < 0:
            failed.append(f"{lower[0]} and {upper[0]} overlap")
        elif channel > arguments.max_channel:
            failed.append(f"{lower[0]} to {upper[0]} {channel:.3f} um")

    widest = max(upper[2] - lower[4] for lower, upper in zip(boxes, boxes[1:]))
    print(f"channels: {len(boxes)} partitions, widest channel {widest:.3f} um (limit {arguments.max_channel:g})")
    if failed:
        print(f"channels: FAIL {'; '.join(failed)}")
        return 1
    print("channels: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
