#!/usr/bin/env python3
"""File list of the four-state reset check on a laid-out netlist, and its bad input.

The check itself is the bench tests/xcheck/xcheck_tb.sv, the same one that runs on the RTL. This script writes
the simulator's file list: the kit's cell models, shells for the LVT and SLVT cells (as the scan shift check
writes them), the SRAM models, the netlist and the bench. With --break-port it writes a copy of the netlist in
which the flip-flop behind that output port, traced back through buffers and inverters, loses its reset: its D
pin is tied to its own QN, so it holds whatever it starts with. --watch names a flip-flop whose output the bench
checks as well, and --break-flop takes the reset from a named flip-flop in the same way.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import CheckError, KIT_SUFFIX, OTHER_SUFFIXES, cell_models, read_netlist  # noqa: E402

PASS_THROUGH = re.compile(r'^(BUF|INV|HB)')
FLOP = re.compile(r'^SDFH')


def log(message):
    print('netlist xcheck: %s' % message, flush=True)


def base_name(master):
    for suffix in [KIT_SUFFIX] + OTHER_SUFFIXES:
        if master.endswith(suffix):
            return master[:-len(suffix)]
    return None


def connections(text, instances):
    """Each instance's pins as {pin: (net, start, end)}, with the net's span in the text."""
    pins = {}
    for master, name, start, end in instances:
        close = text.index(');', end)
        block = {}
        for match in re.finditer(r'\.(\w+)\(\s*([^()]*?)\s*\)', text[end:close]):
            block[match.group(1)] = (match.group(2), end + match.start(2), end + match.end(2))
        pins[name] = (master, block)
    return pins


def trace_flop(port, pins, modules):
    """The flip-flop whose output reaches the port through buffers and inverters only."""
    drivers = {}
    for name, (master, block) in pins.items():
        base = base_name(master)
        if base is None or base not in modules:
            continue
        for direction, pin in modules[base]:
            if direction == 'output' and pin in block:
                drivers[block[pin][0].lstrip('\\').strip()] = (name, master, base)
    net = port
    path = []
    while True:
        if net not in drivers:
            raise CheckError('no cell drives %s (traced from port %s through %s)' % (net, port, path or 'nothing'))
        name, master, base = drivers[net]
        path.append(name)
        if FLOP.match(base):
            return name, path
        if not PASS_THROUGH.match(base):
            raise CheckError('port %s is driven through %s (%s), which is neither a buffer, an inverter nor a '
                             'scan flip-flop' % (port, name, master))
        inputs = [pin for direction, pin in modules[base] if direction == 'input']
        if len(inputs) != 1:
            raise CheckError('%s (%s) has %d inputs' % (name, master, len(inputs)))
        net = pins[name][1][inputs[0]][0].lstrip('\\').strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--platform-dir', required=True)
    parser.add_argument('--models', nargs='*', default=[], help='SRAM and clock gate simulation models')
    parser.add_argument('--bench', required=True)
    parser.add_argument('--break-port', help='bad input: the flop behind this output port loses its reset')
    parser.add_argument('--watch', help='a flip-flop whose output must be known after reset')
    parser.add_argument('--break-flop', help='bad input: this flip-flop loses its reset')
    args = parser.parse_args()
    try:
        os.makedirs(args.out, exist_ok=True)
        text, top, ports, instances = read_netlist(args.netlist)
        log('netlist %s: top %s, %d instances' % (args.netlist, top, len(instances)))
        modules, model_paths = cell_models(args.platform_dir, args.out, {master for master, _, _, _ in instances})
        netlist = os.path.abspath(args.netlist)
        names = {name for _, name, _, _ in instances}
        for flop in (args.watch, args.break_flop):
            if flop and flop not in names:
                raise CheckError('%s is no instance of %s' % (flop, args.netlist))
        if args.break_port or args.break_flop:
            pins = connections(text, instances)
            if args.break_flop:
                flop, path = args.break_flop, [args.break_flop]
            else:
                if args.break_port not in {name for direction, _, name in ports if direction == 'output'}:
                    raise CheckError('%s is no output port of %s' % (args.break_port, top))
                flop, path = trace_flop(args.break_port, pins, modules)
            block = pins[flop][1]
            if 'D' not in block or 'QN' not in block:
                raise CheckError('%s has no D or QN pin' % flop)
            _, start, end = block['D']
            text = text[:start] + block['QN'][0] + text[end:]
            netlist = os.path.abspath(os.path.join(args.out, 'netlist.v'))
            with open(netlist, 'w') as out:
                out.write(text)
            if args.break_flop:
                log('bad input: %s loses its reset; its D now takes its own QN (%s), in %s' % (
                    flop, block['QN'][0], netlist))
            else:
                log('bad input: %s reaches port %s through %d cells; its D now takes its own QN (%s), in %s' % (
                    flop, args.break_port, len(path) - 1, block['QN'][0], netlist))
        defines = []
        if args.watch:
            defines.append('+define+XCHECK_WATCH=xcheck_tb.dut.%s.QN' % args.watch)
            log('watched: %s/QN' % args.watch)
        with open(os.path.join(args.out, 'files.f'), 'w') as out:
            out.write('\n'.join(defines + model_paths + [os.path.abspath(path) for path in args.models]
                                + [netlist, os.path.abspath(args.bench)]) + '\n')
        log('file list written to %s' % os.path.join(args.out, 'files.f'))
        return 0
    except CheckError as error:
        print('NETLIST XCHECK FAIL: %s' % error)
        return 1


if __name__ == '__main__':
    sys.exit(main())
