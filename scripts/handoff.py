#!/usr/bin/env python3

import argparse
import csv
import glob
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib

import klayout.db

CORNER_TAGS = {"slow": "SS", "typical": "TT", "fast": "FF"}


class HandoffError(Exception):
    pass


def pairs(values):
    found = {}
    for value in values or []:
        name, separator, path = value.partition("=")
        if not separator:
            raise HandoffError(f"{value} is not NAME=PATH")
        found[name] = path
    return found


def read_text(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise HandoffError(f"missing or empty {path}")
    with open(path, errors="replace") as handle:
        return handle.read()


def read_report(run):
    report = json.loads(read_text(os.path.join(run, "report.json")))
    for key in ("verdict", "name", "figures", "checks", "inputs"):
        if key not in report:
            raise HandoffError(f"{run}/report.json has no {key}")
    return report


def figure(report, name):
    if name not in report["figures"]:
        raise HandoffError(f"sign-off run {report['name']} has no figure {name}")
    return report["figures"][name]


def item(report, check, name):
    for entry in report["checks"].get(check, {}).get("items", []):
        if entry["name"] == name:
            return entry
    raise HandoffError(f"sign-off run {report['name']} has no item {check} {name}")


def verdict_line(report):
    passed = sum(check["status"] == "pass" for check in report["checks"].values())
    idle = [name for name, check in report["checks"].items() if check["status"] == "n/a"]
    failed = [name for name, check in report["checks"].items() if check["status"] not in ("pass", "n/a")]
    line = f"SIGNOFF {report['verdict']} {report['name']}: {passed} passed"
    if failed:
        line += "; not passed: " + ", ".join(failed)
    if idle:
        line += "; not applicable: " + ", ".join(idle)
    if report.get("not_run"):
        line += "; not run: " + ", ".join(report["not_run"])
    return line


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def write(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def inputs(arguments):
    missing = [path for path in arguments.files if not os.path.isfile(path) or os.path.getsize(path) == 0]
    for path in missing:
        print(f"handoff: missing {path}")
    if missing:
        raise HandoffError(f"{len(missing)} of {len(arguments.files)} inputs are missing")
    print(f"handoff: {len(arguments.files)} inputs present")


# a view session reads the cell libraries of its own corner alone, and
# constraints with no port drivers
def views(arguments):
    logs = pairs(arguments.log)
    if set(logs) != set(CORNER_TAGS):
        raise HandoffError(f"{arguments.level}: views logs for {sorted(logs)}, not for every corner")
    for corner, log in logs.items():
        read = re.findall(r"^read (\S+)", read_text(log), re.M)
        libraries = [path for path in read if re.search(r"\.lib(\.gz)?$", path)]
        constraints = [path for path in read if path.endswith(".sdc")]
        if not libraries or len(constraints) != 1:
            raise HandoffError(f"{log}: {len(libraries)} libraries and {len(constraints)} constraint files read")
        own = CORNER_TAGS[corner]
        for path in libraries:
            name = os.path.basename(path)
            for other, tag in CORNER_TAGS.items():
                if other != corner and (f"_{tag}_" in name or name.endswith(f"_{other}.lib")):
                    raise HandoffError(f"{log}: the {corner} view read {path}")
        if not any(f"_{own}_" in os.path.basename(path) for path in libraries):
            raise HandoffError(f"{log}: the {corner} view read no {own} cell library")
        pending = [os.path.join(arguments.root, constraints[0])]
        while pending:
            path = pending.pop()
            text = read_text(path)
            if re.search(r"^\s*set_driving_cell", text, re.M):
                raise HandoffError(f"{path}: the {corner} view of {arguments.level} was made with port drivers")
            pending += re.findall(r"^\s*source\s+(\S+)", text, re.M)
    print(f"handoff: {arguments.level} views, one session a corner, no port drivers")


def gds(arguments):
    def load(path):
        layout = klayout.db.Layout()
        layout.read(path)
        return layout

    def shapes(layout, cell):
        return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())

    top = load(arguments.top)
    partition = load(arguments.partition)
    top_cell = top.cell(arguments.top_cell)
    if top_cell is None:
        raise HandoffError(f"{arguments.top}: no cell {arguments.top_cell}")
    placed = {}
    for instance in top_cell.each_inst():
        placed[instance.cell.name] = placed.get(instance.cell.name, 0) + instance.size()

    lines = [f"GDS of {arguments.top_cell} and {arguments.partition_cell}", ""]
    lines.append(f"{'cell':20} {'file':>12} {'placed':>7} {'shapes':>9} {'cells below':>12}  outline (um)")
    empty = []
    for layout, path, name, count in ((top, arguments.top, arguments.top_cell, "-"),
                                      (top, arguments.top, arguments.partition_cell, placed.get(arguments.partition_cell, 0)),
                                      (partition, arguments.partition, arguments.partition_cell, "-"),
                                      (top, arguments.top, arguments.memory_cell, placed.get(arguments.memory_cell, 0))):
        cell = layout.cell(name)
        if cell is None:
            raise HandoffError(f"{path}: no cell {name}")
        box = cell.dbbox()
        outline = "empty" if box.empty() else f"{box.width():.3f} x {box.height():.3f}"
        lines.append(f"{name:20} {os.path.basename(path):>12} {count:>7} {shapes(layout, cell):>9} {cell.child_cells():>12}  {outline}")
        if box.empty():
            empty.append(name)

    if placed.get(arguments.partition_cell, 0) != arguments.partitions:
        raise HandoffError(f"{arguments.top}: {placed.get(arguments.partition_cell, 0)} {arguments.partition_cell}, "
                           f"{arguments.partitions} expected")
    if placed.get(arguments.memory_cell, 0) != arguments.memories:
        raise HandoffError(f"{arguments.top}: {placed.get(arguments.memory_cell, 0)} {arguments.memory_cell}, "
                           f"{arguments.memories} expected")
    merged = top.cell(arguments.partition_cell)
    alone = partition.cell(arguments.partition_cell)
    if shapes(top, merged) != shapes(partition, alone) or merged.dbbox() != alone.dbbox():
        raise HandoffError(f"the {arguments.partition_cell} in {arguments.top} differs from {arguments.partition}")
    if arguments.partition_cell in empty or arguments.top_cell in empty:
        raise HandoffError(f"{arguments.top}: {arguments.partition_cell} or {arguments.top_cell} has no layout")

    lines.append("")
    lines.append(f"The {arguments.partition_cell} cell in {os.path.basename(arguments.top)} has as many shapes and the "
                 f"same outline as in {os.path.basename(arguments.partition)}.")
    if arguments.memory_cell in empty:
        lines.append(f"{arguments.memory_cell} is an empty cell: the kit has no layout for it, so the chip merges "
                     "the memory's own GDS under this name.")
    write(arguments.out, lines)
    print(f"handoff: {arguments.top_cell} GDS holds {arguments.partitions} {arguments.partition_cell} and "
          f"{arguments.memories} {arguments.memory_cell}" + (" (empty)" if arguments.memory_cell in empty else ""))


# both modules of the netlist for LVS, each once and with its supply ports
def netlist(arguments):
    text = read_text(arguments.netlist)
    for module in arguments.modules:
        found = re.findall(rf"^module {module} \((.*?)\);(.*?)^endmodule", text, re.M | re.S)
        if len(found) != 1:
            raise HandoffError(f"{arguments.netlist}: module {module} defined {len(found)} times")
        ports, body = found[0]
        for supply in arguments.supplies:
            if not re.search(rf"^\s*{supply},?$", ports, re.M) or not re.search(rf"^\s*inout {supply};", body, re.M):
                raise HandoffError(f"{arguments.netlist}: module {module} has no supply port {supply}")
    print(f"handoff: {arguments.netlist} holds {', '.join(arguments.modules)} with {', '.join(arguments.supplies)}")


# the sign-off run read these files; the hand-off must come from the same ones
def provenance(arguments):
    lines = []
    differing = []
    for level, run in pairs(arguments.run).items():
        report = read_report(run)
        checked = 0
        for path, digest in sorted(report["inputs"].items()):
            local = os.path.join(arguments.root, path)
            if not os.path.isfile(local):
                differing.append(f"{level}: {path}, which the sign-off run read, is missing")
            elif sha256(local) != digest:
                differing.append(f"{level}: {path} differs from the file that the sign-off run read")
            checked += 1
        lines.append(f"{level}: {checked} files that the sign-off run {run} read are unchanged")
    for line in differing:
        print(f"handoff: {line}")
    if differing:
        raise HandoffError(f"{len(differing)} files differ from those the sign-off runs read")
    write(arguments.out, lines)
    print("\n".join(f"handoff: {line}" for line in lines))


def ir(arguments):
    runs = pairs(arguments.run)
    lines = [f"Static IR drop at the workload, from the sign-off runs ({arguments.budget:g}% per rail in all)", ""]
    lines.append(f"{'level':9} {'rail':5} {'drop %':>8} {'mV':>6} {'limit %':>8} {'average mV':>11}  worst instance and place (um)")
    used = {}
    details = []
    for level, run in runs.items():
        report = read_report(run)
        notes = " ".join(report["checks"]["ir"].get("notes", []))
        for rail in arguments.rails:
            text = item(report, "ir", f"drop/{rail}")["text"]
            match = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)", text)
            if not match:
                raise HandoffError(f"{run}: cannot read the {rail} drop from '{text}'")
            percent, limit, millivolts, instance, x, y = match.groups()
            log = read_text(os.path.join(run, "ir", f"{rail}.log"))
            supply = re.search(r"Supply voltage\s*:\s*(\S+) V", log)
            average = re.search(r"Average IR drop\s*:\s*(\S+) V", log)
            if not supply or not average:
                raise HandoffError(f"{run}/ir/{rail}.log has no supply voltage or average drop")
            with open(os.path.join(run, "ir", f"{rail}.voltage.csv")) as handle:
                nodes = list(csv.DictReader(handle))
            if not nodes:
                raise HandoffError(f"{run}/ir/{rail}.voltage.csv is empty")
            voltages = [float(node["Voltage"]) for node in nodes]
            # the first rail is the supply, the second the ground
            if rail == arguments.rails[0]:
                worst_node = f"{(float(supply.group(1)) - min(voltages)) * 1000:.2f} mV below {float(supply.group(1)):.2f} V"
            else:
                worst_node = f"{max(voltages) * 1000:.2f} mV above 0 V"
            lines.append(f"{level:9} {rail:5} {float(percent):8.3f} {float(millivolts):6.2f} {float(limit):8.2f} "
                         f"{float(average.group(1)) * 1000:11.2f}  {instance} ({x}, {y})")
            details.append(f"{level} {rail}: {len(nodes)} nodes in ir/{rail}.voltage.csv, the worst {worst_node}")
            used[rail] = used.get(rail, 0.0) + float(percent)
        details.append(f"{level}: {notes}")
    lines += ["", *details, ""]
    lines.append("The partition's drop adds to the top's, so the block uses at most their sum:")
    for rail, percent in used.items():
        lines.append(f"  {rail}: {percent:.3f}% used, {arguments.budget - percent:.3f}% of the {arguments.budget:g}% left to the chip")
    write(arguments.out, lines)
    print(f"handoff: IR drop of {len(runs)} levels")


