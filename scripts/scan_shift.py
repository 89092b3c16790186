#!/usr/bin/env python3
"""Scan shift simulation through every chain of a laid-out netlist."""

import argparse
import json
import os
import random
import re
import sys

CHAIN_HEADER = ['chain', 'position', 'instance', 'inversions']
KIT_MODEL_FILES = [
    'asap7sc7p5t_AO_RVT_TT_201020.v',
    'asap7sc7p5t_INVBUF_RVT_TT_201020.v',
    'asap7sc7p5t_OA_RVT_TT_201020.v',
    'asap7sc7p5t_SEQ_RVT_TT_220101.v',
    'asap7sc7p5t_SIMPLE_RVT_TT_201020.v',
    'empty.v',
]
KIT_SUFFIX = '_ASAP7_75t_R'
OTHER_SUFFIXES = ['_ASAP7_75t_L', '_ASAP7_75t_SL']
SCAN_MASTER = re.compile(r'^SDFH')
HELD_INPUTS = {'core_rst_n': "1'b1", 'ring_rst_n': "1'b1", 'scan_en': "1'b1", 'scan_mode': "1'b1",
               'core_clk': "1'b0", 'ring_clk': "1'b0"}
PERIOD_NS = 10.0
RING_PHASE_NS = 3.3


class CheckError(Exception):
    pass


def log(message):
    print('scan shift: %s' % message, flush=True)


def read_chains(path):
    """Chains from the flow's chain file: {chain: {'flops': [(name, inversions)], 'inversions': total}}."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError('cannot read the chain file: %s' % error)
    if not lines or lines[0].split('\t') != CHAIN_HEADER:
        raise CheckError('%s: header is not %s' % (path, '\\t'.join(CHAIN_HEADER)))

    chains = {}
    closed = set()
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split('\t')
        if len(fields) != 4 or not (fields[0].isdigit() and fields[1].isdigit() and fields[3].isdigit()):
            raise CheckError('%s line %d: cannot parse %r' % (path, number, line))
        chain, position, instance, inversions = int(fields[0]), int(fields[1]), fields[2], int(fields[3])
        if chain in closed:
            raise CheckError('%s line %d: chain %d goes on after its scan_out row' % (path, number, chain))
        if chain not in chains:
            if chain != len(chains):
                raise CheckError('%s line %d: chain %d out of order' % (path, number, chain))
            chains[chain] = {'flops': [], 'inversions': None}
        entry = chains[chain]
        if position != len(entry['flops']):
            raise CheckError('%s line %d: chain %d position %d, expected %d' % (
                path, number, chain, position, len(entry['flops'])))
        if instance == 'scan_out[%d]' % chain:
            entry['inversions'] = inversions
            closed.add(chain)
        else:
            entry['flops'].append((instance.replace('\\', ''), inversions))
    open_chains = sorted(set(chains) - closed)
    if open_chains:
        raise CheckError('%s: chains %s have no scan_out row' % (path, open_chains))
    if not chains:
        raise CheckError('%s: no chains' % path)
    for chain, entry in chains.items():
        if not entry['flops']:
            raise CheckError('%s: chain %d holds no flops' % (path, chain))
    return chains


def verilog_name(name):
    if re.fullmatch(r'[A-Za-z_][A-Za-z0-9_$]*', name):
        return name
    return '\\' + name + ' '


def read_netlist(path):
    """Top module name, its ports as (direction, width, name), and every instance as (master, name, start, end)."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError('cannot read the netlist: %s' % error)
    header = re.search(r'^module\s+(\w+)\s*\(', text, re.M)
    if not header:
        raise CheckError('%s: no module' % path)
    ports = []
    for match in re.finditer(r'^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;', text, re.M):
        width = int(match.group(2)) - int(match.group(3)) + 1 if match.group(2) else 1
        ports.append((match.group(1), width, match.group(4)))
    instances = []
    for match in re.finditer(r'^\s*(\w+)\s+(\\\S+\s|\w+)\s*\(', text, re.M):
        if match.group(1) in ('module', 'input', 'output', 'wire', 'assign'):
            continue
        instances.append((match.group(1), match.group(2).strip().lstrip('\\'), match.start(), match.end()))
    return text, header.group(1), ports, instances


