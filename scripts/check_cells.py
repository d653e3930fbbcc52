#!/usr/bin/env python3

import argparse
import re
import sys

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")
SLVT = re.compile(r"_ASAP7_75t_SL$")


def read_lef(paths):
    cells = {}
    sites = {}
    blocks = set()
    name = None
    site = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "SITE" and len(words) == 2:
                    site = words[1]
                elif site and words[0] == "SIZE":
                    sites[site] = float(words[3])
                    site = None
                elif words[0] == "MACRO":
                    name = words[1]
                elif name and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(name)
                elif name and words[0] == "SIZE":
                    cells[name] = float(words[1]) * float(words[3])
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return cells, sites, blocks


def read_def(path):
    with open(path) as def_file:
        text = def_file.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+-?\d+\s+-?\d+\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+\d+", text, re.M)
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not rows or not components:
        raise ValueError(f"{path}: no UNITS, ROW or COMPONENTS section")
    masters = [statement.split()[2] for statement in components.group(1).split(";") if statement.strip().startswith("-")]
    return int(units.group(1)), rows, masters


def main():
    parser = argparse.ArgumentParser(description="SLVT share and utilization of a placed or routed layout")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--max-slvt", type=float, default=0.35)
    parser.add_argument("--max-utilization", type=float, default=0.70)
    arguments = parser.parse_args()

    cells, sites, blocks = read_lef(arguments.lef)
    units, rows, masters = read_def(arguments.def_file)

    unknown = sorted({master for master in masters if master not in cells})
    missing_sites = sorted({row[0] for row in rows if row[0] not in sites})
    if unknown or missing_sites:
        print(f"cells: no LEF size for {', '.join((unknown + missing_sites)[:5])}")
        return 1

    core_area = sum(int(columns) * int(step) / units * int(lines) * sites[site] for site, columns, lines, step in rows)
    # macros stand outside the rows, so they count neither as cells nor in the area
    masters = [master for master in masters if master not in blocks]
    logic = [master for master in masters if not PHYSICAL_ONLY.match(master)]
    if not logic:
        print("cells: no logic cells in the layout")
        return 1
    slvt = [master for master in logic if SLVT.search(master)]
    cell_area = sum(cells[master] for master in masters if not PHYSICAL_ONLY.match(master) or TAP.match(master))
    share = len(slvt) / len(logic)
    utilization = cell_area / core_area

    failed = []
    print(f"cells: {len(logic)} cells without taps and fill, {len(slvt)} SLVT ({share:.1%}, limit {arguments.max_slvt:.0%})")
    if share > arguments.max_slvt:
        failed.append("slvt_share")
    print(f"cells: {cell_area:.1f} um2 of cells and taps in {core_area:.1f} um2 of core rows, "
          f"utilization {utilization:.1%} (limit {arguments.max_utilization:.0%})")
    if utilization > arguments.max_utilization:
        failed.append("utilization")
    print(f"cells: FAIL {' '.join(failed)}" if failed else "cells: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