def power(arguments):
    runs = pairs(arguments.run)
    reports = {level: read_report(run) for level, run in runs.items()}
    parts = ("internal", "switching", "leakage", "clock", "sequential", "combinational", "macro")
    lines = ["Power at the workload, from the sign-off runs (mW)", ""]
    lines.append(f"{'level':9} {'total':>8} " + " ".join(f"{part:>13}" for part in parts))
    for level, report in reports.items():
        lines.append(f"{level:9} {figure(report, 'power_mw'):8.2f} "
                     + " ".join(f"{figure(report, part + '_power_mw'):13.2f}" for part in parts))
    lines.append("")
    for level, report in reports.items():
        lines.append(f"{level}: {item(report, 'power', 'total')['text']}")
        for note in report["checks"]["power"].get("notes", []):
            lines.append(f"{level}: {note}")
    lines.append("")

    # the top's macros: the memories' own Liberty power, the partitions at the
    # power of their own run, and the budget that the limits add a memory
    top = reports[arguments.top]
    partition = reports[arguments.partition]
    with open(arguments.limits, "rb") as handle:
        limits = tomllib.load(handle)
    budget = limits.get("power", {}).get("macro_mw", {}).get(arguments.memory)
    if budget is None:
        raise HandoffError(f"{arguments.limits} gives no macro_mw for {arguments.memory}")
    sums = {"memory": 0.0, "partition": 0.0, "cells": 0.0}
    counts = {"memory": 0, "partition": 0}
    with open(os.path.join(runs[arguments.top], "power", "instances.tsv")) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            kind = {arguments.memory: "memory", arguments.partition: "partition"}.get(row["cell"], "cells")
            sums[kind] += float(row["total_w"]) * 1000
            if kind in counts:
                counts[kind] += 1
    partition_mw = figure(partition, "power_mw")
    macro_mw = figure(top, "macro_power_mw")
    assumed = macro_mw - sums["memory"] - counts["partition"] * partition_mw
    lines.append(f"{arguments.top} by kind of instance (mW):")
    for label, value in (("own cells", sums["cells"]),
                         (f"{counts['memory']} {arguments.memory}, from its Liberty", sums["memory"]),
                         (f"{counts['memory']} {arguments.memory}, the limits' {budget:g} mW each", assumed),
                         (f"{counts['partition']} {arguments.partition} at {partition_mw:.3f} mW each",
                          counts["partition"] * partition_mw),
                         ("total", figure(top, "power_mw"))):
        lines.append(f"  {label:52} {value:8.2f}")
    if abs(assumed - counts["memory"] * budget) > 0.01 * counts["memory"] * budget:
        raise HandoffError(f"the top's macro power leaves {assumed:.2f} mW for the memory budget, "
                           f"not {counts['memory'] * budget:g} mW")
    write(arguments.out, lines)
    print(f"handoff: power of {len(runs)} levels")


