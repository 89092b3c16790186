#!/usr/bin/env python3
"""Picture of a routed DEF with the spare cells that an ECO took and the wires of its nets."""

import argparse
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

from check_floorplan import read_def, read_lef_sizes

POINT = re.compile(r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)')


def net_paths(def_file, names, units):
    """Wire centre lines of the named nets, as lists of points in um."""
    paths = {name: [] for name in names}
    current = None
    points = []
    in_nets = False
    with open(def_file) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith('NETS '):
                in_nets = True
                continue
            if not in_nets:
                continue
            if text.startswith('END NETS'):
                break
            if text.startswith('- '):
                name = text.split()[1].replace('\\', '')
                current = name if name in paths else None
            if current is None:
                continue
            for part in re.split(r'\b(?:ROUTED|NEW)\b', text)[1:]:
                if len(points) > 1:
                    paths[current].append(points)
                points = []
                last = None
                for x, y in POINT.findall(part):
                    x = last[0] if x == '*' else int(x) / units
                    y = last[1] if y == '*' else int(y) / units
                    last = (x, y)
                    points.append(last)
            if text.endswith(';'):
                if len(points) > 1:
                    paths[current].append(points)
                points = []
                current = None
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--changes', required=True, help='changes table of the ECO, with its spare_used rows')
    parser.add_argument('--nets', nargs='+', required=True)
    parser.add_argument('--png', required=True)
    parser.add_argument('--width', type=int, default=1200)
    args = parser.parse_args()

    print('eco_map: reading %s' % args.def_file)
    try:
        design = read_def(args.def_file)
        sizes = read_lef_sizes(args.lef)
        with open(args.changes) as handle:
            taken = {line.split('\t')[1] for line in handle if line.startswith('spare_used\t')}
        with open(args.def_file) as handle:
            units = next(int(line.split()[3]) for line in handle if line.startswith('UNITS DISTANCE MICRONS'))
        paths = net_paths(args.def_file, args.nets, units)
    except (OSError, KeyError, ValueError, IndexError, StopIteration) as error:
        print('eco_map: FAIL, cannot read the inputs: %r' % error)
        return 1
    if not taken:
        print('eco_map: FAIL, %s lists no spare taken' % args.changes)
        return 1
    empty = sorted(name for name, wires in paths.items() if not wires)
    if empty:
        print('eco_map: FAIL, no routed wire found for %s' % ', '.join(empty))
        return 1

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell('eco')
    layers = {}

    def layer(name):
        if name not in layers:
            layers[name] = layout.layer(len(layers) + 1, 0, name)
        return layers[name]

    def outline(x0, y0, x1, y1, width=0.6):
        corners = [kdb.DPoint(x0, y0), kdb.DPoint(x1, y0), kdb.DPoint(x1, y1), kdb.DPoint(x0, y1), kdb.DPoint(x0, y0)]
        return kdb.DPath(corners, width)

    die = design['die']
    top.shapes(layer('die')).insert(outline(*die))
    found = set()
    for name, (master, x, y, orientation) in design['components'].items():
        if x is None or master not in sizes or master.startswith(('TAPCELL', 'FILLER', 'DECAP')):
            continue
        width, height = sizes[master]
        if master.startswith('fakeram'):
            top.shapes(layer('macro')).insert(outline(x, y, x + width, y + height))
        elif name in taken:
            found.add(name)
            top.shapes(layer('taken')).insert(kdb.DBox(x - 1.5, y - 1.5, x + width + 1.5, y + height + 1.5))
        elif name.startswith('spare_'):
            top.shapes(layer('spare')).insert(kdb.DBox(x - 0.5, y - 0.5, x + width + 0.5, y + height + 0.5))
        else:
            top.shapes(layer('cell')).insert(kdb.DBox(x, y, x + width, y + height))
    if found != taken:
        print('eco_map: FAIL, taken spares missing from the DEF: %s' % ', '.join(sorted(taken - found)))
        return 1
    for name, wires in paths.items():
        for points in wires:
            top.shapes(layer('wire')).insert(kdb.DPath([kdb.DPoint(x, y) for x, y in points], 0.8))

    view = klay.LayoutView()
    view.set_config('background-color', '#000000')
    index = view.show_layout(layout, False)
    view.max_hier()
    colours = {'die': 0xffffff, 'macro': 0xffffff, 'cell': 0x404040, 'spare': 0x2f8f2f, 'taken': 0xff3030, 'wire': 0xffe600}
    for name in ['cell', 'die', 'macro', 'spare', 'wire', 'taken']:
        if name not in layers:
            continue
        properties = klay.LayerPropertiesNode()
        properties.source = '%d/0@%d' % (layout.get_info(layers[name]).layer, index + 1)
        properties.fill_color = colours[name]
        properties.frame_color = colours[name]
        properties.dither_pattern = 0
        properties.name = name
        view.insert_layer(view.end_layers(), properties)
    view.zoom_box(kdb.DBox(*die).enlarged(2, 2))
    height = int(args.width * (die[3] - die[1] + 4) / (die[2] - die[0] + 4))
    view.save_image(args.png, args.width, height)
    print('eco_map: %d spares taken, %d wires of %d nets' % (len(taken), sum(len(w) for w in paths.values()), len(paths)))
    print('eco_map: wrote %s' % args.png)
    return 0


if __name__ == '__main__':
    sys.exit(main())
