#!/usr/bin/env python3
"""Cells and area of one multiply-accumulate element by function."""

import argparse
import gzip
import re
import sys
from collections import defaultdict

FUNCTIONS = [
    'product stage registers',
    'product stage logic',
    'alignment',
    'add, lower 50 bits',
    'add, upper 14 bits',
    'drain multiplexer and reset',
    'accumulator registers',
    'flags',
    'outputs to the next element',
]


def read_liberty(paths):
    """Area and output pins of every cell."""
    areas = {}
    outputs = defaultdict(set)
    cell = None
    pin = None
    cell_pattern = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)')
    pin_pattern = re.compile(r'^\s*pin\s*\(\s*"?([\w$]+)"?\s*\)')
    area_pattern = re.compile(r'^\s*area\s*:\s*([0-9.eE+-]+)')
    direction_pattern = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?')
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            for line in handle:
                match = cell_pattern.match(line)
                if match:
                    cell = match.group(1)
                    pin = None
                    continue
                match = pin_pattern.match(line)
                if match:
                    pin = match.group(1)
                    continue
                match = area_pattern.match(line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
                    continue
                match = direction_pattern.match(line)
                if match and cell and pin and match.group(1) == 'output':
                    outputs[cell].add(pin)
    return areas, outputs


def read_cells(path, top):
    """Yield (master, instance, {pin: net}) for every leaf instance of the top module."""
    text = open(path).read()
    start = re.search(r'^module\s+%s\b' % re.escape(top), text, re.M)
    if not start:
        sys.exit('element_functions: module %s not found in %s' % (top, path))
    body = text[start.end():text.find('endmodule', start.end())]
    statement = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);', re.M | re.S)
    connection = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)')
    keywords = {'input', 'output', 'inout', 'wire', 'assign', 'reg', 'logic', 'supply0', 'supply1'}
    for match in statement.finditer(body):
        master, name, pins = match.groups()
        if master in keywords:
            continue
        nets = {pin: net.strip() for pin, net in connection.findall(pins)}
        yield master, name.lstrip('\\'), nets


def register_group(local):
    """Group of a register of the element, from its local name."""
    base = local.split('$', 1)[0]
    base = re.sub(r'\[\d+\]$', '', base)
    if base == 'sum':
        return 'sum'
    if base == 'flags':
        return 'flags'
    if base in ('product', 'position', 'negative', 'nan', 'pos_inf', 'neg_inf'):
        return 'product'
    return None


def bit_of(local):
    match = re.match(r'[a-z_]+\[(\d+)\]', local)
    return int(match.group(1)) if match else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--prefix', default='', help='instance path of the element inside the top, ending in a dot')
    parser.add_argument('--liberty', nargs='+', required=True)
    args = parser.parse_args()

    areas, outputs = read_liberty(args.liberty)
    print('element functions: %s, element %s' % (args.netlist, args.prefix or args.top))

    driver = {}
    loads = defaultdict(list)
    cells = {}
    outside_driver = {}
    for master, name, nets in read_cells(args.netlist, args.top):
        inside = name.startswith(args.prefix)
        if master not in areas and (inside or not master.startswith('fakeram')):
            sys.exit('element_functions: no Liberty view of %s' % master)
        for pin, net in nets.items():
            if pin in outputs[master]:
                if inside:
                    driver[net] = name
                else:
                    outside_driver[net] = name
            elif inside:
                loads[net].append(name)
        if inside:
            cells[name] = (master, nets)
    if not cells:
        sys.exit('element_functions: no cell under %r' % args.prefix)

    # Classify registers and the sources that feed the element
    group = {}
    for name, (master, nets) in cells.items():
        if master.startswith(('DFF', 'SDF')):
            local = name[len(args.prefix):]
            kind = register_group(local)
            if kind is None:
                sys.exit('element_functions: register %s belongs to no group' % name)
            group[name] = kind

    def source_kind(net):
        """Kind of a net that enters the combinational logic."""
        if net in driver and driver[net] in group:
            return group[driver[net]]
        if net in driver:
            return None
        outside = outside_driver.get(net, net)
        if '.u_mac.' in outside or 'west_' in outside:
            return 'west'
        if 'feature' in outside or 'gradient' in outside:
            return 'operand'
        if outside in ("1'b0", "1'b1") or 'TIE' in outside:
            return 'constant'
        return 'control'

    # Transitive fanin sources of each combinational cell
    sources = {}

    def fanin(name):
        if name in sources:
            return sources[name]
        sources[name] = set()
        master, nets = cells[name]
        found = set()
        for pin, net in nets.items():
            if pin in outputs[master]:
                continue
            kind = source_kind(net)
            if kind is not None:
                found.add(kind)
            elif net in driver:
                found |= fanin(driver[net])
        sources[name] = found
        return found

    sys.setrecursionlimit(100000)
    combinational = [name for name in cells if name not in group]
    for name in combinational:
        fanin(name)

    # Register endpoints that each combinational cell reaches
    endpoints = {}

    def fanout(name):
        if name in endpoints:
            return endpoints[name]
        endpoints[name] = set()
        master, nets = cells[name]
        found = set()
        for pin, net in nets.items():
            if pin not in outputs[master]:
                continue
            for load in loads.get(net, []):
                if load in group:
                    local = load[len(args.prefix):]
                    found.add((group[load], bit_of(local)))
                else:
                    found |= fanout(load)
        endpoints[name] = found
        return found

    for name in combinational:
        fanout(name)

    # Assign each cell to a function
    figures = {function: [0, 0.0] for function in FUNCTIONS}
    unassigned = []
    for name, (master, nets) in cells.items():
        if name in group:
            function = {'product': 'product stage registers', 'sum': 'accumulator registers',
                        'flags': 'flags'}[group[name]]
        else:
            reach = {kind for kind, bit in endpoints[name]}
            feed = sources[name]
            if reach == {'product'}:
                function = 'product stage logic'
            elif reach == {'flags'} or (reach and 'flags' in reach and 'sum' not in reach):
                function = 'flags'
            elif 'sum' in reach:
                if feed & {'west', 'control'}:
                    function = 'drain multiplexer and reset'
                elif 'sum' not in feed:
                    function = 'alignment'
                elif all(bit >= 50 for kind, bit in endpoints[name] if kind == 'sum'):
                    function = 'add, upper 14 bits'
                else:
                    function = 'add, lower 50 bits'
            elif not reach and not nets.keys() - outputs[master] - {'A'}:
                function = 'outputs to the next element'
            else:
                unassigned.append(name)
                continue
        area = areas[master]
        match = re.match(r'^DFFHQNx(\d+)_ASAP7_75t_(\w+)$', master)
        if match:
            area = areas['SDFHx%s_ASAP7_75t_%s' % match.groups()]
        figures[function][0] += 1
        figures[function][1] += area
    if unassigned:
        sys.exit('element_functions: %d cells reach no register, such as %s' % (len(unassigned), unassigned[0]))

    print('%-30s %7s %12s' % ('function', 'cells', 'area (um2)'))
    total = [0, 0.0]
    for function in FUNCTIONS:
        count, area = figures[function]
        total[0] += count
        total[1] += area
        print('%-30s %7d %12.2f' % (function, count, area))
    print('%-30s %7d %12.2f' % ('total', total[0], total[1]))


if __name__ == '__main__':
    main()