def timing(arguments):
    reports = {level: read_report(run) for level, run in pairs(arguments.run).items()}
    lines = ["Worst setup and hold slack in ps: the router's reports in this folder beside the sign-off runs'", ""]
    lines.append(f"{'level':9} {'mode':6} {'corner':6} {'setup':>9} {'hold':>9} {'sign-off setup':>15} {'sign-off hold':>14}")
    for level, report in reports.items():
        for mode in arguments.modes:
            for corner in CORNER_TAGS.values():
                text = read_text(os.path.join(arguments.reports, f"{level}_{mode}_{corner}.rpt"))
                setup = re.search(r"^setup\s+worst\s+(\S+)", text, re.M)
                hold = re.search(r"^hold\s+worst\s+(\S+)", text, re.M)
                if not setup or not hold:
                    raise HandoffError(f"{level}_{mode}_{corner}.rpt has no worst slack")
                signoff_setup = figure(report, f"setup_slack_{mode}_{corner}_ns") * 1000
                signoff_hold = figure(report, f"hold_slack_{mode}_{corner}_ns") * 1000
                lines.append(f"{level:9} {mode:6} {corner:6} {float(setup.group(1)):9.1f} {float(hold.group(1)):9.1f} "
                             f"{signoff_setup:15.1f} {signoff_hold:14.1f}")
    lines += ["", "The sign-off runs extract their own wires, so their figures differ by a few ps."]
    for level, report in reports.items():
        lines.append(f"{level}: {verdict_line(report)}")
    write(arguments.out, lines)
    print(f"handoff: timing summary of {len(reports)} levels")


