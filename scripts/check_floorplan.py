#!/usr/bin/env python3

import argparse
import re
import sys

UTILIZATION = (0.56, 0.60)
DIE_HEIGHT_UM = (27.0, 29.0)
SIGNAL_PIN_LAYERS = {"M4", "M5"}
SUPPLY_PIN_LAYER = "M6"
TOP_LAYER = 6
CHAINS = 2
CLOCK_PINS = ("clk_core", "clk_half")
SITES = {}

EDGES = [
    ("lane_", "west"),
    ("sym_", "east"),
    ("clk_", "north"),
    ("rst_n", "north"),
    ("scan_", "north"),
    ("cfg_", "north"),
    ("pilot_", "north"),
    ("ef_", "south"),
    ("offset_", "south"),
    ("desc_", "south"),
]


def read_lef(paths):
    cells = {}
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
                    SITES[site] = float(words[3])
                    site = None
                elif words[0] == "MACRO":
                    name = words[1]
                    cells[name] = {"area": 0.0, "class": ""}
                elif name and words[0] == "CLASS" and not cells[name]["class"]:
                    cells[name]["class"] = words[1]
                elif name and words[0] == "SIZE":
                    cells[name]["area"] = float(words[1]) * float(words[3])
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return cells


def sections(path):
    with open(path) as def_file:
        text = def_file.read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    found = {"units": units, "die": die, "rows": re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M)}
    for section in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.M | re.S)
        statements = match.group(1).split(";") if match else []
        found[section] = [statement.split() for statement in statements if statement.strip().startswith("-")]
    return found


def components(design):
    placed = {}
    for words in design["COMPONENTS"]:
        status = next((word for word in ("PLACED", "FIXED", "COVER") if word in words), None)
        location = None
        if status:
            at = words.index(status)
            location = (int(words[at + 2]), int(words[at + 3]))
        placed[words[1]] = {"master": words[2], "status": status, "location": location}
    return placed


def pins(design):
    found = {}
    for words in design["PINS"]:
        name = words[1]
        layers = [words[i + 1] for i, word in enumerate(words) if word == "LAYER"]
        location = None
        for status in ("PLACED", "FIXED"):
            if status in words:
                at = words.index(status)
                location = (int(words[at + 2]), int(words[at + 3]))
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        found[name] = {"layers": layers, "location": location, "use": use}
    return found


def nets(design):
    members = {}
    for words in design["NETS"]:
        name = words[1]
        terms = []
        for i, word in enumerate(words):
            if word == "(" and i + 3 < len(words) and words[i + 3] == ")":
                terms.append((words[i + 1], words[i + 2]))
        members[name] = terms
    return members


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else 0


def edge_of(location, die, slack):
    x, y = location
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] <= slack else "inside"


