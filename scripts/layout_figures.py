#!/usr/bin/env python3
"""Figures of a routed design from its reports, log and DEF, as a table of figure, value and source."""

import argparse
import re
import sys

from check_clock import read_latency
from check_floorplan import read_def, read_lef_sizes
from check_flow import REQUIRED

NOT_CELLS = re.compile(r'^(FILLER|DECAP)')


def read_summary(path):
    summary = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip('\n').split('\t')
        if len(fields) != 2:
            raise ValueError('%s:%d: cannot parse %r' % (path, number, line))
        summary[fields[0]] = float(fields[1])
    missing = [key for key in REQUIRED if key not in summary]
    if missing:
        raise ValueError('%s lacks %s' % (path, ', '.join(missing)))
    return summary


def last(pattern, text, what):
    found = re.findall(pattern, text, re.M)
    if not found:
        raise ValueError('no %s in the routing log' % what)
    return found[-1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--summary', required=True, help='functional mode summary of the routed design')
    parser.add_argument('--shift-summary', required=True)
    parser.add_argument('--route-log', required=True)
    parser.add_argument('--latency', required=True)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    args = parser.parse_args()

    figures = []
    try:
        summary = read_summary(args.summary)
        shift = read_summary(args.shift_summary)
        log = open(args.route_log).read()
        latency = read_latency(args.latency)

        for key, name in (('setup_wns_ps', 'setup WNS at SS (ps)'), ('setup_tns_ps', 'setup TNS at SS (ps)'),
                          ('hold_wns_ps', 'hold WNS at FF (ps)'), ('hold_tns_ps', 'hold TNS at FF (ps)')):
            figures.append((name, '%.1f' % summary[key], 'func mode, extracted'))
        figures.append(('shift setup WNS at SS (ps)', '%.1f' % shift['setup_wns_ps'], 'shift mode, extracted'))
        figures.append(('shift hold WNS at FF (ps)', '%.1f' % shift['hold_wns_ps'], 'shift mode, extracted'))

        # Routing log: overflow of the global route, markers and wire of the detailed route
        over = re.search(r'GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks; (.*)$', log, re.M)
        if over:
            if not over.group(3).startswith('all have free tracks'):
                raise ValueError('global route overflow: %s' % over.group(0))
            figures.append(('global route overflow (tracks)', '0', '%s edges over the adjusted capacity, all with free tracks' % over.group(1)))
        elif re.search(r'global_route: wall', log):
            figures.append(('global route overflow (tracks)', '0', 'no edge over the adjusted capacity'))
        else:
            raise ValueError('no global route in the routing log')
        if 'Complete detail routing' not in log:
            raise ValueError('the detailed route did not complete')
        figures.append(('router DRC markers', last(r'Number of violations = (\d+)', log, 'violation count'), 'last iteration'))
        figures.append(('wire length (um)', last(r'^Total wire length = (\d+) um', log, 'wire length'), 'detailed route'))
        antennas = last(r'^route: (\d+) antenna violations', log, 'antenna count')
        figures.append(('antenna violations', antennas, 'check_antennas, no rules in the kit'))

        # Cells, area and utilization of the core, without fillers
        design = read_def(args.def_file)
        sizes = read_lef_sizes(args.lef)
        figures.append(('cells', '%d' % summary['cells'], 'without taps and fillers'))
        figures.append(('cell area (um2)', '%.1f' % summary['cell_area_um2'], 'without taps and fillers'))
        rows = design['rows']
        core = (min(r[0] for r in rows), min(r[1] for r in rows),
                max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + 0.27)
        used = 0.0
        for name, (master, x, y, orientation) in design['components'].items():
            if NOT_CELLS.match(master):
                continue
            if master not in sizes:
                raise ValueError('no LEF size for %s' % master)
            used += sizes[master][0] * sizes[master][1]
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        figures.append(('utilization', '%.3f' % (used / core_area), 'cells, taps and macros over the core'))
        figures.append(('SLVT share', '%.3f' % summary['slvt_share'], 'of cells'))

        # Insertion delay of the core clock
        core_sinks = [row[4] for row in latency if row[0] == 'core_clk']
        if not core_sinks:
            raise ValueError('no core_clk sinks in the latency table')
        figures.append(('core insertion delay (ps)', '%.1f to %.1f' % (min(core_sinks), max(core_sinks)), 'SS, late, every sink'))
    except (OSError, ValueError, KeyError) as error:
        print('layout_figures: FAIL, %s' % error, file=sys.stderr)
        return 1

    print('figure\tvalue\tsource')
    for figure in figures:
        print('\t'.join(figure))
    return 0


if __name__ == '__main__':
    sys.exit(main())
