#!/usr/bin/env python3
"""Cell count and area by top-level instance of a flat netlist."""

import argparse
import gzip
import re
import sys
from collections import defaultdict


def read_areas(paths):
    areas = {}
    cell_pattern = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)')
    area_pattern = re.compile(r'^\s*area\s*:\s*([0-9.eE+-]+)')
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        cell = None
        with opener(path, 'rt') as handle:
            for line in handle:
                match = cell_pattern.match(line)
                if match:
                    cell = match.group(1)
                    continue
                match = area_pattern.match(line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
                    cell = None
    return areas


def read_instances(path, top):
    """Yield (cell, instance) for every leaf instance of the top module."""
    text = open(path).read()
    start = re.search(r'^module\s+%s\b' % re.escape(top), text, re.M)
    if not start:
        sys.exit('unit_counts: module %s not found in %s' % (top, path))
    end = text.find('endmodule', start.end())
    body = text[start.end():end]
    statement = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(', re.M)
    keywords = {'input', 'output', 'inout', 'wire', 'assign', 'reg', 'logic', 'supply0', 'supply1'}
    for match in statement.finditer(body):
        cell, name = match.group(1), match.group(2)
        if cell in keywords:
            continue
        yield cell, name.lstrip('\\')


def unit_of(name):
    head = name.split('.', 1)[0]
    return head if '.' in name else 'top'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    args = parser.parse_args()

    areas = read_areas(args.liberty)
    counts = defaultdict(lambda: [0, 0, 0.0])
    macros = []
    missing = set()
    for cell, name in read_instances(args.netlist, args.top):
        if cell not in areas:
            missing.add(cell)
            continue
        if cell.startswith('fakeram'):
            macros.append((name, cell, areas[cell]))
            continue
        entry = counts[unit_of(name)]
        entry[0] += 1
        entry[1] += cell.startswith(('DFF', 'SDF'))
        entry[2] += areas[cell]
    if missing:
        sys.exit('unit_counts: no Liberty area for %s' % ', '.join(sorted(missing)))
    if not counts:
        sys.exit('unit_counts: no cells found in %s' % args.netlist)

    total = [0, 0, 0.0]
    print('%-20s %8s %8s %12s' % ('unit', 'cells', 'flops', 'area_um2'))
    for unit in sorted(counts, key=lambda u: -counts[u][2]):
        cells, flops, area = counts[unit]
        print('%-20s %8d %8d %12.1f' % (unit, cells, flops, area))
        total = [total[0] + cells, total[1] + flops, total[2] + area]
    print('%-20s %8d %8d %12.1f' % ('total', total[0], total[1], total[2]))
    print('%-20s %8d %8s %12.1f' % ('macros', len(macros), '', sum(m[2] for m in macros)))


if __name__ == '__main__':
    main()