def kit_modules(platform_dir):
    """Ports of each module in the kit's cell models, by name without the threshold suffix."""
    modules = {}
    paths = []
    for name in KIT_MODEL_FILES:
        path = os.path.join(platform_dir, 'verilog', 'stdcell', name)
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise CheckError('cannot read the kit cell models: %s' % error)
        paths.append(path)
        for match in re.finditer(r'^module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^endmodule', text, re.M | re.S):
            module, port_list, body = match.group(1), match.group(2) or '', match.group(3)
            directions = {}
            for declaration in re.finditer(r'^\s*(input|output)\s+([^;]+);', body, re.M):
                for port in declaration.group(2).split(','):
                    directions[port.strip()] = declaration.group(1)
            ports = [port.strip() for port in port_list.split(',') if port.strip()]
            if any(port not in directions for port in ports):
                raise CheckError('%s: cannot read the ports of %s' % (path, module))
            if module.endswith(KIT_SUFFIX):
                modules[module[:-len(KIT_SUFFIX)]] = [(directions[port], port) for port in ports]
    return modules, paths


def write_wrappers(path, masters, modules):
    """Each LVT or SLVT cell of the netlist as a shell around the kit's RVT model of the same function."""
    missing = []
    with open(path, 'w') as out:
        out.write('// Generated by scripts/scan_shift.py: threshold variants mapped onto the kit RVT cell models\n\n')
        for master in sorted(masters):
            suffix = next((suffix for suffix in OTHER_SUFFIXES if master.endswith(suffix)), None)
            if suffix is None:
                if master.endswith(KIT_SUFFIX) and master[:-len(KIT_SUFFIX)] not in modules:
                    missing.append(master)
                continue
            base = master[:-len(suffix)]
            if base not in modules:
                missing.append(master)
                continue
            ports = modules[base]
            names = ', '.join(port for _, port in ports)
            out.write('module %s (%s);\n' % (master, names) if ports else 'module %s;\n' % master)
            for direction, port in ports:
                out.write('  %s %s;\n' % (direction, port))
            connections = ', '.join('.%s(%s)' % (port, port) for _, port in ports)
            out.write('  %s%s model (%s);\n' % (base, KIT_SUFFIX, connections) if ports else '')
            out.write('endmodule\n\n')
    return missing


def cell_models(platform_dir, out_dir, masters):
    """The kit's cell modules, and the model files for a netlist of these masters: the kit's RVT models and
    a file of shells in out_dir for the other thresholds. Only the SRAMs may lack a model."""
    modules, model_paths = kit_modules(platform_dir)
    wrappers = os.path.abspath(os.path.join(out_dir, 'cells.v'))
    missing = write_wrappers(wrappers, masters, modules)
    unknown = [master for master in missing if not master.startswith('fakeram')]
    if unknown:
        raise CheckError('no cell model for %s' % ', '.join(sorted(unknown)[:10]))
    return modules, model_paths + [wrappers]


def swap_scan_inputs(text, instances, first, second):
    """Netlist text with the SI nets of two scan flops exchanged."""
    spans = {}
    for master, name, start, end in instances:
        if name in (first, second):
            close = text.index(');', end)
            block = text[start:close]
            found = re.search(r'\.SI\(([^()]*)\)', block)
            if not found:
                raise CheckError('no SI pin on %s' % name)
            spans[name] = (start + found.start(1), start + found.end(1), found.group(1))
    if len(spans) != 2:
        raise CheckError('cannot find both flops to swap: %s, %s' % (first, second))
    edits = sorted([(spans[first][0], spans[first][1], spans[second][2]),
                    (spans[second][0], spans[second][1], spans[first][2])], reverse=True)
    for start, end, net in edits:
        text = text[:start] + net + text[end:]
    return text


def streams(chains, margin, seed):
    """Per chain, the scan_in bit of every shift: a walking one, an alternating run, random bits and a flush."""
    segment = max(len(entry['flops']) for entry in chains.values()) + margin
    result = {}
    for chain in chains:
        draw = random.Random(seed * 1000 + chain)
        walking = [1 if k == chain % segment else 0 for k in range(segment)]
        alternating = [(k + chain) % 2 for k in range(segment)]
        scrambled = [draw.randint(0, 1) for _ in range(segment)]
        flush = [0] * segment
        result[chain] = walking + alternating + scrambled + flush
    return segment, result


