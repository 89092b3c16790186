#!/usr/bin/env python3
"""Hold the insertion delay of a clock at every sink, macros included, to its limit; report the port registers' spread."""

import argparse
import statistics
import sys

HEADER = ['clock', 'pin', 'kind', 'port_register', 'latency_ps']


def read_latency(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip('\n').split('\t')
        if header != HEADER:
            raise ValueError('%s: header %r, expected %r' % (path, header, HEADER))
        for number, line in enumerate(handle, 2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != len(HEADER) or fields[2] not in ('register', 'macro') or fields[3] not in ('0', '1'):
                raise ValueError('%s:%d: cannot parse %r' % (path, number, line))
            rows.append((fields[0], fields[1], fields[2], fields[3] == '1', float(fields[4])))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--latency', required=True, help='latency table of the report stage')
    parser.add_argument('--clock', required=True)
    parser.add_argument('--limit-ps', type=float, required=True)
    parser.add_argument('--macros', type=int, required=True, help='macro clock pins that the clock must reach')
    args = parser.parse_args()

    print('check_clock: reading %s' % args.latency)
    try:
        rows = [row for row in read_latency(args.latency) if row[0] == args.clock]
    except (OSError, ValueError) as error:
        print('check_clock: FAIL, cannot read the latencies: %s' % error)
        return 1

    failures = []
    registers = [row for row in rows if row[2] == 'register']
    macros = [row for row in rows if row[2] == 'macro']
    if not registers:
        print('check_clock: FAIL, no register of %s in the table' % args.clock)
        return 1
    if len(macros) != args.macros:
        failures.append('%d macro clock pins on %s, expected %d' % (len(macros), args.clock, args.macros))
    if all(row[4] == 0.0 for row in rows):
        failures.append('every latency is 0, so the clocks were ideal in the report')

    # Insertion delay at every sink
    sinks = registers + macros
    worst = max(sinks, key=lambda row: row[4])
    print('check_clock: %s, %d sinks, insertion delay %.1f to %.1f ps (limit %.0f), latest at %s'
          % (args.clock, len(sinks), min(row[4] for row in sinks), worst[4], args.limit_ps, worst[1]))
    late = [row for row in sinks if row[4] > args.limit_ps]
    for row in sorted(late, key=lambda row: -row[4])[:10]:
        failures.append('%s at %.1f ps, over %.0f ps' % (row[1], row[4], args.limit_ps))
    if len(late) > 10:
        failures.append('%d more sinks over the limit' % (len(late) - 10))

    # Macros against the registers
    mean = statistics.mean(row[4] for row in registers)
    print('check_clock: registers %.1f to %.1f ps, mean %.1f, skew %.1f ps'
          % (min(row[4] for row in registers), max(row[4] for row in registers), mean,
             max(row[4] for row in registers) - min(row[4] for row in registers)))
    for row in sorted(macros, key=lambda row: row[1]):
        print('check_clock: %-28s %.1f ps, %.1f ps before the register mean' % (row[1], row[4], mean - row[4]))

    # Port registers: their spread sets what the port budgets lose to skew
    ports = [row[4] for row in registers if row[3]]
    if ports:
        port_mean = statistics.mean(ports)
        print('check_clock: %d port registers, %.1f to %.1f ps, at most %.1f ps from their mean'
              % (len(ports), min(ports), max(ports), max(abs(value - port_mean) for value in ports)))
    else:
        failures.append('no port register of %s in the table' % args.clock)

    for failure in failures:
        print('check_clock: FAIL %s' % failure)
    print('check_clock: %s' % ('FAIL' if failures else 'PASS'))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
