#!/usr/bin/env python3
"""Figures of each path class from the reports of path_classes.tcl.

Path is the data path from the launching clock pin, or from the port after
its external delay, to the endpoint. Wire is the nets' own delay plus each
stage's delay in proportion to the wire's part of its load, with a fixed
capacitance taken for each input pin.
"""
import argparse
import re

PIN_FF = 0.5
POINT = re.compile(r'^\s*((?:\d+\s+[\d.]+\s+)?)[\d.]+\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)')


def classes(report):
    for block in re.split(r'^### ', open(report).read(), flags=re.M)[1:]:
        name, text = block.split('\n', 1)
        yield name, text


def figures(text):
    if text.startswith('no path'):
        return None
    start = end = None
    cells, wire, loaded = 0, 0.0, 0.0
    flavours = {'R': 0, 'L': 0, 'SL': 0}
    startpoint = re.search(r'^Startpoint: (\S+)', text, re.M)
    endpoint = re.search(r'^Endpoint: (\S+)', text, re.M)
    if not startpoint or not endpoint:
        raise ValueError('no path report in the block')
    startpoint, endpoint = startpoint.group(1), endpoint.group(1)
    for line in text.split('\n'):
        if 'data arrival time' in line:
            break
        point = POINT.match(line)
        if not point:
            continue
        drive, delay, time, ref = point.group(1).split(), float(point.group(2)), float(point.group(3)), point.group(5)
        if start is None:
            start = time
        elif drive and ref not in ('in', 'out'):
            fanout, cap = int(drive[0]), float(drive[1])
            if cap > 0:
                loaded += delay * max(0.0, cap - PIN_FF * fanout) / cap
            cells += 1
            flavour = re.search(r'_ASAP7_75t_(R|L|SL)$', ref)
            if flavour:
                flavours[flavour.group(1)] += 1
        elif not drive:
            wire += delay
        end = time
    slack = float(re.search(r'^\s*(-?[\d.]+)\s+slack', text, re.M).group(1))
    path = end - start
    return dict(slack=slack, path=path, cells=cells, wire=100 * (wire + loaded) / path if path > 0 else 0.0,
                startpoint=startpoint, endpoint=endpoint, **flavours)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('reports', nargs='+')
    args = parser.parse_args()
    for report in args.reports:
        print(report)
        for name, text in classes(report):
            try:
                row = figures(text)
            except ValueError as error:
                raise SystemExit(f'{report}: {name}: {error}')
            if row is None:
                print(f'  {name:20s} no path')
                continue
            print(f"  {name:20s} {row['slack']:+9.1f} {row['path']:7.1f} {row['cells']:3d} "
                  f"{row['R']}/{row['L']}/{row['SL']:<3d} {row['wire']:3.0f}%  {row['startpoint']} -> {row['endpoint']}")


if __name__ == '__main__':
    main()
