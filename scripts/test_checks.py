#!/usr/bin/env python3
"""Run the project's layout checks on bad inputs, each of which must fail for its own reason."""

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, 'tests', 'cases')
LEF_DIR = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms', 'asap7', 'lef')
LEFS = [os.path.join(LEF_DIR, name) for name in (
    'asap7sc7p5t_28_L_1x_220121a.lef', 'fakeram7_256x34.lef', 'fakeram_256x64.lef', 'fakeram7_64x256.lef')]

FLOORPLAN_BAD = os.path.join(CASES, 'floorplan_bad')
FLOW_BAD = os.path.join(CASES, 'flow_bad')
CLOCK_BAD = os.path.join(CASES, 'clock_bad')
SLVT_BAD = os.path.join(CASES, 'slvt_bad')
FIGURES_BAD = os.path.join(CASES, 'figures_bad')
POWER_BAD = os.path.join(CASES, 'power_bad')

TESTS = [
    ('floorplan: bad DEF and settings',
     ['check_floorplan.py', '--def', os.path.join(FLOORPLAN_BAD, 'bad.def'),
      '--outline', os.path.join(FLOORPLAN_BAD, 'outline.rpt'),
      '--settings', os.path.join(FLOORPLAN_BAD, 'settings.tcl'),
      '--bumps', os.path.join(FLOORPLAN_BAD, 'bumps.csv'), '--lef'] + LEFS,
     ['is not on a VSS pin of the grid', 'off the 2.16 um grid', 'u_bank_1.u_sram is FN, planned N', 'inside the keep-out of u_feature_1.u_sram',
      'port fill_tvalid on the top edge, planned left', 'port grad_tvalid on M8', 'signal_layers reach M8',
      '1 without scan', 'not fed from scan_en', 'chain port scan_in[0] missing', 'placed utilization',
      'array strip placed at 0.000 utilization by its own cells']),
    ('floorplan: missing DEF',
     ['check_floorplan.py', '--def', os.path.join(FLOORPLAN_BAD, 'missing.def'),
      '--outline', os.path.join(FLOORPLAN_BAD, 'outline.rpt'),
      '--settings', os.path.join(FLOORPLAN_BAD, 'settings.tcl'),
      '--bumps', os.path.join(FLOORPLAN_BAD, 'bumps.csv'), '--lef'] + LEFS,
     ['cannot read the inputs']),
    ('flow: bad summary and constraint check',
     ['check_flow.py', '--summary', os.path.join(FLOW_BAD, 'placed.summary'),
      '--check-setup', os.path.join(FLOW_BAD, 'placed.check_setup.rpt'),
      '--logs', os.path.join(FLOW_BAD, 'report.log')],
     ['summary lacks macros_unplaced', 'unconstrained endpoints', '3 supply pins unconnected',
      "port 'fill_treadyx' not found"]),
    ('flow: missing report',
     ['check_flow.py', '--summary', os.path.join(FLOW_BAD, 'missing.summary'),
      '--check-setup', os.path.join(FLOW_BAD, 'placed.check_setup.rpt'),
      '--logs', os.path.join(FLOW_BAD, 'report.log')],
     ['cannot read the reports']),
    ('clock: late sink and missing macros',
     ['check_clock.py', '--latency', os.path.join(CLOCK_BAD, 'latency.tsv'), '--clock', 'core_clk',
      '--limit-ps', '350', '--macros', '10'],
     ['2 macro clock pins on core_clk, expected 10', 'sum[1]$_SDFF_PP0_/CLK at 356.2 ps, over 350 ps']),
    ('clock: unparsed line',
     ['check_clock.py', '--latency', os.path.join(CLOCK_BAD, 'unparsed.tsv'), '--clock', 'core_clk',
      '--limit-ps', '350', '--macros', '10'],
     ['cannot read the latencies', 'unparsed.tsv:3: cannot parse']),
    ('clock: missing table',
     ['check_clock.py', '--latency', os.path.join(CLOCK_BAD, 'missing.tsv'), '--clock', 'core_clk',
      '--limit-ps', '350', '--macros', '10'],
     ['cannot read the latencies']),
    ('slvt: share over the limit',
     ['check_slvt.py', '--def', os.path.join(SLVT_BAD, 'final.def'), '--limit', '0.35'],
     ['5 cells: LVT 1, RVT 1, SLVT 3', 'SLVT share 60.0%', 'FAIL SLVT share over the limit']),
    ('slvt: missing DEF',
     ['check_slvt.py', '--def', os.path.join(SLVT_BAD, 'missing.def'), '--limit', '0.35'],
     ['cannot read the DEF']),
    ('figures: overflow without free tracks',
     ['layout_figures.py', '--summary', os.path.join(FIGURES_BAD, 'final.summary'),
      '--shift-summary', os.path.join(FIGURES_BAD, 'final_shift.summary'),
      '--route-log', os.path.join(FIGURES_BAD, 'route.log'), '--latency', os.path.join(CLOCK_BAD, 'latency.tsv'),
      '--def', os.path.join(SLVT_BAD, 'final.def'), '--lef'] + LEFS,
     ['global route overflow', '4 have no free track']),
    ('power sources: committed file older than the feed points',
     ['power_sources.py', '--bumps', os.path.join(POWER_BAD, 'bumps.csv'), '--check', os.path.join(ROOT, 'signoff', 'wge.power.toml')],
     ['2 VDD and 1 VSS feed points', 'differs from the feed points']),
    ('power sources: unparsed line',
     ['power_sources.py', '--bumps', os.path.join(POWER_BAD, 'unparsed.csv'), '--check', os.path.join(ROOT, 'signoff', 'wge.power.toml')],
     ['line 2: cannot parse']),
    ('bench compare: unequal, failing, missing and unparsed runs',
     ['bench_compare.py', '--table', os.devnull, '--ignore', 'AIM ',
      'bad=' + os.path.join('tests', 'cases', 'bench_compare_bad', 'runs.tsv')],
     ["extra_line: NOT EQUAL, line 3 differs", "changed_line: NOT EQUAL, line 2 differs",
      'aim_in_earlier: NOT EQUAL, the earlier log holds a line with an ignored prefix',
      'failing: NOT EQUAL, the earlier bench does not pass', 'missing: NOT EQUAL, cannot read a log',
      'runs.tsv:7: cannot parse the line', 'bad: 1 of 6 runs equal', 'BENCH COMPARE FAIL']),
]


def main():
    passed = failed = 0
    for name, command, expected in TESTS:
        result = subprocess.run([sys.executable, os.path.join(ROOT, 'scripts', command[0])] + command[1:],
                                capture_output=True, text=True, cwd=ROOT)
        output = result.stdout + result.stderr
        absent = [text for text in expected if text not in output]
        if result.returncode == 1 and not absent:
            passed += 1
            print('test_checks: %s: fails as it should' % name)
        else:
            failed += 1
            print('test_checks: %s: exit %d, missing %s' % (name, result.returncode, absent))
            print(output)
    print('%d passed, %d failed' % (passed, failed))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