# the flat checks of the top: their reports, renamed by corner, and the
# lines that judge them
def flat(arguments):
    lines = ["Flat timing across the hierarchy (make check-top-flat), in ps", ""]
    for mode in arguments.modes:
        for corner, tag in CORNER_TAGS.items():
            if corner == "typical":
                continue
            name = f"{mode}_{corner}"
            verdicts = re.findall(r"^flat: .*$", read_text(os.path.join(arguments.flat, f"{name}.log")), re.M)
            if not any(re.match(r"flat: (PASS|FAIL) ", line) for line in verdicts):
                raise HandoffError(f"{arguments.flat}/{name}.log has no verdict")
            lines += verdicts
            for suffix in ("log", "setup_paths", "hold_paths", "crossing", "check_setup"):
                source = os.path.join(arguments.flat, f"{name}.{suffix}")
                read_text(source)
                shutil.copyfile(source, os.path.join(arguments.out, f"flat_{mode}_{tag}.{suffix}"))
    write(os.path.join(arguments.out, "flat.rpt"), lines)
    print(f"handoff: flat timing of {len(arguments.modes)} modes")


def clocks(arguments):
    top = read_report(pairs(arguments.run)[arguments.top])
    partition = read_report(pairs(arguments.run)[arguments.partition])
    domains = {}
    gaps = {}
    verdicts = []
    for corner, tag in CORNER_TAGS.items():
        if corner == "typical":
            continue
        log = os.path.join(arguments.flat, f"clocks_{corner}.log")
        text = read_text(log)
        for match in re.finditer(r"^clocks: \S+ (\S+), (\d+) registers, insertion ([\d.]+) to ([\d.]+) ps \(mean ([\d.]+), "
                                 r"limit (\d+)\), skew ([\d.]+) ps \(limit (\d+)\)", text, re.M):
            clock, count, least, most, mean, limit, skew, skew_limit = match.groups()
            domains[(clock, tag)] = (count, least, most, mean, limit, skew, skew_limit)
        for match in re.finditer(r"^clocks: \S+ clk_core to (\S+), (\d+) register pairs, largest gap ([\d.]+) ps "
                                 r"\(limit (\d+)\)(?:, (.*))?$", text, re.M):
            clock, count, gap, limit, pair = match.groups()
            gaps[(clock, tag)] = (count, gap, limit, pair or "")
        verdict = re.search(r"^clocks: (PASS|FAIL.*)$", text, re.M)
        if not verdict:
            raise HandoffError(f"{log} has no verdict")
        verdicts.append(f"{tag}: clocks: {verdict.group(1)}")
        shutil.copyfile(log, os.path.join(arguments.out, f"clocks_{tag}.log"))
    for clock in ("clk_core", "clk_half", "clk_qtr"):
        for tag in ("SS", "FF"):
            if (clock, tag) not in domains:
                raise HandoffError(f"no {clock} figures at {tag} in {arguments.flat}")

    lines = ["Clock trees across the hierarchy (make check-top-clocks), in ps", ""]
    lines.append(f"{'clock':9} {'corner':6} {'registers':>9} {'insertion':>17} {'mean':>7} {'limit':>6} {'skew':>6} {'limit':>6}")
    for (clock, tag), (count, least, most, mean, limit, skew, skew_limit) in sorted(domains.items()):
        lines.append(f"{clock:9} {tag:6} {count:>9} {least:>8} to {most:>5} {mean:>7} {limit:>6} {skew:>6} {skew_limit:>6}")
    lines += ["", "Divided clocks against clk_core at every register pair that a path joins:"]
    for (clock, tag), (count, gap, limit, pair) in sorted(gaps.items()):
        lines.append(f"{clock:9} {tag:6} {count:>6} pairs, largest gap {gap} ps (limit {limit}), {pair}")
    lines += ["", *verdicts, "", "Mean clock arrival at the registers of each level alone, from the sign-off runs (ps):"]
    for level, report in ((arguments.top, top), (arguments.partition, partition)):
        for name, value in sorted(report["figures"].items()):
            match = re.match(r"clock_arrival_(\w+)_(func|shift)_(SS|TT|FF)_ns$", name)
            if match:
                lines.append(f"{level:9} {match.group(1):9} {match.group(2):6} {match.group(3)} {value * 1000:7.1f}")
    write(os.path.join(arguments.out, "clocks.rpt"), lines)
    print("handoff: clock report")


