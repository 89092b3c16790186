#!/usr/bin/env python3
"""Compare the logs of two testbenches run on the same RTL, run by run, and write the table of the comparison.

Each revision comes as NAME=LIST, where each line of LIST is a bench run: its plusargs, the log of the earlier
bench and the log of the later one, separated by tabs. A run is equal when both logs end in BENCH PASS and the
later log, without its lines that start with one of the --ignore prefixes, equals the earlier log line for line.
The earlier log may hold no such line. A missing or empty log, a list line that does not parse, or a revision
without runs fails the comparison, as does any run that is not equal.
"""

import argparse
import sys


def read_lines(path):
    with open(path, encoding='utf-8', errors='replace') as handle:
        return handle.read().splitlines()


def bench_verdict(lines):
    for line in reversed(lines):
        if line.startswith('BENCH '):
            return line
    return None


def compare_run(old_path, new_path, prefixes):
    """Return (equal, ignored lines, reason)."""
    try:
        old = read_lines(old_path)
        new = read_lines(new_path)
    except OSError as error:
        return False, 0, f'cannot read a log: {error}'
    if not old or not new:
        return False, 0, 'a log is empty'
    if any(line.startswith(prefixes) for line in old):
        return False, 0, 'the earlier log holds a line with an ignored prefix'
    kept = [line for line in new if not line.startswith(prefixes)]
    ignored = len(new) - len(kept)
    for name, lines in (('earlier', old), ('later', kept)):
        verdict = bench_verdict(lines)
        if verdict != 'BENCH PASS':
            return False, ignored, f'the {name} bench does not pass: {verdict or "no BENCH line"}'
    for number, (left, right) in enumerate(zip(old, kept), start=1):
        if left != right:
            return False, ignored, f'line {number} differs: {left!r} against {right!r}'
    if len(old) != len(kept):
        return False, ignored, f'{len(old)} lines against {len(kept)}'
    return True, ignored, ''


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--table', required=True, help='the table to write, in reStructuredText')
    parser.add_argument('--ignore', action='append', default=[], help='prefix of the later bench\'s new lines')
    parser.add_argument('revisions', nargs='+', metavar='NAME=LIST')
    args = parser.parse_args()
    prefixes = tuple(args.ignore) if args.ignore else ('\0',)

    rows = []
    failed = False
    for item in args.revisions:
        name, _, list_path = item.partition('=')
        if not name or not list_path:
            print(f'bench compare: cannot parse the revision {item!r}')
            failed = True
            continue
        try:
            entries = [line for line in read_lines(list_path) if line.strip()]
        except OSError as error:
            print(f'bench compare: {name}: cannot read the run list: {error}')
            failed = True
            continue
        compared = equal = ignored_total = 0
        for number, entry in enumerate(entries, start=1):
            fields = entry.split('\t')
            if len(fields) != 3:
                print(f'bench compare: {list_path}:{number}: cannot parse the line')
                failed = True
                continue
            plusargs, old_path, new_path = fields
            same, ignored, reason = compare_run(old_path, new_path, prefixes)
            compared += 1
            ignored_total += ignored
            if same:
                equal += 1
            else:
                failed = True
                print(f'bench compare: {name} {plusargs}: NOT EQUAL, {reason}')
        if compared == 0:
            print(f'bench compare: {name}: no runs')
            failed = True
        print(f'bench compare: {name}: {equal} of {compared} runs equal, {ignored_total} derivation lines set aside')
        rows.append((name, compared, equal, ignored_total))

    header = ('Revision', 'Runs compared', 'Runs equal', 'Derivation lines set aside')
    widths = [max(len(str(row[n])) for row in rows + [header]) for n in range(4)]
    rule = '  '.join('=' * width for width in widths)
    lines = [rule, '  '.join(str(header[n]).ljust(widths[n]) for n in range(4)).rstrip(), rule]
    lines += ['  '.join(str(row[n]).ljust(widths[n]) for n in range(4)).rstrip() for row in rows]
    lines.append(rule)
    with open(args.table, 'w', encoding='utf-8') as handle:
        handle.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    if failed:
        print('BENCH COMPARE FAIL')
        return 1
    print('BENCH COMPARE PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
