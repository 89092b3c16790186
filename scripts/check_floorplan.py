#!/usr/bin/env python3
"""Hold a placed DEF and the layout settings to the floorplan and scan targets."""

import argparse
import re
import sys
from collections import defaultdict

# Planned edge of each port, by name
PORT_SIDES = [
    (r'fill_t|rb_t', 'left'),
    (r'grad_t', 'right'),
    (r'ring_', 'top'),
    (r'core_clk|core_rst_n|scan_', 'bottom'),
]

# Facing pairs: the left macro of each pair is mirrored so both pin edges face the channel
MACRO_ORIENTATION = {
    'u_feature_0.u_sram': 'FN', 'u_feature_1.u_sram': 'N',
    'u_pairlist_0.u_sram': 'FN', 'u_pairlist_1.u_sram': 'N',
    'u_gradient_0.u_sram': 'FN', 'u_gradient_1.u_sram': 'N',
    'u_bank_0.u_sram': 'FN', 'u_bank_1.u_sram': 'N',
    'u_bank_2.u_sram': 'FN', 'u_bank_3.u_sram': 'N',
}

SCAN_CHAINS = 9
# The placed strip may read this far below its start, since repair gives some rebuilt array cells new names
STRIP_TOLERANCE = 0.03
LAYER_ORDER = ['M1', 'M2', 'M3', 'M4', 'M5', 'M6', 'M7', 'M8', 'M9', 'Pad']
TOP_SIGNAL_LAYER = 'M7'


class Failures:
    def __init__(self):
        self.items = []

    def check(self, condition, message):
        if not condition:
            self.items.append(message)
        return condition


def statements(text, section):
    match = re.search(r'^%s\s+\d+\s*;(.*?)^END %s' % (section, section), text, re.S | re.M)
    if not match:
        raise ValueError('no %s section' % section)
    return [s.strip() for s in match.group(1).split(';') if s.strip()]


def read_def(path):
    text = open(path).read()
    design = {}
    units = re.search(r'^UNITS DISTANCE MICRONS (\d+)', text, re.M)
    die = re.search(r'^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text, re.M)
    if not units or not die:
        raise ValueError('no UNITS or DIEAREA')
    scale = float(units.group(1))
    design['die'] = [int(v) / scale for v in die.groups()]

    rows = re.findall(r'^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) \d+', text, re.M)
    if not rows:
        raise ValueError('no ROW statements')
    design['rows'] = [(int(x) / scale, int(y) / scale, int(n) * int(step) / scale) for x, y, n, step in rows]

    components = {}
    for statement in statements(text, 'COMPONENTS'):
        match = re.match(r'- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)', statement, re.S)
        if not match:
            unplaced = re.match(r'- (\S+) (\S+)', statement)
            components[unplaced.group(1)] = (unplaced.group(2), None, None, None)
            continue
        name, master, _, x, y, orientation = match.groups()
        components[name] = (master, int(x) / scale, int(y) / scale, orientation)
    design['components'] = components

    pins = {}
    supply_shapes = []
    for statement in statements(text, 'PINS'):
        name = re.match(r'- (\S+)', statement).group(1)
        layers = re.findall(r'\+ LAYER (\S+)', statement)
        place = re.search(r'\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)', statement)
        special = '+ SPECIAL' in statement
        pins[name.replace('\\', '')] = (layers, None if not place else (int(place.group(2)) / scale, int(place.group(3)) / scale), special)
        net = re.search(r'\+ NET (\S+)', statement)
        if special and place and net:
            x0, y0 = int(place.group(2)), int(place.group(3))
            for layer, a, b, c, d in re.findall(r'\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', statement):
                supply_shapes.append((net.group(1), layer, (x0 + int(a)) / scale, (y0 + int(b)) / scale,
                                      (x0 + int(c)) / scale, (y0 + int(d)) / scale))
    design['pins'] = pins
    design['supply_shapes'] = supply_shapes

    nets = {}
    for statement in statements(text, 'NETS'):
        name = re.match(r'- (\S+)', statement).group(1)
        nets[name] = re.findall(r'\( (\S+) (\S+) \)', statement)
    design['nets'] = nets
    return design


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r'\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)', line)
        if match:
            settings[match.group(1)] = match.group(2).strip('{}')
    return settings