def manifest(arguments):
    root = os.path.abspath(arguments.root)
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, cwd=arguments.repo)
    status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, cwd=arguments.repo)
    if head.returncode or status.returncode:
        raise HandoffError("git cannot read the commit: " + (head.stderr or status.stderr).strip())
    changed = status.stdout.splitlines()

    lines = [f"commit {head.stdout.strip()}"]
    lines.append("tree clean" if not changed else f"tree not clean, {len(changed)} paths:")
    lines += [f"  {line}" for line in changed]
    lines.append("")
    lines.append("sign-off runs")
    for level, run in pairs(arguments.run).items():
        report = read_report(run)
        lines.append(f"  {run}/report.json  {sha256(os.path.join(run, 'report.json'))}")
        lines.append(f"    signoff {report.get('version', '?')}: {verdict_line(report)}")
    lines.append("")
    lines += read_text(arguments.provenance).splitlines()
    lines.append("")
    lines.append("stage stamps (the key of this commit, and the stamp found)")
    for stage, path in pairs(arguments.stamp).items():
        stem = re.sub(r"\.[0-9a-f]{16}$", "", path)
        found = sorted(candidate for candidate in glob.glob(stem + ".*")
                       if re.fullmatch(r"[0-9a-f]{16}", candidate[len(stem) + 1:]))
        state = "this commit" if os.path.exists(path) else "another key" if found else "none"
        lines.append(f"  {stage:16} {os.path.basename(path):28} {state:12} {' '.join(os.path.basename(f) for f in found)}")
    lines.append("")
    lines.append("files, in the form that sha256sum -c manifest.txt checks in this folder")
    files = []
    for folder, _, names in os.walk(root):
        for name in names:
            path = os.path.join(folder, name)
            if os.path.abspath(path) != os.path.abspath(arguments.out):
                files.append(os.path.relpath(path, root))
    for path in sorted(files):
        lines.append(f"{sha256(os.path.join(root, path))}  {path}")
    write(arguments.out, lines)
    print(f"handoff: manifest of {len(files)} files, commit {head.stdout.strip()[:12]}, "
          + ("tree clean" if not changed else f"{len(changed)} paths changed"))


