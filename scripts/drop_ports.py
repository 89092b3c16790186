#!/usr/bin/env python3
"""Copy a flat netlist with some output ports turned into plain wires (stdin to stdout).

--rename gives instances the names of the registers that they hold, such as a spare flip-flop that a metal-only
ECO took for a new register, so that the equivalence proof can pair them by name.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--ports', nargs='+', required=True)
    parser.add_argument('--rename', nargs='*', default=[], metavar='OLD=NEW', help='instances to rename')
    args = parser.parse_args()

    text = sys.stdin.read()
    header = re.search(r'module\s+\w+\s*\((.*?)\);', text, re.S)
    if not header:
        sys.exit('drop_ports: no module header')
    names = [name.strip() for name in header.group(1).split(',')]
    for port in args.ports:
        if port not in names:
            sys.exit('drop_ports: %s is not a port' % port)
        declaration = re.compile(r'^(\s*)output(\s+(?:\[[^\]]+\]\s*)?%s\s*;)' % re.escape(port), re.M)
        text, count = declaration.subn(r'\1wire\2', text, count=1)
        if count != 1:
            sys.exit('drop_ports: no output declaration of %s' % port)
        names.remove(port)
    kept = ',\n    '.join(names)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for pair in args.rename:
        old, _, new = pair.partition('=')
        if not old or not new:
            sys.exit('drop_ports: cannot parse rename %s' % pair)
        instance = re.compile(r'^(\s*\w+\s+)%s(\s*\()' % re.escape(old), re.M)
        text, count = instance.subn(lambda match: match.group(1) + '\\' + new + ' ' + match.group(2).lstrip(), text)
        if count != 1:
            sys.exit('drop_ports: %d instances named %s' % (count, old))
        print('drop_ports: renamed %s to %s' % (old, new), file=sys.stderr)
    sys.stdout.write(text)
    print('drop_ports: removed %s' % ' '.join(args.ports), file=sys.stderr)


if __name__ == '__main__':
    main()