def write_bench(path, top, ports, chains, stimulus_path, outputs_path, snapshot_path, shifts, snapshot_at):
    # The last chain is the ring chain on ring_clk (interface document, section Ports), the others are on core_clk
    ring_chain = max(chains)
    lines = ['// Generated by scripts/scan_shift.py: scan shift bench', '', 'module scan_shift_tb;', '']
    chain_count = len(chains)
    for direction, width, name in ports:
        vector = '[%d:0] ' % (width - 1) if width > 1 else ''
        if direction == 'input':
            lines.append('  logic %s%s = %s;' % (vector, name, HELD_INPUTS.get(name, "'x")))
        else:
            lines.append('  logic %s%s;' % (vector, name))
    lines += [
        '  logic [%d:0] stimulus [0:%d];' % (chain_count - 1, shifts - 1),
        '  integer outputs;',
        '  integer snapshot;',
        '  integer core_shift = 0;',
        '  integer ring_shift = 0;',
        '',
        '  %s dut (' % top,
        ',\n'.join('    .%s(%s)' % (name, name) for _, _, name in ports),
        '  );',
        '',
        '  // run both clocks at the shift period, the ring clock out of phase',
        '  initial forever #%.3f core_clk = ~core_clk;' % (PERIOD_NS / 2),
        '  initial begin',
        '    #%.3f;' % RING_PHASE_NS,
        '    forever #%.3f ring_clk = ~ring_clk;' % (PERIOD_NS / 2),
        '  end',
        '',
        '  initial begin',
        '    $readmemb("%s", stimulus);' % stimulus_path,
        '    outputs = $fopen("%s", "w");' % outputs_path,
        '    scan_in = stimulus[0];',
        '  end',
        '',
        '  // record each chain output after a shift, then present the next input bit',
        '  always @(negedge core_clk) begin',
        '    core_shift = core_shift + 1;',
        '    if (core_shift <= %d) $fdisplay(outputs, "core %%0d %%b", core_shift, scan_out[%d:0]);' % (
            shifts, ring_chain - 1),
        '    if (core_shift < %d) scan_in[%d:0] = stimulus[core_shift][%d:0];' % (
            shifts, ring_chain - 1, ring_chain - 1),
        '  end',
        '',
        '  always @(negedge ring_clk) begin',
        '    ring_shift = ring_shift + 1;',
        '    if (ring_shift <= %d) $fdisplay(outputs, "ring %%0d %%b", ring_shift, scan_out[%d]);' % (
            shifts, ring_chain),
        '    if (ring_shift < %d) scan_in[%d] = stimulus[ring_shift][%d];' % (shifts, ring_chain, ring_chain),
        '  end',
        '',
        '  // read every chain flop while the random bits fill the chains',
        '  initial begin',
        '    #%.3f;' % (snapshot_at * PERIOD_NS + 1.0),
        '    snapshot = $fopen("%s", "w");' % snapshot_path,
    ]
    for chain, entry in chains.items():
        for position, (name, _) in enumerate(entry['flops']):
            lines.append('    $fdisplay(snapshot, "%d %d %%b", dut.%s.QN);' % (chain, position, verilog_name(name)))
    lines += [
        '    $fclose(snapshot);',
        '  end',
        '',
        '  initial begin',
        '    #%.3f;' % ((shifts + 1) * PERIOD_NS + RING_PHASE_NS),
        '    $fclose(outputs);',
        '    $display("scan shift: bench done after %0d core and %0d ring shifts", core_shift, ring_shift);',
        '    $finish;',
        '  end',
        '',
        'endmodule',
    ]
    with open(path, 'w') as out:
        out.write('\n'.join(lines) + '\n')


