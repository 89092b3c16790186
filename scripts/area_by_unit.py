#!/usr/bin/env python3
"""Cells and area of a flat netlist by unit, by region and by the parts of the array and the flush."""

import argparse
import re
import sys
from collections import defaultdict

sys.path.insert(0, __import__('os').path.dirname(__file__))
from unit_counts import read_areas, read_instances  # noqa: E402

REGIONS = {
    'strip': ['u_array'],
    'north': ['u_regs', 'u_ring'],
    'west': ['u_fill', 'u_rulebook', 'u_gather'],
    'east': ['u_flush', 'u_readout'],
}


def scan_price(cell, areas):
    """Area of a cell, with every flop priced as its scan twin, as the outline does."""
    match = re.match(r'^DFFHQNx(\d+)_ASAP7_75t_(\w+)$', cell)
    if match:
        twin = 'SDFHx%s_ASAP7_75t_%s' % match.groups()
        if twin not in areas:
            sys.exit('area_by_unit: no Liberty area for %s' % twin)
        return areas[twin]
    return areas[cell]


def part_of(name):
    """Part of the array or the flush that an instance belongs to, or None."""
    if name.startswith('u_array.'):
        if re.match(r'u_array\.g_row\[\d+\]\.g_column\[\d+\]\.u_mac\.', name):
            return 'u_array: 64 elements'
        return 'u_array: operands, control, gates, drain lanes'
    if name.startswith('u_flush.'):
        match = re.match(r'u_flush\.g_(add|convert)\[(\d)\]\.', name)
        if match:
            return 'u_flush: lane %s, %s' % (match.group(2), 'FP32 adder' if match.group(1) == 'add' else 'converter')
        return 'u_flush: shared (lane steering, bank read-modify-write, control)'
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--against', help='a reference netlist of the same top, to compare with')
    args = parser.parse_args()

    areas = read_areas(args.liberty)
    units, parts, macro_area = count(args.netlist, args.top, areas)
    if args.against:
        compare(units, count(args.against, args.top, areas)[0], args)
        return
    report(units, parts, macro_area, args)


def count(netlist, top, areas):
    units = defaultdict(lambda: [0, 0, 0.0])
    parts = defaultdict(lambda: [0, 0, 0.0])
    macro_area = 0.0
    for cell, name in read_instances(netlist, top):
        if cell not in areas:
            sys.exit('area_by_unit: no Liberty area for %s' % cell)
        if cell.startswith('fakeram'):
            macro_area += areas[cell]
            continue
        area = scan_price(cell, areas)
        flop = cell.startswith(('DFF', 'SDF'))
        unit = name.split('.', 1)[0] if '.' in name else 'top'
        if not re.match(r'u_(array|flush|readout|regs|fill|gather|rulebook|ring)$', unit):
            unit = 'wrappers, reset synchronizers, top'
        for table, key in ((units, unit), (parts, part_of(name))):
            if key is None:
                continue
            table[key][0] += 1
            table[key][1] += flop
            table[key][2] += area
    if not units:
        sys.exit('area_by_unit: no cells found in %s' % netlist)
    return units, parts, macro_area


def compare(units, reference, args):
    """Area by unit of the netlist against that of a reference netlist."""
    print('area by unit: %s against %s, flops priced as scan twins' % (args.netlist, args.against))
    print('%-36s %12s %12s %10s %8s' % ('unit', 'reference', 'this', 'change', 'change'))
    totals = [0.0, 0.0]
    for unit in sorted(set(units) | set(reference), key=lambda u: -reference[u][2]):
        before, after = reference[unit][2], units[unit][2]
        totals = [totals[0] + before, totals[1] + after]
        print('%-36s %12.1f %12.1f %+10.1f %+7.1f%%' % (unit, before, after, after - before,
                                                     100.0 * (after - before) / before if before else 0.0))
    print('%-36s %12.1f %12.1f %+10.1f %+7.1f%%' % ('total', totals[0], totals[1], totals[1] - totals[0],
                                                 100.0 * (totals[1] - totals[0]) / totals[0]))


def report(units, parts, macro_area, args):
    print('area by unit: %s, flops priced as scan twins' % args.netlist)
    print('%-64s %8s %8s %12s' % ('unit', 'cells', 'flops', 'area_um2'))
    total = [0, 0, 0.0]
    for unit in sorted(units, key=lambda u: -units[u][2]):
        count, flops, area = units[unit]
        print('%-64s %8d %8d %12.1f' % (unit, count, flops, area))
        total = [total[0] + count, total[1] + flops, total[2] + area]
    print('%-64s %8d %8d %12.1f' % ('total', total[0], total[1], total[2]))
    print('%-64s %8s %8s %12.1f' % ('macros', '', '', macro_area))

    print()
    print('%-64s %8s %8s %12s' % ('region', 'cells', 'flops', 'area_um2'))
    for region, members in REGIONS.items():
        figures = [sum(units[unit][i] for unit in members) for i in range(3)]
        print('%-64s %8d %8d %12.1f' % (region, *figures))

    print()
    print('%-64s %8s %8s %12s' % ('part', 'cells', 'flops', 'area_um2'))
    for part in sorted(parts):
        print('%-64s %8d %8d %12.1f' % (part, *parts[part]))


if __name__ == '__main__':
    main()
