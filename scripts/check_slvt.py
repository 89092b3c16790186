#!/usr/bin/env python3
"""Hold the share of SLVT cells in a DEF to its limit; taps, fillers and macros are not counted."""

import argparse
import re
import sys

NOT_COUNTED = re.compile(r'^(TAPCELL|FILLER|DECAP|fakeram)')
FLAVOURS = {'L': 'LVT', 'R': 'RVT', 'SL': 'SLVT'}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--limit', type=float, required=True, help='largest share of SLVT cells, 0 to 1')
    args = parser.parse_args()

    print('check_slvt: reading %s' % args.def_file)
    try:
        text = open(args.def_file).read()
    except OSError as error:
        print('check_slvt: FAIL, cannot read the DEF: %s' % error)
        return 1
    section = re.search(r'^COMPONENTS (\d+) ;(.*?)^END COMPONENTS', text, re.S | re.M)
    if not section:
        print('check_slvt: FAIL, no COMPONENTS section')
        return 1
    masters = re.findall(r'^\s*- \S+ (\S+)', section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        print('check_slvt: FAIL, %d components read of %s' % (len(masters), section.group(1)))
        return 1

    counts = {name: 0 for name in FLAVOURS.values()}
    unknown = set()
    for master in masters:
        if NOT_COUNTED.match(master):
            continue
        match = re.search(r'_ASAP7_75t_(L|R|SL)$', master)
        if not match:
            unknown.add(master)
            continue
        counts[FLAVOURS[match.group(1)]] += 1
    if unknown:
        print('check_slvt: FAIL, no threshold flavour in %s' % ', '.join(sorted(unknown)[:5]))
        return 1
    cells = sum(counts.values())
    if cells == 0:
        print('check_slvt: FAIL, no standard cells counted')
        return 1

    share = counts['SLVT'] / cells
    print('check_slvt: %d cells: %s' % (cells, ', '.join('%s %d' % item for item in counts.items())))
    print('check_slvt: SLVT share %.1f%%, limit %.0f%%' % (100 * share, 100 * args.limit))
    if share > args.limit:
        print('check_slvt: FAIL SLVT share over the limit')
        print('check_slvt: FAIL')
        return 1
    print('check_slvt: PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