def check(arguments):
    failures = []
    cells = read_lef(arguments.lef)

    # settings of the flow
    settings = {}
    with open(arguments.config) as config:
        for line in config:
            match = re.match(r"\s*(?:override\s+)?export\s+(\w+)\s*[:?]?=\s*(.*)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    if settings.get("MAX_ROUTING_LAYER") != "M%d" % TOP_LAYER:
        failures.append("MAX_ROUTING_LAYER is %s, the partition routes on M1 to M%d" % (settings.get("MAX_ROUTING_LAYER"), TOP_LAYER))
    for key in ("MIN_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER"):
        if not 1 <= layer_number(settings.get(key, "")) <= TOP_LAYER:
            failures.append("%s is %s, outside M1 to M%d" % (key, settings.get(key), TOP_LAYER))

    # utilization at the floorplan
    floorplan = sections(arguments.floorplan)
    units = floorplan["units"]
    row_area = sum(int(row[3]) * int(row[4]) * int(row[5]) * SITES[row[0]] for row in floorplan["rows"])
    cell_area = sum(cells[item["master"]]["area"] for item in components(floorplan).values() if item["master"] in cells)
    utilization = cell_area / (row_area / units) if row_area else 0.0
    if not UTILIZATION[0] <= utilization <= UTILIZATION[1]:
        failures.append("floorplan utilization %.1f%%, the plan starts at 58%%" % (utilization * 100))
    die = floorplan["die"]
    height = (die[3] - die[1]) / units
    if not DIE_HEIGHT_UM[0] <= height <= DIE_HEIGHT_UM[1]:
        failures.append("die height %.2f um, the lane pitch leaves about 28 um" % height)

    placed = sections(arguments.placed)
    die = placed["die"]
    placed_cells = components(placed)
    placed_pins = pins(placed)
    placed_nets = nets(placed)

    # keep-outs: cells inside the core, nothing above the top routing layer
    rows = placed["rows"]
    core = (min(int(row[1]) for row in rows), min(int(row[2]) for row in rows),
            max(int(row[1]) + int(row[3]) * int(row[5]) for row in rows),
            max(int(row[2]) for row in rows) + int(round(SITES[rows[0][0]] * units)))
    for name, item in placed_cells.items():
        if item["status"] is None:
            failures.append("cell %s is not placed" % name)
        elif not (core[0] <= item["location"][0] < core[2] and core[1] <= item["location"][1] < core[3]):
            failures.append("cell %s lies outside the core" % name)
        if item["master"].startswith("DFFHQN"):
            failures.append("flop %s has no scan twin (%s)" % (name, item["master"]))
    for words in placed["SPECIALNETS"]:
        for i, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and i + 1 < len(words) and layer_number(words[i + 1]) > TOP_LAYER:
                failures.append("supply net %s has a shape on %s, kept free for the top" % (words[1], words[i + 1]))
                break

    # pins on their sides and layers
    slack = 0.5 * units
    for name, pin in placed_pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layers"] and set(pin["layers"]) != {SUPPLY_PIN_LAYER}:
                failures.append("supply pin %s on %s, not %s" % (name, ",".join(pin["layers"]), SUPPLY_PIN_LAYER))
            continue
        if pin["location"] is None:
            failures.append("pin %s is not placed" % name)
            continue
        if not set(pin["layers"]) <= SIGNAL_PIN_LAYERS:
            failures.append("pin %s on %s" % (name, ",".join(pin["layers"])))
        wanted = next((edge for prefix, edge in EDGES if name.startswith(prefix)), None)
        found = edge_of(pin["location"], die, slack)
        if wanted is None:
            failures.append("pin %s belongs to no group of the plan" % name)
        elif found != wanted:
            failures.append("pin %s is on the %s edge, the plan puts it on the %s edge" % (name, found, wanted))

    # bit order, north to south
    for bus in ("lane_data", "sym_data"):
        heights = [placed_pins[name]["location"][1] for name in sorted((name for name in placed_pins if name.startswith(bus + "[")), key=bit_index) if placed_pins[name]["location"]]
        if any(lower >= higher for higher, lower in zip(heights, heights[1:])):
            failures.append("%s is not in bit order from north to south" % bus)

    # clocks adjacent, at mid-length
    north = sorted((pin["location"][0], name) for name, pin in placed_pins.items() if pin["location"] and edge_of(pin["location"], die, slack) == "north")
    order = [name for _, name in north]
    if all(name in order for name in CLOCK_PINS):
        if abs(order.index(CLOCK_PINS[0]) - order.index(CLOCK_PINS[1])) != 1:
            failures.append("clk_core and clk_half are not adjacent")
        middle = (die[0] + die[2]) / 2
        for name in CLOCK_PINS:
            if abs(placed_pins[name]["location"][0] - middle) > 0.1 * (die[2] - die[0]):
                failures.append("%s is not at the partition's mid-length" % name)

    # scan chains
    failures.extend(check_chains(placed_cells, placed_nets))

    for failure in failures:
        print("FAIL %s" % failure)
    if not failures:
        print("PASS utilization %.1f%%, die height %.2f um, %d pins on their edges, %d chains complete" % (utilization * 100, height, len(placed_pins), CHAINS))
    return 1 if failures else 0


def bit_index(name):
    return int(re.search(r"\[(\d+)\]", name).group(1))


def check_chains(placed_cells, placed_nets):
    failures = []
    net_of = {}
    port_net = {}
    for net, terms in placed_nets.items():
        for inst, pin in terms:
            if inst == "PIN":
                port_net[pin.replace("\\", "")] = net
            else:
                net_of[(inst, pin)] = net
    master = {name: item["master"] for name, item in placed_cells.items()}
    flops = {name for name, cell in master.items() if cell.startswith("SDFH")}
    seen = set()
    lengths = []
    for index in range(CHAINS):
        end = "scan_out[%d]" % index
        net = port_net.get("scan_in[%d]" % index)
        length = 0
        while True:
            targets = scan_targets(net, master, net_of, placed_nets) if net else []
            if len(targets) != 1:
                failures.append("chain %d has %d ways on from net %s" % (index, len(targets), net))
                break
            kind, inst, output = targets[0]
            if kind == "port":
                if inst != end:
                    failures.append("chain %d ends at %s" % (index, inst))
                break
            if inst in seen:
                failures.append("chain %d passes %s twice" % (index, inst))
                break
            seen.add(inst)
            length += kind == "flop"
            net = net_of.get((inst, output))
        lengths.append(length)
    missing = flops - seen
    if missing:
        failures.append("%d scan flops are on no chain, such as %s" % (len(missing), sorted(missing)[0]))
    if lengths and max(lengths) - min(lengths) > 0.02 * max(lengths):
        failures.append("chains of %s flops are not balanced" % lengths)
    return failures


def scan_targets(net, master, net_of, placed_nets, depth=0):
    targets = []
    for inst, pin in placed_nets.get(net, []):
        cell = master.get(inst, "")
        if inst == "PIN" and pin.replace("\\", "").startswith("scan_out"):
            targets.append(("port", pin.replace("\\", ""), None))
        elif cell.startswith("SDFH") and pin == "SI":
            targets.append(("flop", inst, "QN"))
        elif cell.startswith("DLL") and pin == "D":
            targets.append(("latch", inst, "Q"))
        elif cell.startswith("BUF") and pin == "A" and depth < 4 and (inst, "Y") in net_of:
            targets.extend(scan_targets(net_of[(inst, "Y")], master, net_of, placed_nets, depth + 1))
    return targets


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--config", required=True)
    sys.exit(check(parser.parse_args()))