def main():
    parser = argparse.ArgumentParser(description="checks and reports of the hand-off set")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("inputs")
    command.add_argument("files", nargs="+")

    command = commands.add_parser("views")
    command.add_argument("--level", required=True)
    command.add_argument("--log", action="append", required=True, help="CORNER=LOG of each view session")
    command.add_argument("--root", default=".")

    command = commands.add_parser("gds")
    command.add_argument("--top", required=True)
    command.add_argument("--partition", required=True)
    command.add_argument("--top-cell", default="fau_top")
    command.add_argument("--partition-cell", default="fau_lane")
    command.add_argument("--memory-cell", default="fakeregfile_128x64")
    command.add_argument("--partitions", type=int, default=8)
    command.add_argument("--memories", type=int, default=16)
    command.add_argument("--out", required=True)

    command = commands.add_parser("netlist")
    command.add_argument("--netlist", required=True)
    command.add_argument("--modules", nargs="+", required=True)
    command.add_argument("--supplies", nargs="+", default=["VDD", "VSS"])

    command = commands.add_parser("provenance")
    command.add_argument("--run", action="append", required=True, help="LEVEL=sign-off run folder")
    command.add_argument("--root", default=".")
    command.add_argument("--out", required=True)

    command = commands.add_parser("ir")
    command.add_argument("--run", action="append", required=True)
    command.add_argument("--rails", nargs=2, default=["VDD", "VSS"])
    command.add_argument("--budget", type=float, default=2.5)
    command.add_argument("--out", required=True)

    command = commands.add_parser("power")
    command.add_argument("--run", action="append", required=True)
    command.add_argument("--top", default="fau_top")
    command.add_argument("--partition", default="fau_lane")
    command.add_argument("--memory", default="fakeregfile_128x64")
    command.add_argument("--limits", required=True)
    command.add_argument("--out", required=True)

    command = commands.add_parser("timing")
    command.add_argument("--run", action="append", required=True)
    command.add_argument("--reports", required=True)
    command.add_argument("--modes", nargs="+", default=["func", "shift"])
    command.add_argument("--out", required=True)

    command = commands.add_parser("flat")
    command.add_argument("--flat", required=True)
    command.add_argument("--modes", nargs="+", default=["func", "shift"])
    command.add_argument("--out", required=True)

    command = commands.add_parser("clocks")
    command.add_argument("--flat", required=True)
    command.add_argument("--run", action="append", required=True)
    command.add_argument("--top", default="fau_top")
    command.add_argument("--partition", default="fau_lane")
    command.add_argument("--out", required=True)

    command = commands.add_parser("manifest")
    command.add_argument("--root", required=True)
    command.add_argument("--repo", default=".")
    command.add_argument("--run", action="append", required=True)
    command.add_argument("--provenance", required=True)
    command.add_argument("--stamp", action="append", default=[], help="STAGE=stamp path of this commit")
    command.add_argument("--out", required=True)

    arguments = parser.parse_args()
    try:
        globals()[arguments.command](arguments)
    except (HandoffError, OSError, ValueError, KeyError) as error:
        print(f"handoff: FAIL {arguments.command}: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
