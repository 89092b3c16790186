#!/usr/bin/env python3
"""Cell count by type of the changed units of an ECO, base against patched."""

import argparse
import re
import sys
from collections import Counter

INSTANCE = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(', re.M)
KEYWORDS = {'module', 'input', 'output', 'inout', 'wire', 'assign', 'reg', 'logic', 'supply0', 'supply1'}


def read_cells(path, top):
    """Return {instance: cell} for the leaf instances of the top module of a flat netlist."""
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit('cell_diff: FAIL cannot read %s (%s)' % (path, error))
    start = re.search(r'^module\s+%s\b' % re.escape(top), text, re.M)
    if not start:
        sys.exit('cell_diff: FAIL module %s not found in %s' % (top, path))
    end = text.find('endmodule', start.end())
    if end < 0:
        sys.exit('cell_diff: FAIL module %s has no end in %s' % (top, path))
    body = text[start.end():end]
    cells = {}
    for match in INSTANCE.finditer(body):
        cell, name = match.group(1), match.group(2).lstrip('\\')
        if cell in KEYWORDS:
            continue
        if not cell.endswith(('_ASAP7_75t_L', '_ASAP7_75t_R', '_ASAP7_75t_SL')):
            sys.exit('cell_diff: FAIL %s is not a kit cell (instance %s in %s)' % (cell, name, path))
        cells[name] = cell
    if not cells:
        sys.exit('cell_diff: FAIL no cells in module %s of %s' % (top, path))
    return cells


def is_register(cell):
    return cell.startswith(('DFF', 'SDF'))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--title', required=True)
    parser.add_argument('--unit', nargs=4, action='append', required=True,
                        metavar=('MODULE', 'INSTANCE', 'BASE', 'PATCHED'),
                        help='module, its instance in the block, and its two flat netlists')
    args = parser.parse_args()

    base_total = Counter()
    patched_total = Counter()
    new_registers = []
    gone_registers = []
    unit_rows = []
    for module, instance, base_path, patched_path in args.unit:
        print('cell_diff: %s, %s against %s' % (module, patched_path, base_path), file=sys.stderr)
        base = read_cells(base_path, module)
        patched = read_cells(patched_path, module)
        base_count = Counter(base.values())
        patched_count = Counter(patched.values())
        base_total.update(base_count)
        patched_total.update(patched_count)
        for name in sorted(set(patched) - set(base)):
            if is_register(patched[name]):
                new_registers.append('%s.%s' % (instance, name))
        for name in sorted(set(base) - set(patched)):
            if is_register(base[name]):
                gone_registers.append('%s.%s' % (instance, name))
        change = [patched_count[cell] - base_count[cell] for cell in set(base_count) | set(patched_count)]
        unit_rows.append((module, sum(base_count.values()), sum(patched_count.values()),
                          sum(c for c in change if c > 0), -sum(c for c in change if c < 0)))

    rows = []
    for cell in sorted(set(base_total) | set(patched_total)):
        change = patched_total[cell] - base_total[cell]
        if change:
            rows.append((cell, base_total[cell], patched_total[cell], change))
    added = sum(r[3] for r in rows if r[3] > 0)
    removed = -sum(r[3] for r in rows if r[3] < 0)
    registers_base = sum(n for c, n in base_total.items() if is_register(c))
    registers_patched = sum(n for c, n in patched_total.items() if is_register(c))

    print('## %s' % args.title)
    print()
    print('| Unit | Cells, base | Cells, patched | Increases by type | Decreases by type |')
    print('| --- | ---: | ---: | ---: | ---: |')
    for row in unit_rows:
        print('| `%s` | %d | %d | %d | %d |' % row)
    print()
    print('| Cell type | Base | Patched | Difference |')
    print('| --- | ---: | ---: | ---: |')
    for row in rows:
        print('| %s | %d | %d | %+d |' % row)
    print('| Total | %d | %d | %+d |' % (sum(base_total.values()), sum(patched_total.values()), added - removed))
    print()
    print('Sum of the increases by type: %d. Sum of the decreases by type: %d.' % (added, removed))
    print('Flip-flops: %d in the base units, %d patched, %+d.' % (registers_base, registers_patched,
                                                                 registers_patched - registers_base))
    print('New register instances: %s.' % (', '.join('`%s`' % r for r in new_registers) or 'none'))
    print('Register instances gone: %s.' % (', '.join('`%s`' % r for r in gone_registers) or 'none'))
    print()


if __name__ == '__main__':
    main()
