#!/usr/bin/env python3
import argparse
import json
import sys

FOLDERS = ("rtl", "model", "tb", "macros")

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("--root", required=True, help="folder that holds the patched copies")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

with open(arguments.design) as handle:
    design = json.load(handle)


def moved(path):
    if path.split("/")[0] not in FOLDERS:
        return path
    return f"{arguments.root}/{path}"


def move_list(section, key):
    if key in section:
        section[key] = [moved(path) for path in section[key]]


move_list(design, "files")
move_list(design, "inc")
move_list(design["bench"], "files")
move_list(design["bench"], "inc")
design["model"] = moved(design["model"])

names = [path for path in design["files"] + design["bench"]["files"] if not path.startswith(arguments.root)]
if names:
    sys.exit(f"eco design: sources outside the patched copies: {' '.join(names)}")

with open(arguments.out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
