#!/usr/bin/env python3
"""Fail a placed stage on unconstrained endpoints, constraint gaps or unconnected supplies."""

import argparse
import re
import sys

REQUIRED = ['setup_wns_ps', 'setup_tns_ps', 'hold_wns_ps', 'hold_tns_ps', 'cells', 'cell_area_um2',
            'scan_flops', 'slvt_share', 'supply_pins_unconnected', 'macros_unplaced']
SETUP_TARGET_PS = -62.0
SLVT_LIMIT = 0.35

# Warnings of the timer that mean a constraint named nothing or was dropped
UNMATCHED = re.compile(r'WARNING STA-\d+\].*(not found|matche[sd] nothing|names nothing|is dropped)')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--summary', required=True)
    parser.add_argument('--check-setup', required=True)
    parser.add_argument('--logs', nargs='+', required=True, help='stage logs that read the constraints')
    args = parser.parse_args()

    failures = []
    try:
        summary = {}
        for number, line in enumerate(open(args.summary), 1):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 2:
                failures.append('%s:%d: cannot parse %r' % (args.summary, number, line))
                continue
            summary[fields[0]] = float(fields[1])
        gaps = [line.rstrip() for line in open(args.check_setup) if line.strip()]
        unmatched = []
        for log in args.logs:
            unmatched += ['%s: %s' % (log, line.strip()) for line in open(log) if UNMATCHED.search(line)]
    except (OSError, ValueError) as error:
        print('check_flow: FAIL, cannot read the reports: %s' % error)
        return 1

    missing = [key for key in REQUIRED if key not in summary]
    if missing:
        failures.append('summary lacks %s' % ', '.join(missing))
    for line in gaps:
        failures.append('constraint check: %s' % line)
    for line in unmatched:
        failures.append('constraint names nothing: %s' % line)
    if summary.get('supply_pins_unconnected', 0) != 0:
        failures.append('%d supply pins unconnected' % summary['supply_pins_unconnected'])
    if summary.get('macros_unplaced', 0) != 0:
        failures.append('%d macros not placed' % summary['macros_unplaced'])

    if not missing:
        print('check_flow: setup WNS %.1f ps (stage target %.0f), TNS %.1f ps; hold WNS %.1f ps at the fast corner'
              % (summary['setup_wns_ps'], SETUP_TARGET_PS, summary['setup_tns_ps'], summary['hold_wns_ps']))
        print('check_flow: %d cells, %.1f um2, %d scan flops, SLVT %.1f%% (limit %.0f%%)'
              % (summary['cells'], summary['cell_area_um2'], summary['scan_flops'],
                 100 * summary['slvt_share'], 100 * SLVT_LIMIT))
        if summary['setup_wns_ps'] < SETUP_TARGET_PS:
            print('check_flow: note: setup WNS misses the stage target')
        if summary['slvt_share'] > SLVT_LIMIT:
            print('check_flow: note: SLVT share is over its limit')

    for failure in failures:
        print('check_flow: FAIL %s' % failure)
    print('check_flow: %s' % ('FAIL' if failures else 'PASS'))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