def prepare(args):
    os.makedirs(args.out, exist_ok=True)
    chains = read_chains(args.chains)
    log('chain file %s: %d chains, lengths %s' % (
        args.chains, len(chains), ', '.join(str(len(entry['flops'])) for entry in chains.values())))

    text, top, ports, instances = read_netlist(args.netlist)
    port_names = {name for _, _, name in ports}
    for name in ('core_clk', 'ring_clk', 'scan_en', 'scan_mode', 'scan_in', 'scan_out'):
        if name not in port_names:
            raise CheckError('%s: no port %s' % (args.netlist, name))
    scan_width = next(width for _, width, name in ports if name == 'scan_in')
    if scan_width != len(chains):
        raise CheckError('the netlist has %d scan inputs and the chain file %d chains' % (scan_width, len(chains)))
    log('netlist %s: top %s, %d instances' % (args.netlist, top, len(instances)))

    # match the scan flops of the netlist with the chain file
    scan_flops = {name for master, name, _, _ in instances if SCAN_MASTER.match(master)}
    listed = {name for entry in chains.values() for name, _ in entry['flops']}
    if len(listed) != sum(len(entry['flops']) for entry in chains.values()):
        raise CheckError('the chain file lists a flop twice')
    unlisted = sorted(scan_flops - listed)
    absent = sorted(listed - scan_flops)
    if unlisted:
        log('%d scan flops of the netlist are in no chain, first %s' % (len(unlisted), unlisted[0]))
    if absent:
        raise CheckError('%d flops of the chain file are no scan flops of the netlist, first %s' % (
            len(absent), absent[0]))

    netlist = os.path.abspath(args.netlist)
    if args.swap:
        first_chain, first_position, second_chain, second_position = args.swap
        first = chains[first_chain]['flops'][first_position][0]
        second = chains[second_chain]['flops'][second_position][0]
        text = swap_scan_inputs(text, instances, first, second)
        netlist = os.path.abspath(os.path.join(args.out, 'netlist.v'))
        with open(netlist, 'w') as out:
            out.write(text)
        log('netlist copy with the scan inputs of %s and %s swapped' % (first, second))

    _, model_paths = cell_models(args.platform_dir, args.out, {master for master, _, _, _ in instances})

    segment, bits = streams(chains, args.margin, args.seed)
    shifts = 4 * segment
    stimulus = os.path.abspath(os.path.join(args.out, 'stimulus.mem'))
    with open(stimulus, 'w') as out:
        for shift in range(shifts):
            out.write(''.join(str(bits[chain][shift]) for chain in sorted(chains, reverse=True)) + '\n')

    bench = os.path.abspath(os.path.join(args.out, 'scan_shift_tb.sv'))
    write_bench(bench, top, ports, chains, stimulus, os.path.abspath(os.path.join(args.out, 'outputs.txt')),
                os.path.abspath(os.path.join(args.out, 'snapshot.txt')), shifts, 3 * segment)
    with open(os.path.join(args.out, 'files.f'), 'w') as out:
        out.write('\n'.join(model_paths + [os.path.abspath(path) for path in args.models]
                            + [netlist, bench]) + '\n')
    with open(os.path.join(args.out, 'plan.json'), 'w') as out:
        json.dump({'margin': args.margin, 'seed': args.seed, 'segment': segment, 'shifts': shifts,
                   'snapshot_at': 3 * segment, 'chains': len(chains), 'unlisted': unlisted}, out)
    log('bench written: %d shifts of %d bits (segments of %d), chain flops read after shift %d' % (
        shifts, len(chains), segment, 3 * segment))
    return 0


def read_results(out_dir, chain_count, shifts):
    ring_chain = chain_count - 1
    observed = {chain: {} for chain in range(chain_count)}
    try:
        with open(os.path.join(out_dir, 'outputs.txt')) as handle:
            for number, line in enumerate(handle, start=1):
                fields = line.split()
                if len(fields) != 3 or fields[0] not in ('core', 'ring') or not fields[1].isdigit():
                    raise CheckError('outputs.txt line %d: cannot parse %r' % (number, line.rstrip()))
                shift, value = int(fields[1]), fields[2]
                if fields[0] == 'core':
                    if len(value) != ring_chain:
                        raise CheckError('outputs.txt line %d: %d bits, expected %d' % (number, len(value), ring_chain))
                    for chain in range(ring_chain):
                        observed[chain][shift] = value[ring_chain - 1 - chain]
                else:
                    if len(value) != 1:
                        raise CheckError('outputs.txt line %d: %d bits, expected 1' % (number, len(value)))
                    observed[ring_chain][shift] = value
        snapshot = {}
        with open(os.path.join(out_dir, 'snapshot.txt')) as handle:
            for number, line in enumerate(handle, start=1):
                fields = line.split()
                if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
                    raise CheckError('snapshot.txt line %d: cannot parse %r' % (number, line.rstrip()))
                snapshot[(int(fields[0]), int(fields[1]))] = fields[2]
    except OSError as error:
        raise CheckError('cannot read the simulation results: %s' % error)
    for chain, values in observed.items():
        absent = [shift for shift in range(1, shifts + 1) if shift not in values]
        if absent:
            raise CheckError('outputs.txt: chain %d lacks %d of %d shifts, from shift %d' % (
                chain, len(absent), shifts, absent[0]))
    return observed, snapshot


