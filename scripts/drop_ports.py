#!/usr/bin/env python3
"""Copy a flat netlist with some output ports turned into plain wires (stdin to stdout)."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--ports', nargs='+', required=True)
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
    sys.stdout.write(text)
    print('drop_ports: removed %s' % ' '.join(args.ports), file=sys.stderr)


if __name__ == '__main__':
    main()
