#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the platform's layer map, the cells kept as instances of their own layouts."""

import argparse
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--tech', required=True, help="the platform's KLayout technology (.lyt)")
    parser.add_argument('--lef', nargs='+', required=True, help='technology LEF first')
    parser.add_argument('--cell-gds', nargs='+', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--allow-abstract', default='', help='prefix of cells that may have no layout (macros)')
    parser.add_argument('--gds', required=True)
    args = parser.parse_args()

    technology = kdb.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_layout_files = args.cell_gds
    config.produce_obstructions = False

    print('merge_gds: reading %s' % args.def_file)
    layout = kdb.Layout()
    layout.read(args.def_file, options)

    top = layout.cell(args.top)
    if top is None:
        print('merge_gds: FAIL, no top cell %s' % args.top)
        return 1

    # Every cell placed in the top must have a layout of its own, macros aside
    empty = []
    for index in top.each_child_cell():
        child = layout.cell(index)
        if child.is_empty() and not (args.allow_abstract and child.name.startswith(args.allow_abstract)):
            empty.append(child.name)
    if empty:
        print('merge_gds: FAIL, no layout for %s' % ', '.join(sorted(empty)[:10]))
        return 1
    instances = sum(1 for _ in top.each_inst())
    if instances == 0:
        print('merge_gds: FAIL, the top cell holds no instances')
        return 1

    layout.write(args.gds)
    layers = sorted('%d/%d' % (info.layer, info.datatype) for info in layout.layer_infos())
    print('merge_gds: %d instances of %d cells, layers %s' % (instances, top.child_cells(), ' '.join(layers)))
    print('merge_gds: wrote %s' % args.gds)
    return 0


if __name__ == '__main__':
    sys.exit(main())
