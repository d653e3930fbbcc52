#!/usr/bin/env python3
"""Delay and leakage of the kit's LVT and SLVT cells against RVT.

Each cell's delay is the worse of rise and fall on one arc of its NLDM
table at the given input slew and load, and its leakage the mean of its
state-dependent values. The summary is the geometric mean over the cells.
"""
import argparse
import gzip
import math
import os
import re

import numpy as np

FILES = {'SIMPLE': 'asap7sc7p5t_SIMPLE_{flavour}_{corner}_nldm_211120.lib.gz',
         'INVBUF': 'asap7sc7p5t_INVBUF_{flavour}_{corner}_nldm_220122.lib.gz',
         'AO': 'asap7sc7p5t_AO_{flavour}_{corner}_nldm_211120.lib.gz',
         'OA': 'asap7sc7p5t_OA_{flavour}_{corner}_nldm_211120.lib.gz',
         'SEQ': 'asap7sc7p5t_SEQ_{flavour}_{corner}_nldm_220123.lib'}
FLAVOURS = {'RVT': 'R', 'LVT': 'L', 'SLVT': 'SL'}
CELLS = [('INVBUF', 'INVx1', 'A'), ('INVBUF', 'BUFx2', 'A'), ('SIMPLE', 'NAND2x1', 'A'),
         ('SIMPLE', 'AND2x2', 'A'), ('AO', 'AO22x1', 'A1'), ('OA', 'OA211x2', 'A1'),
         ('SIMPLE', 'XOR2x1', 'A'), ('SEQ', 'DFFHQNx1', 'CLK')]


def numbers(text):
    return [float(x) for x in re.findall(r'-?[\d.]+(?:e-?\d+)?', text)]


class Library:
    def __init__(self, path):
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as file:
            self.text = file.read()
        self.templates = {}
        for match in re.finditer(r'lu_table_template\s*\((\w+)\)\s*\{(.*?)\}', self.text, re.S):
            first = re.search(r'index_1\s*\("([^"]*)"\)', match.group(2))
            second = re.search(r'index_2\s*\("([^"]*)"\)', match.group(2))
            if first and second:
                self.templates[match.group(1)] = (numbers(first.group(1)), numbers(second.group(1)))

    def cell(self, name):
        start = self.text.index('cell (%s)' % name)
        depth = 0
        for at in range(self.text.index('{', start), len(self.text)):
            depth += {'{': 1, '}': -1}.get(self.text[at], 0)
            if depth == 0:
                return self.text[start:at]
        raise ValueError(name)

    def lookup(self, block, kind, slew, load):
        match = re.search(kind + r'\s*\((\w*)\)\s*\{(.*?)\}', block, re.S)
        first, second = self.templates[match.group(1)]
        own_first = re.search(r'index_1\s*\("([^"]*)"\)', match.group(2))
        own_second = re.search(r'index_2\s*\("([^"]*)"\)', match.group(2))
        first = numbers(own_first.group(1)) if own_first else first
        second = numbers(own_second.group(1)) if own_second else second
        values = np.array(numbers(re.search(r'values\s*\((.*?)\)\s*;', match.group(2), re.S).group(1)))
        values = values.reshape(len(first), len(second))
        row = [np.interp(load, second, values[index]) for index in range(len(first))]
        return float(np.interp(slew, first, row))

    def delay(self, cell, pin, slew, load):
        block = self.cell(cell)
        for match in re.finditer(r'timing\s*\(\s*\)\s*\{', block):
            arc = block[match.end():]
            arc = arc[:arc.find('timing ()')] if 'timing ()' in arc else arc
            if re.search(r'related_pin\s*:\s*"?(\w+)"?', arc).group(1) == pin:
                return max(self.lookup(arc, 'cell_rise', slew, load), self.lookup(arc, 'cell_fall', slew, load))
        raise KeyError(f'{cell} has no arc from {pin}')

    def leakage(self, cell):
        values = [float(value) for value in re.findall(
            r'leakage_power\s*\(\s*\)\s*\{\s*value\s*:\s*([\d.e-]+)', self.cell(cell)) if float(value) > 0]
        return sum(values) / len(values)


def geometric(values):
    return math.exp(sum(math.log(value) for value in values) / len(values))


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--lib-dir', default=os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'),
                                                          'platforms/asap7/lib/NLDM'))
    parser.add_argument('--slew', type=float, default=30.0, help='input slew, ps')
    parser.add_argument('--load', type=float, default=2.0, help='output load, fF')
    parser.add_argument('corners', nargs='+', help='SS, TT or FF')
    args = parser.parse_args()
    for corner in args.corners:
        print(f'{corner}: delay in ps at {args.slew} ps and {args.load} fF, ratio to RVT, leakage in pW')
        delays = {flavour: [] for flavour in FLAVOURS}
        leaks = {flavour: [] for flavour in FLAVOURS}
        libraries = {}
        for group, base, pin in CELLS:
            row = []
            for flavour, suffix in FLAVOURS.items():
                key = (group, flavour)
                if key not in libraries:
                    libraries[key] = Library(os.path.join(args.lib_dir, FILES[group].format(flavour=flavour, corner=corner)))
                name = f'{base}_ASAP7_75t_{suffix}'
                delays[flavour].append(libraries[key].delay(name, pin, args.slew, args.load))
                leaks[flavour].append(libraries[key].leakage(name))
                row.append(f'{flavour} {delays[flavour][-1]:6.1f} ({delays[flavour][-1] / delays["RVT"][-1]:.2f}) '
                           f'{leaks[flavour][-1]:9.4g}')
            print(f'  {base:9s} ' + '  '.join(row))
        delay = {flavour: geometric(values) for flavour, values in delays.items()}
        leak = {flavour: geometric(values) for flavour, values in leaks.items()}
        print('  mean      ' + '  '.join(f'{flavour} {delay[flavour]:6.1f} ({delay[flavour] / delay["RVT"]:.3f}) '
                                         f'leakage {leak[flavour] / leak["RVT"]:.1f}x' for flavour in FLAVOURS))


if __name__ == '__main__':
    main()