def measured_length(values, bits, background, shifts):
    """The shift at which the walking one first shows at the output, less the shift at which it went in."""
    entered = bits.index(1)
    for shift in range(1, shifts + 1):
        if values[shift] in '01' and int(values[shift]) != background:
            return shift - entered
    return None


def check(args):
    try:
        with open(os.path.join(args.out, 'plan.json')) as handle:
            plan = json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError('cannot read the plan of the run: %s' % error)
    chains = read_chains(args.chains)
    if len(chains) != plan['chains']:
        raise CheckError('the run has %d chains and the chain file %d' % (plan['chains'], len(chains)))
    if max(len(entry['flops']) for entry in chains.values()) + plan['margin'] != plan['segment']:
        raise CheckError('the chain file does not fit the run: its longest chain gives another shift count')
    segment, bits = streams(chains, plan['margin'], plan['seed'])
    shifts = plan['shifts']
    snapshot_at = plan['snapshot_at']
    observed, snapshot = read_results(args.out, len(chains), shifts)

    failed = 0
    for chain, entry in chains.items():
        length = len(entry['flops'])
        inversion = entry['inversions'] % 2
        values = observed[chain]
        problems = []

        # compare the chain output shift by shift
        mismatches = []
        for shift in range(1, shifts + 1):
            if shift < length:
                expected = 'x'
            else:
                expected = str(bits[chain][shift - length] ^ inversion)
            if values[shift] != expected:
                mismatches.append((shift, values[shift], expected))
        if mismatches:
            found = measured_length(values, bits[chain], inversion, shifts)
            shift, got, expected = mismatches[0]
            problems.append('scan_out[%d] differs in %d of %d shifts, first after shift %d (%s, expected %s); '
                            'the walking one came out after %s shifts' % (
                                chain, len(mismatches), shifts, shift, got, expected,
                                found if found is not None else 'no'))

        # compare each flop with its place in the chain
        wrong = []
        for position, (name, inversions) in enumerate(entry['flops']):
            expected = str(bits[chain][snapshot_at - 1 - position] ^ (inversions % 2) ^ 1)
            got = snapshot.get((chain, position))
            if got != expected:
                wrong.append((position, name, got, expected))
        if wrong:
            position, name, got, expected = wrong[0]
            problems.append('%d of %d flops hold the wrong bit after shift %d, first at position %d %s (%s, '
                            'expected %s)' % (len(wrong), length, snapshot_at, position, name, got, expected))

        if problems:
            failed += 1
            for problem in problems:
                log('chain %d FAIL: %s' % (chain, problem))
        else:
            log('chain %d: %d flops, %d inversions, %d shifts and %d flops as expected' % (
                chain, length, entry['inversions'], shifts, length))

    unlisted = plan.get('unlisted')
    if unlisted is None:
        raise CheckError('the plan of the run lacks the scan flops that are in no chain')
    if unlisted:
        log('FAIL: %d scan flops of the netlist are in no chain, first %s' % (len(unlisted), unlisted[0]))
    if failed or unlisted:
        print('SCAN SHIFT FAIL: %d of %d chains, %d scan flops in no chain' % (failed, len(chains), len(unlisted)))
        return 1
    print('SCAN SHIFT PASS: %d chains, %d flops, %d shifts each' % (
        len(chains), sum(len(entry['flops']) for entry in chains.values()), shifts))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest='command', required=True)
    make = commands.add_parser('prepare', help='write the bench, its stimulus and its file list')
    make.add_argument('--netlist', required=True)
    make.add_argument('--chains', required=True)
    make.add_argument('--out', required=True)
    make.add_argument('--platform-dir', required=True)
    make.add_argument('--models', nargs='*', default=[], help='SRAM simulation models')
    make.add_argument('--margin', type=int, default=64, help='shifts beyond the longest chain in each segment')
    make.add_argument('--seed', type=int, default=1)
    make.add_argument('--swap', type=int, nargs=4, metavar=('CHAIN', 'POSITION', 'CHAIN', 'POSITION'),
                      help='bad input: swap the scan inputs of two flops in a copy of the netlist')
    verify = commands.add_parser('check', help='check the recorded outputs and flops against the chain file')
    verify.add_argument('--chains', required=True)
    verify.add_argument('--out', required=True)
    args = parser.parse_args()
    try:
        return prepare(args) if args.command == 'prepare' else check(args)
    except CheckError as error:
        print('SCAN SHIFT FAIL: %s' % error)
        return 1


if __name__ == '__main__':
    sys.exit(main())