def read_outline(path):
    outline = {}
    for line in open(path):
        if '\t' in line:
            key, value = line.rstrip('\n').split('\t', 1)
            outline[key] = value
    return outline


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            match = re.match(r'\s*MACRO (\S+)', line)
            if match:
                master = match.group(1)
            match = re.match(r'\s*SIZE ([\d.]+) BY ([\d.]+)', line)
            if match and master:
                sizes[master] = (float(match.group(1)), float(match.group(2)))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--outline', required=True)
    parser.add_argument('--settings', action='append', required=True,
                        help='layout settings; a later file overrides an earlier one')
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--bumps', required=True, help='feed points of the grid, net,layer,x_um,y_um')
    args = parser.parse_args()

    print('check_floorplan: reading %s' % args.def_file)
    try:
        design = read_def(args.def_file)
        settings = {}
        for path in args.settings:
            settings.update(read_settings(path))
        outline = read_outline(args.outline)
        sizes = read_lef_sizes(args.lef)
        bumps = [line.strip().split(',') for line in open(args.bumps)][1:]
        bumps = [(net, layer, float(x), float(y)) for net, layer, x, y in bumps]
        target = float(settings['utilization_target'])
        strip_target = float(settings['strip_utilization_target'])
        aspect = float(settings['aspect_ratio'])
        margin = float(settings['core_margin'])
        halo_x = float(settings['macro_halo_x'])
        halo_y = float(settings['macro_halo_y'])
        grid_x = float(settings['macro_grid_x'])
        grid_y = float(settings['macro_grid_y'])
        strip_low, strip_high = [float(v) for v in outline['array strip x (um)'].split(' to ')]
        strip_bottom, strip_top = [float(v) for v in outline['array strip y (um)'].split(' to ')]
        strip_units = settings['strip_units'].split()
        start_utilization = float(outline['core utilization at start, measured'])
        start_strip = float(outline['array strip utilization at start'])
    except (OSError, KeyError, ValueError, AttributeError) as error:
        print('check_floorplan: FAIL, cannot read the inputs: %r' % error)
        return 1

    failures = Failures()
    components = design['components']
    die = design['die']
    core = [die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin]
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]

    missing = [m for m in set(c[0] for c in components.values()) if m not in sizes]
    if missing:
        print('check_floorplan: FAIL, no LEF size for %s' % ', '.join(sorted(missing)[:5]))
        return 1

    # Outline
    print('check_floorplan: outline %.3f x %.3f um core, aspect %.3f' % (core_width, core_height, core_width / core_height))
    failures.check(abs(core_width / core_height - aspect) <= 0.01,
                   'core aspect %.3f, planned %.2f' % (core_width / core_height, aspect))
    failures.check(abs(start_utilization - target) <= 0.01,
                   'outline starts at %.3f utilization, target %.2f' % (start_utilization, target))
    failures.check(abs(start_strip - strip_target) <= 0.02,
                   'array strip starts at %.3f utilization, target %.2f' % (start_strip, strip_target))

    # Utilization of the placed design, and of the array strip by the array's own cells
    macro_area = 0.0
    cell_area = 0.0
    array_area = 0.0
    array_inside = 0.0
    for name, (master, x, y, orientation) in components.items():
        width, height = sizes[master]
        if failures.check(x is not None, 'instance %s is not placed' % name) is False:
            continue
        if name in MACRO_ORIENTATION:
            macro_area += width * height
            continue
        cell_area += width * height
        if name.split('.', 1)[0] not in strip_units:
            continue
        array_area += width * height
        centre_x = x + width / 2 - core[0]
        centre_y = y + height / 2 - core[1]
        if strip_low <= centre_x <= strip_high and strip_bottom <= centre_y <= strip_top:
            array_inside += width * height
    utilization = (cell_area + macro_area) / (core_width * core_height)
    strip_utilization = array_inside / ((strip_high - strip_low) * (strip_top - strip_bottom))
    print('check_floorplan: placed utilization %.3f of the core' % utilization)
    print('check_floorplan: array strip %.3f at start, %.3f placed by %s cells; %.1f%% of their area lies outside the strip'
          % (start_strip, strip_utilization, ' '.join(strip_units), 100 * (1 - array_inside / array_area) if array_area else 100))
    failures.check(target - 0.01 <= utilization <= target + 0.06,
                   'placed utilization %.3f outside %.2f to %.2f' % (utilization, target - 0.01, target + 0.06))
    failures.check(strip_utilization >= strip_target - STRIP_TOLERANCE,
                   'array strip placed at %.3f utilization by its own cells, below %.2f' % (strip_utilization, strip_target - STRIP_TOLERANCE))

    # Macros: orientation, grid, inside the core, no overlap, and keep-outs free of cells
    macros = {}
    for name, orientation in MACRO_ORIENTATION.items():
        if not failures.check(name in components, 'macro %s missing' % name):
            continue
        master, x, y, placed_orientation = components[name]
        width, height = sizes[master]
        macros[name] = (x, y, x + width, y + height)
        failures.check(placed_orientation == orientation,
                       'macro %s is %s, planned %s' % (name, placed_orientation, orientation))
        failures.check(abs(round((x - core[0]) / grid_x) * grid_x - (x - core[0])) < 1e-6,
                       'macro %s x %.3f off the %.3f um grid' % (name, x, grid_x))
        failures.check(abs(round((y - core[1]) / grid_y) * grid_y - (y - core[1])) < 1e-6,
                       'macro %s y %.3f off the %.2f um grid' % (name, y, grid_y))
        failures.check(core[0] - 1e-6 <= x and x + width <= core[2] + 1e-6 and core[1] - 1e-6 <= y and y + height <= core[3] + 1e-6,
                       'macro %s outside the core' % name)
    names = sorted(macros)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = macros[first], macros[second]
            overlap = a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]
            failures.check(not overlap, 'macros %s and %s overlap' % (first, second))
    intruders = defaultdict(int)
    for name, (master, x, y, orientation) in components.items():
        if name in macros or x is None:
            continue
        width, height = sizes[master]
        for macro, box in macros.items():
            if x < box[2] + halo_x - 1e-6 and box[0] - halo_x < x + width - 1e-6 and \
               y < box[3] + halo_y - 1e-6 and box[1] - halo_y < y + height - 1e-6:
                intruders[macro] += 1
    for macro, count in intruders.items():
        failures.check(False, '%d cells inside the keep-out of %s' % (count, macro))

    # Pin sides and layers
    for pin, (layers, place, special) in design['pins'].items():
        if special:
            continue
        if not failures.check(place is not None, 'port %s not placed' % pin):
            continue
        x, y = place
        side = min((abs(x - die[0]), 'left'), (abs(die[2] - x), 'right'), (abs(y - die[1]), 'bottom'), (abs(die[3] - y), 'top'))[1]
        planned = [s for pattern, s in PORT_SIDES if re.match(pattern, pin)]
        failures.check(planned and planned[0] == side, 'port %s on the %s edge, planned %s' % (pin, side, planned[0] if planned else 'none'))
        for layer in layers:
            failures.check(layer in LAYER_ORDER and LAYER_ORDER.index(layer) <= LAYER_ORDER.index(TOP_SIGNAL_LAYER),
                           'port %s on %s, above %s' % (pin, layer, TOP_SIGNAL_LAYER))

    # Bump feed points on a grid pin of their own net
    if not failures.check(bumps, 'no bump feed points'):
        bumps = []
    for net, layer, x, y in bumps:
        on_pin = any(n == net and l == layer and a <= x <= c and b <= y <= d
                     for n, l, a, b, c, d in design['supply_shapes'])
        failures.check(on_pin, 'bump feed point %s %s (%.3f, %.3f) is not on a %s pin of the grid' % (net, layer, x, y, net))
    print('check_floorplan: %d bump feed points' % len(bumps))

    # Routing layers of the settings
    for key in ('signal_layers', 'clock_layers'):
        top = settings.get(key, '').split('-')[-1]
        failures.check(top in LAYER_ORDER and LAYER_ORDER.index(top) <= LAYER_ORDER.index(TOP_SIGNAL_LAYER),
                       '%s reach %s, above %s' % (key, top or 'nothing', TOP_SIGNAL_LAYER))

    # Scan: every flop a scan flop, each SE fed from the scan enable port through buffers and inverter pairs, chain ports present
    flops = [n for n, c in components.items() if re.match(r'(DFF|SDF)', c[0])]
    plain = [n for n in flops if not components[n][0].startswith('SDFH')]
    failures.check(flops and not plain, '%d flops, %d without scan (%s)' % (len(flops), len(plain), ', '.join(plain[:3])))
    driver_of = {}
    net_of_pin = {}
    for net, connections in design['nets'].items():
        for instance, pin in connections:
            net_of_pin[(instance, pin)] = net
            if instance == 'PIN' or (instance in components and pin in ('Y', 'QN', 'H', 'L')):
                driver_of[net] = (instance, pin)
    enable = settings.get('scan_enable_port', 'scan_en')
    unreached = 0
    for name in flops:
        net = net_of_pin.get((name, 'SE'))
        inverted = False
        for _ in range(64):
            driver = driver_of.get(net)
            if driver is None or driver == ('PIN', enable):
                break
            master = components[driver[0]][0] if driver[0] in components else ''
            if not master.startswith(('BUF', 'INV')):
                driver = None
                break
            inverted ^= master.startswith('INV')
            net = net_of_pin.get((driver[0], 'A'))
        if driver != ('PIN', enable) or inverted:
            unreached += 1
    failures.check(unreached == 0, '%d scan flops whose SE is not fed from %s in phase' % (unreached, enable))
    for index in range(SCAN_CHAINS):
        for port in ('scan_in[%d]' % index, 'scan_out[%d]' % index):
            failures.check(port in design['pins'], 'chain port %s missing' % port)
    print('check_floorplan: %d scan flops' % len(flops))

    for item in failures.items:
        print('check_floorplan: FAIL %s' % item)
    print('check_floorplan: %s' % ('FAIL' if failures.items else 'PASS'))
    return 1 if failures.items else 0


if __name__ == '__main__':
    sys.exit(main())
