#!/usr/bin/env python3
"""Picture of a placed DEF with the cells coloured by unit, the macros and the array strip outlined."""

import argparse
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

from check_floorplan import read_def, read_lef_sizes, read_outline

COLOURS = {
    'u_array': 0x4f81bd, 'u_flush': 0xc0504d, 'u_readout': 0xf79646, 'u_fill': 0x9bbb59,
    'u_rulebook': 0x8064a2, 'u_gather': 0x4bacc6, 'u_regs': 0xffe600, 'u_ring': 0xff66cc,
}
OTHER = 0x909090


def unit_of(name):
    head = name.split('.', 1)[0]
    return head if '.' in name else 'top'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--outline', required=True, help='outline report of the floorplan stage')
    parser.add_argument('--png', required=True)
    parser.add_argument('--width', type=int, default=1200)
    args = parser.parse_args()

    print('unit_map: reading %s' % args.def_file)
    try:
        design = read_def(args.def_file)
        sizes = read_lef_sizes(args.lef)
        report = read_outline(args.outline)
        strip_x = [float(v) for v in report['array strip x (um)'].split(' to ')]
        strip_y = [float(v) for v in report['array strip y (um)'].split(' to ')]
        margin = float(report['die width (um)']) - float(report['core width (um)'])
    except (OSError, KeyError, ValueError, AttributeError) as error:
        print('unit_map: FAIL, cannot read the inputs: %r' % error)
        return 1

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell('map')
    layers = {}

    def layer(name):
        if name not in layers:
            layers[name] = layout.layer(len(layers) + 1, 0, name)
        return layers[name]

    def box(x0, y0, x1, y1):
        return kdb.DBox(x0, y0, x1, y1)

    def outline(x0, y0, x1, y1):
        corners = [kdb.DPoint(x0, y0), kdb.DPoint(x1, y0), kdb.DPoint(x1, y1), kdb.DPoint(x0, y1), kdb.DPoint(x0, y0)]
        return kdb.DPath(corners, 0.6)

    die = design['die']
    top.shapes(layer('die')).insert(outline(*die))
    core_x0 = die[0] + margin / 2
    core_y0 = die[1] + margin / 2
    top.shapes(layer('strip')).insert(outline(core_x0 + strip_x[0], core_y0 + strip_y[0], core_x0 + strip_x[1], core_y0 + strip_y[1]))

    missing = set()
    counts = {}
    for name, (master, x, y, orientation) in design['components'].items():
        if x is None:
            continue
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if master.startswith('fakeram'):
            top.shapes(layer('macro')).insert(outline(x, y, x + width, y + height))
            continue
        if master.startswith('TAPCELL'):
            continue
        unit = unit_of(name)
        key = unit if unit in COLOURS else 'other'
        counts[key] = counts.get(key, 0) + 1
        top.shapes(layer(key)).insert(box(x, y, x + width, y + height))
    if missing:
        print('unit_map: FAIL, no LEF size for %s' % ', '.join(sorted(missing)[:5]))
        return 1

    view = klay.LayoutView()
    view.set_config('background-color', '#000000')
    index = view.show_layout(layout, False)
    view.max_hier()
    for name, layer_index in layers.items():
        properties = klay.LayerPropertiesNode()
        properties.source = '%d/0@%d' % (layout.get_info(layer_index).layer, index + 1)
        colour = {'die': 0xffffff, 'strip': 0x00ff00, 'macro': 0xffffff}.get(name, COLOURS.get(name, OTHER))
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        properties.name = name
        view.insert_layer(view.end_layers(), properties)
    view.zoom_box(box(*die).enlarged(2, 2))
    height = int(args.width * (die[3] - die[1] + 4) / (die[2] - die[0] + 4))
    view.save_image(args.png, args.width, height)
    print('unit_map: %s' % ', '.join('%s %d' % (k, counts[k]) for k in sorted(counts)))
    print('unit_map: wrote %s' % args.png)
    return 0


if __name__ == '__main__':
    sys.exit(main())
