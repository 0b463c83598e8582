#!/usr/bin/env python3
import argparse
import bisect
import fnmatch
import gzip
import os
import re
import sys
from collections import defaultdict


class CheckError(Exception):
    pass


def read_settings(path):
    values = {}
    text = open(path).read()
    for match in re.finditer(r'^set (\w+) (\[list .*\]|\{[^}]*\}|\S+)\s*$', text, re.M):
        value = match.group(2)
        if value.startswith('[list '):
            value = [word.strip('{}') for word in value[6:-1].split()]
        elif value.startswith('{'):
            value = value[1:-1].split()
        values[match.group(1)] = value
    return values


def setting(values, name):
    if name not in values:
        raise CheckError(f'setting {name} is missing from the flow settings')
    value = values[name]
    return value[0] if isinstance(value, list) and len(value) == 1 else value


def setting_list(values, name):
    value = setting(values, name)
    return value if isinstance(value, list) else [value]


def tcl_pattern(pattern):
    # Tcl escapes a bracket with a backslash, fnmatch with a class
    return pattern.replace('\\[', '[[]').replace('\\]', ']')


def plain(name):
    return name.replace('\\', '')


def read_lef_pins(paths):
    masters = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        master = None
        pin = None
        shape_layer = None
        with opener(path, 'rt') as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    master = {'pins': {}, 'size': None}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == 'SIZE':
                    master['size'] = (float(words[1]), float(words[3]))
                elif words[0] == 'PIN':
                    pin = {'direction': None, 'use': 'SIGNAL', 'rect': None, 'layer': None, 'shapes': []}
                    master['pins'][words[1]] = pin
                elif pin is not None and words[0] == 'DIRECTION':
                    pin['direction'] = words[1]
                elif pin is not None and words[0] == 'USE':
                    pin['use'] = words[1]
                elif pin is not None and words[0] == 'LAYER':
                    pin['layer'] = pin['layer'] or words[1]
                    shape_layer = words[1]
                elif pin is not None and words[0] == 'RECT':
                    rect = tuple(float(w) for w in words[1:5])
                    pin['rect'] = pin['rect'] or rect
                    pin['shapes'].append((shape_layer, rect))
                elif words[0] == 'END' and len(words) > 1 and pin is not None and words[1] in master['pins']:
                    pin = None
                elif words[0] == 'OBS':
                    pin = None
    return masters


def statements(lines):
    buffer = []
    for line in lines:
        text = line.strip()
        if text.startswith('END ') and not buffer:
            yield text
            continue
        buffer.append(text)
        if text.endswith(';'):
            yield ' '.join(buffer)
            buffer = []


def read_def(path):
    layout = {
        'components': {}, 'pins': {}, 'nets': {}, 'rows': [], 'tracks': {},
        'special_layers': defaultdict(set), 'special': {}, 'units': None, 'die': None,
    }
    section = None
    with open(path) as handle:
        for statement in statements(handle):
            words = statement.split()
            if not words:
                continue
            head = words[0]
            if head in ('COMPONENTS', 'PINS', 'NETS', 'SPECIALNETS', 'REGIONS', 'GROUPS', 'BLOCKAGES', 'VIAS'):
                section = head
                continue
            if head == 'END' and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                if head == 'UNITS':
                    layout['units'] = int(words[3])
                elif head == 'DIEAREA':
                    numbers = [int(w) for w in words if re.fullmatch(r'-?\d+', w)]
                    layout['die'] = numbers[:4]
                elif head == 'ROW':
                    layout['rows'].append({
                        'x': int(words[3]), 'y': int(words[4]), 'count': int(words[7]),
                        'step': int(words[11]),
                    })
                continue
            if head != '-':
                continue
            if section == 'COMPONENTS':
                name, master = words[1], words[2]
                place = re.search(r'\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)', statement)
                layout['components'][name] = {
                    'master': master,
                    'status': place.group(1) if place else 'UNPLACED',
                    'x': int(place.group(2)) if place else None,
                    'y': int(place.group(3)) if place else None,
                    'orient': place.group(4) if place else None,
                }
            elif section == 'PINS':
                name = words[1]
                net = words[words.index('NET') + 1] if 'NET' in words else None
                layer = re.search(r'\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', statement)
                place = re.search(r'\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)', statement)
                use = re.search(r'\+ USE (\S+)', statement)
                direction = re.search(r'\+ DIRECTION (\S+)', statement)
                layout['pins'][name] = {
                    'net': net,
                    'layer': layer.group(1) if layer else None,
                    'x': int(place.group(2)) if place else None,
                    'y': int(place.group(3)) if place else None,
                    'use': use.group(1) if use else 'SIGNAL',
                    'direction': direction.group(1) if direction else None,
                }
            elif section == 'NETS':
                name = words[1]
                connections = re.findall(r'\( (\S+) (\S+) \)', statement.split('+')[0])
                layers = set(re.findall(r'(?:ROUTED|NEW) (M\d+)', statement))
                layout['nets'][name] = {'connections': connections, 'layers': layers}
            elif section == 'SPECIALNETS':
                name = words[1]
                layout['special_layers'][name].update(re.findall(r'(?:ROUTED|NEW) (M\d+)', statement))
                use = re.search(r'\+ USE (\S+)', statement)
                vias = re.findall(r'(?:ROUTED|NEW) (M\d+) \d+ (?:\+ SHAPE \w+ )?\( (-?\d+) (-?\d+) \) ([A-Za-z]\S*)', statement)
                layout['special'][name] = {
                    'use': use.group(1) if use else None,
                    'connections': re.findall(r'\( (\S+) (\S+) \)', statement.split(' + ')[0]),
                    'vias': [(layer, int(x), int(y)) for layer, x, y, _ in vias],
                }
    return layout


def parse_tracks(path):
    tracks = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r'TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)', line)
            if match:
                axis, start, count, step, layer = match.groups()
                tracks.setdefault((layer, axis), []).append((int(start), int(step)))
    return tracks


class Layout:
    def __init__(self, def_path, lef_masters):
        self.data = read_def(def_path)
        self.data['tracks'] = parse_tracks(def_path)
        self.masters = lef_masters
        self.dbu = self.data['units']
        if self.dbu is None or self.data['die'] is None:
            raise CheckError(f'{def_path}: no UNITS or DIEAREA')
        self.components = self.data['components']
        self.pins = self.data['pins']
        self.nets = self.data['nets']
        self.net_of_pin = {}
        for net_name, net in self.nets.items():
            for owner, pin in net['connections']:
                self.net_of_pin[(owner, pin)] = net_name

    def um(self, value):
        return value / self.dbu

    def size(self, master):
        if master not in self.masters or self.masters[master]['size'] is None:
            raise CheckError(f'master {master} is not in the LEF files')
        return self.masters[master]['size']

    def box(self, name):
        component = self.components[name]
        width, height = self.size(component['master'])
        if component['orient'] in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        x, y = self.um(component['x']), self.um(component['y'])
        return (x, y, x + width, y + height)

    def direction(self, owner, pin):
        if owner == 'PIN':
            return 'INPUT' if self.pins[pin]['direction'] == 'INPUT' else 'OUTPUT_PORT'
        master = self.components[owner]['master']
        return self.masters[master]['pins'][pin]['direction']

    def driver(self, net_name):
        for owner, pin in self.nets[net_name]['connections']:
            if owner == 'PIN':
                if self.pins[pin]['direction'] == 'INPUT':
                    return owner, pin
            elif self.direction(owner, pin) == 'OUTPUT':
                return owner, pin
        return None


class Checker:
    def __init__(self):
        self.failures = []
        self.passes = []

    def expect(self, condition, text):
        (self.passes if condition else self.failures).append(text)

    def report(self):
        for text in self.passes:
            print(f'pass  {text}')
        for text in self.failures:
            print(f'FAIL  {text}')
        print(f'{len(self.passes)} passed, {len(self.failures)} failed')
        return 0 if not self.failures and self.passes else 1


def check_utilization(check, layout, settings, area_record):
    x0, y0, x1, y1 = (layout.um(v) for v in layout.data['die'])
    width, height = x1 - x0, y1 - y0
    aspect = float(setting(settings, 'die_aspect'))
    check.expect(abs(width / height - aspect) < 0.005, f'die {width:.3f} x {height:.3f} um, aspect {width / height:.4f}')

    margin = float(setting(settings, 'core_margin'))
    core_area = (width - 2 * margin) * (height - 2 * margin)
    record = dict(line.split() for line in open(area_record) if line.strip())
    start = float(setting(settings, 'start_utilization'))
    check.expect(abs(start - 0.52) < 1e-9, f'start utilization setting {start}')
    synthesized = (float(record['cell_area']) + float(record['macro_area'])) / core_area
    check.expect(start - 0.01 <= synthesized <= start, f'utilization of the synthesized netlist {100 * synthesized:.2f}%')

    placed = 0.0
    for name, component in layout.components.items():
        placed += (lambda b: (b[2] - b[0]) * (b[3] - b[1]))(layout.box(name))
    limit = float(setting(settings, 'max_utilization'))
    check.expect(placed / core_area <= limit, f'placed utilization {100 * placed / core_area:.2f}% (limit {100 * limit:.0f}%)')


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_macros(check, layout, settings):
    bank_master = setting(settings, 'bank_master')
    fifo_master = setting(settings, 'fifo_master')
    halo_x = float(setting(settings, 'macro_halo_x'))
    halo_y = float(setting(settings, 'macro_halo_y'))
    margin = float(setting(settings, 'core_margin'))
    x0, y0, x1, y1 = (layout.um(v) for v in layout.data['die'])
    core = (x0 + margin, y0 + margin, x1 - margin, y1 - margin)

    macros = [n for n, c in layout.components.items() if c['master'] in (bank_master, fifo_master)]
    banks = sorted((n for n in macros if layout.components[n]['master'] == bank_master), key=lambda n: layout.components[n]['x'])
    fifos = sorted((n for n in macros if layout.components[n]['master'] == fifo_master), key=lambda n: layout.components[n]['x'])
    check.expect(len(banks) == 8 and len(fifos) == 2, f'{len(banks)} banks and {len(fifos)} FIFO macros')

    tracks = layout.data['tracks'].get(('M4', 'Y'))
    if not tracks:
        raise CheckError('no M4 tracks in the DEF')
    start, step = tracks[0]
    x_grid = round(float(setting(settings, 'macro_x_grid')) * layout.dbu)
    for name in macros:
        component = layout.components[name]
        box = layout.box(name)
        check.expect(component['status'] in ('FIXED', 'FIRM', 'PLACED'), f'{plain(name)} placed')
        check.expect(component['orient'] in ('N', 'FN'), f'{plain(name)} orientation {component["orient"]} is R0 or MY')
        check.expect(box[0] >= core[0] - 1e-6 and box[1] >= core[1] - 1e-6 and box[2] <= core[2] + 1e-6 and box[3] <= core[3] + 1e-6,
                     f'{plain(name)} inside the core')
        off_track = []
        for pin_name, pin in layout.masters[component['master']]['pins'].items():
            if pin['use'] != 'SIGNAL' or pin['rect'] is None:
                continue
            center_y = component['y'] + round((pin['rect'][1] + pin['rect'][3]) / 2 * layout.dbu)
            if (center_y - start) % step:
                off_track.append(pin_name)
        check.expect(not off_track, f'{plain(name)} signal pins on M4 tracks ({len(off_track)} off)')
        check.expect(component['x'] % x_grid == 0, f'{plain(name)} at x = {layout.um(component["x"]):.3f} um on the site grid')
        for other in macros:
            if other < name:
                check.expect(not overlaps(box, layout.box(other)), f'{plain(name)} clear of {plain(other)}')

    # bank pairs face their channels
    if len(banks) == 8:
        channel = float(setting(settings, 'bank_channel'))
        back = float(setting(settings, 'bank_back_gap'))
        for pair in range(4):
            west, east = banks[2 * pair], banks[2 * pair + 1]
            check.expect(layout.components[west]['orient'] == 'FN' and layout.components[east]['orient'] == 'N',
                         f'bank pair {pair}: west bank MY, east bank R0')
            gap = layout.box(east)[0] - layout.box(west)[2]
            check.expect(abs(gap - channel) <= 1.0, f'bank pair {pair}: channel {gap:.3f} um')
            if pair < 3:
                backs = layout.box(banks[2 * pair + 2])[0] - layout.box(east)[2]
                check.expect(abs(backs - back) <= 0.5, f'bank pairs {pair} and {pair + 1}: backs {backs:.3f} um apart')

    # keep-outs: no cell inside a macro or its halo
    keepouts = [(b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y) for b in (layout.box(n) for n in macros)]
    intruders = []
    for name, component in layout.components.items():
        if component['master'] in (bank_master, fifo_master) or component['x'] is None:
            continue
        box = layout.box(name)
        for keepout in keepouts:
            if overlaps(box, keepout):
                intruders.append(plain(name))
                break
    check.expect(not intruders, f'no cell in a macro halo ({len(intruders)} found{": " + ", ".join(intruders[:3]) if intruders else ""})')
    rows_inside = 0
    for row in layout.data['rows']:
        box = (layout.um(row['x']), layout.um(row['y']), layout.um(row['x'] + row['count'] * row['step']), layout.um(row['y']) + 0.27)
        rows_inside += any(overlaps(box, keepout) for keepout in keepouts)
    check.expect(rows_inside == 0, f'no row inside a macro halo ({rows_inside} found)')
    return fifos


def check_pins(check, layout, settings, fifos):
    x0, y0, x1, y1 = (layout.um(v) for v in layout.data['die'])
    groups = {
        'south': ['m_axi_*', 's_axil_*', 'irq', '*_clk', 'cfg_clk_out', 'core_clk_sel', '*_rst_n', 'scan_*'],
        'north': ['pix_data*', 'pix_valid', 'pix_sof', 'pix_eol', 'pix_ready'],
        'west': [setting(settings, 'passthru_inputs') + '*'],
        'east': [setting(settings, 'passthru_outputs') + '*'],
    }
    south_layer = setting(settings, 'pin_layer_south')
    north_layer = setting(settings, 'pin_layer_north')
    bus_layers = setting_list(settings, 'pin_layers_bus')
    edge_of = {}
    for name, pin in layout.pins.items():
        if pin['use'] in ('POWER', 'GROUND'):
            continue
        side = next((s for s, patterns in groups.items() if any(fnmatch.fnmatchcase(plain(name), p) for p in patterns)), None)
        edge_of[name] = side
        if pin['x'] is None:
            check.expect(False, f'pin {plain(name)} placed')
            continue
        x, y = layout.um(pin['x']), layout.um(pin['y'])
        actual = 'south' if y < 0.5 else 'north' if y > y1 - 0.5 else 'west' if x < 0.5 else 'east' if x > x1 - 0.5 else 'inside'
        layers = {'south': [south_layer], 'north': [north_layer], 'west': bus_layers, 'east': bus_layers}.get(side, [])
        if side is None or actual != side or pin['layer'] not in layers:
            check.expect(False, f'pin {plain(name)} on the {actual} edge on {pin["layer"]}, expected {side} on {"/".join(layers)}')
    check.expect(all(side for side in edge_of.values()) and edge_of, f'{len(edge_of)} signal pins on their planned edges')

    # pass-through bit i at the same height on both edges
    inputs = setting(settings, 'passthru_inputs')
    outputs = setting(settings, 'passthru_outputs')
    mismatched = 0
    bits = 0
    for name, pin in layout.pins.items():
        match = re.fullmatch(re.escape(inputs) + r'\\?\[(\d+)\\?\]', name)
        if not match:
            continue
        bits += 1
        partner = next((p for n, p in layout.pins.items() if plain(n) == f'{outputs}[{match.group(1)}]'), None)
        if partner is None or partner['y'] != pin['y'] or partner['layer'] != pin['layer']:
            mismatched += 1
    check.expect(bits > 0 and mismatched == 0, f'{bits} pass-through bits enter and leave at the same height ({mismatched} differ)')

    # read port at the south centre, FIFO macros beside it
    axi = [layout.um(p['x']) for n, p in layout.pins.items() if plain(n).startswith('m_axi_') and p['x'] is not None]
    if axi and len(fifos) == 2:
        middle = (min(axi) + max(axi)) / 2
        check.expect(abs(middle - (x1 - x0) / 2) < 2.0, f'AXI4 read pins centred at x = {middle:.2f} um')
        west, east = layout.box(fifos[0]), layout.box(fifos[1])
        check.expect(west[2] <= min(axi) and min(axi) - west[2] < 10.0 and east[0] >= max(axi) and east[0] - max(axi) < 10.0,
                     'FIFO macros on either side of the AXI4 read pins')
        check.expect(layout.components[fifos[0]]['orient'] == 'FN' and layout.components[fifos[1]]['orient'] == 'N',
                     'FIFO macro pins face the read port')
    else:
        check.expect(False, 'AXI4 read pins and FIFO macros found')


def cell_family(master):
    match = re.match(r'(.+?)x(?:p?\d)', master)
    return match.group(1) if match else master


def master_name(layout, owner):
    return layout.components[owner]['master']


# The clock domain of a flop is the net where its clock leaves clock
# generation or enters at a port, as scan stitching defines it. Tree buffers,
# inverters and clock gates on the way are passed through.
def clock_root(layout, flop, clkgen_pattern):
    net = layout.net_of_pin.get((flop, 'CLK'))
    for _ in range(64):
        if net is None:
            raise CheckError(f'clock of {plain(flop)} is not connected')
        driver = layout.driver(net)
        if driver is None:
            raise CheckError(f'clock net {plain(net)} of {plain(flop)} has no driver')
        owner = driver[0]
        if owner == 'PIN' or fnmatch.fnmatchcase(plain(owner), tcl_pattern(clkgen_pattern)):
            return net
        master = layout.masters[layout.components[owner]['master']]
        inputs = [p for p, d in master['pins'].items() if d['direction'] == 'INPUT' and d['use'] == 'SIGNAL']
        if 'CLK' in master['pins']:
            net = layout.net_of_pin.get((owner, 'CLK'))
        elif len(inputs) == 1:
            net = layout.net_of_pin.get((owner, inputs[0]))
        else:
            raise CheckError(f'clock of {plain(flop)} stops at {plain(owner)} ({master_name(layout, owner)}) '
                             'outside clock generation')
    raise CheckError(f'clock of {plain(flop)} does not reach clock generation within 64 cells')


def check_chains(check, layout, settings):
    count = int(setting(settings, 'scan_chain_count'))
    scan_prefix = setting_list(settings, 'scan_flop_map')[1]
    lockup_family = cell_family(setting(settings, 'lockup_master'))
    clkgen_pattern = setting(settings, 'clkgen_pattern')
    first_stage = [tcl_pattern(p) for p in setting_list(settings, 'sync_first_stage_patterns')]
    scan_in = setting(settings, 'scan_in_port')
    scan_out = setting(settings, 'scan_out_port')

    loads = defaultdict(list)
    for net_name, net in layout.nets.items():
        for owner, pin in net['connections']:
            loads[net_name].append((owner, pin))

    def pin_name(base, index):
        for name in (f'{base}[{index}]', f'{base}\\[{index}\\]'):
            if name in layout.pins:
                return name
        raise CheckError(f'port {base}[{index}] is missing')

    # Buffers, inverter pairs and hold delay cells may sit between a scan
    # output and the next scan input, placed by repair at placement and by
    # timing and hold repair after the clock tree. Any other cell ends the
    # search, and a link must pass an even number of inverters.
    def passing_output(owner):
        master = master_name(layout, owner)
        if not cell_family(master).startswith(('BUF', 'HB', 'INV', 'CKINV')):
            return None
        outputs = [p for p, d in layout.masters[master]['pins'].items() if d['direction'] == 'OUTPUT']
        return outputs[0] if len(outputs) == 1 else None

    passed = []

    def scan_loads(net, end_port):
        found = []
        frontier = [(net, ())]
        visited = set()
        while frontier:
            current, cells = frontier.pop()
            if current in visited:
                continue
            visited.add(current)
            for owner, pin in loads[current]:
                if owner == 'PIN':
                    if pin == end_port:
                        found.append((owner, pin))
                        passed.extend(cells)
                elif pin == 'SI' or (pin == 'D' and cell_family(master_name(layout, owner)) == lockup_family):
                    inverters = sum(cell_family(master_name(layout, cell)).startswith(('INV', 'CKINV')) for cell in cells)
                    if inverters % 2:
                        raise CheckError(f'the link into {plain(owner)}/{pin} passes {inverters} inverters')
                    found.append((owner, pin))
                    passed.extend(cells)
                elif layout.direction(owner, pin) == 'INPUT' and passing_output(owner):
                    output_net = layout.net_of_pin.get((owner, passing_output(owner)))
                    if output_net:
                        frontier.append((output_net, cells + (owner,)))
        return found

    scan_flops = {n for n, c in layout.components.items() if c['master'].startswith(scan_prefix)}
    domains = {flop: clock_root(layout, flop, clkgen_pattern) for flop in scan_flops}
    seen = set()
    lengths = []
    lockups = []
    for chain in range(count):
        net = layout.pins[pin_name(scan_in, chain)]['net']
        end_port = pin_name(scan_out, chain)
        flops = []
        latch = None
        unlatched = []
        misclocked = []
        idle = []
        feeding = []
        while True:
            if net is None or net not in layout.nets:
                raise CheckError(f'chain {chain} breaks after {len(flops)} flops')
            step = scan_loads(net, end_port)
            if ('PIN', end_port) in step:
                if latch:
                    idle.append(latch)
                break
            if len(step) != 1:
                raise CheckError(f'chain {chain} forks or stops after {len(flops)} flops ({len(step)} scan loads on '
                                 f'{plain(net)})')
            owner, pin = step[0]
            if pin == 'D':
                if latch or not flops:
                    raise CheckError(f'chain {chain}: lockup latch {plain(owner)} does not follow a scan flop')
                if any(fnmatch.fnmatchcase(plain(flops[-1]), p) for p in first_stage):
                    feeding.append(f'{plain(flops[-1])} to {plain(owner)}')
                latch = owner
                lockups.append(owner)
                # the latch holds the data of the flop before it for half a cycle of that flop's clock
                if clock_root(layout, owner, clkgen_pattern) != domains[flops[-1]]:
                    misclocked.append(plain(owner))
                net = layout.net_of_pin.get((owner, 'Q'))
                continue
            if owner in seen:
                raise CheckError(f'chain {chain} loops at {plain(owner)}')
            if owner not in domains:
                raise CheckError(f'chain {chain}: {plain(owner)} ({master_name(layout, owner)}) is not a scan flop')
            if flops and domains[owner] != domains[flops[-1]]:
                if not latch:
                    unlatched.append(f'{plain(flops[-1])} to {plain(owner)}')
            elif latch:
                idle.append(latch)
            latch = None
            seen.add(owner)
            flops.append(owner)
            net = layout.net_of_pin.get((owner, 'QN'))
        lengths.append(len(flops))
        stretches = 1 + sum(domains[a] != domains[b] for a, b in zip(flops, flops[1:]))
        check.expect(not unlatched, f'chain {chain}: {len(flops)} flops in {stretches} clock domain stretch'
                     f'{"es" if stretches > 1 else ""}, every change of domain has a lockup latch'
                     f' ({len(unlatched)} without{": " + ", ".join(unlatched[:2]) if unlatched else ""})')
        if misclocked or idle:
            check.expect(False, f'chain {chain}: lockup latches on the wrong clock ({", ".join(misclocked) or "none"}) '
                         f'or where the domain does not change ({", ".join(plain(n) for n in idle) or "none"})')
        check.expect(not feeding, f'chain {chain}: no synchronizer first stage feeds a lockup latch'
                     f'{" (" + ", ".join(feeding) + ")" if feeding else ""}')
        last = plain(flops[-1]) if flops else ''
        check.expect(flops and not any(fnmatch.fnmatchcase(last, p) for p in first_stage),
                     f'chain {chain}: ends on {last or "nothing"}, not a synchronizer first stage')
    check.expect(len(lengths) == count and max(lengths) - min(lengths) <= 1 and min(lengths) > 0,
                 f'{count} chains of {min(lengths)} to {max(lengths)} flops')
    check.expect(seen == scan_flops, f'{len(seen)} of {len(scan_flops)} scan flops are in a chain')
    latch_cells = sorted(n for n, c in layout.components.items() if cell_family(c['master']) == lockup_family)
    check.expect(sorted(lockups) == latch_cells,
                 f'{len(lockups)} lockup latches in the chains, {len(latch_cells)} in the layout '
                 f'({", ".join(plain(n) for n in latch_cells)})')
    sizes = defaultdict(int)
    for root in domains.values():
        sizes[root] += 1
    print('scan domains: ' + ', '.join(f'{plain(root)} {size}' for root, size in sorted(sizes.items())))
    families = defaultdict(int)
    for owner in passed:
        families[master_name(layout, owner).split('_')[0]] += 1
    print(f'scan links pass {len(passed)} buffers, inverters and delay cells: '
          + (', '.join(f'{family} {number}' for family, number in sorted(families.items())) or 'none'))
    return f'{count} chains of {min(lengths)} to {max(lengths)} flops, {len(seen)} scan flops, {len(lockups)} lockup latches'


def check_scan_enable(check, layout, settings, fanout=True):
    scan_prefix = setting_list(settings, 'scan_flop_map')[1]
    enable = setting(settings, 'scan_enable_port')
    scan_flops = {n for n, c in layout.components.items() if c['master'].startswith(scan_prefix)}
    loads = defaultdict(list)
    for net_name, net in layout.nets.items():
        for owner, pin in net['connections']:
            loads[net_name].append((owner, pin))

    # scan enable reaches every flop through a buffer tree
    enable_net = layout.pins[enable]['net'] if enable in layout.pins else None
    if enable_net is None:
        raise CheckError(f'port {enable} has no net')
    reached = set()
    frontier = [enable_net]
    fanouts = []
    while frontier:
        net = frontier.pop()
        sinks = [(o, p) for o, p in loads[net] if o != 'PIN' and layout.direction(o, p) == 'INPUT']
        fanouts.append(len(sinks))
        for owner, pin in sinks:
            master = layout.masters[layout.components[owner]['master']]
            if pin == 'SE':
                reached.add(owner)
            elif len([d for d in master['pins'].values() if d['direction'] == 'INPUT' and d['use'] == 'SIGNAL']) == 1:
                output = next(p for p, d in master['pins'].items() if d['direction'] == 'OUTPUT')
                if layout.net_of_pin.get((owner, output)):
                    frontier.append(layout.net_of_pin[(owner, output)])
    check.expect(scan_flops <= reached, f'scan enable reaches {len(reached & scan_flops)} of {len(scan_flops)} scan flops')
    if fanout:
        limit = int(setting(settings, 'scan_enable_fanout'))
        check.expect(max(fanouts) <= limit, f'scan enable tree, largest fanout {max(fanouts)} (limit {limit})')


def check_layers(check, layout, settings, floorplan_tcl, pdn_tcl):
    def layer_range(text):
        low, high = text.split('-')
        return int(low[1:]), int(high[1:])

    signal = layer_range(setting(settings, 'signal_layers'))
    clock = layer_range(setting(settings, 'clock_layers'))
    check.expect(signal[0] >= 1 and signal[1] <= 7, f'signal layers M{signal[0]} to M{signal[1]} within M1 to M7')
    check.expect(clock[0] >= 1 and clock[1] <= 7, f'clock layers M{clock[0]} to M{clock[1]} within M1 to M7')
    supply = setting_list(settings, 'supply_layers')
    check.expect(sorted(supply) == ['M8', 'M9'], f'supply mesh on {" ".join(supply)}')
    for net in ('VDD', 'VSS'):
        layers = layout.data['special_layers'].get(net, set())
        check.expect({'M8', 'M9'} <= layers, f'{net} grid has straps on M8 and M9')
    high = sorted({l for n in layout.nets.values() for l in n['layers'] if int(l[1:]) > 7})
    check.expect(not high, f'no signal wire above M7 ({" ".join(high) or "none"})')
    pins_high = [plain(n) for n, p in layout.pins.items() if p['use'] == 'SIGNAL' and p['layer'] and int(p['layer'][1:]) > 7]
    check.expect(not pins_high, f'no signal pin above M7 ({len(pins_high)} found)')
    stripes = re.findall(r'add_pdn_stripe .*-layer (\$layer|M\d)', open(pdn_tcl).read())
    check.expect(stripes, 'power grid script adds stripes')


def pin_box(layout, name, rect):
    component = layout.components[name]
    width, height = layout.size(component['master'])
    left, bottom, right, top = rect
    orient = component['orient']
    if orient in ('FN', 'S'):
        left, right = width - right, width - left
    if orient in ('FS', 'S'):
        bottom, top = height - top, height - bottom
    if orient not in ('N', 'FN', 'FS', 'S'):
        raise CheckError(f'{plain(name)}: supply pins in orientation {orient} are not traced')
    x, y = component['x'], component['y']
    return (x + round(left * layout.dbu), y + round(bottom * layout.dbu), x + round(right * layout.dbu), y + round(top * layout.dbu))


def check_supply(check, layout, settings):
    special = layout.data['special']
    supply_nets = {'POWER': [n for n, s in special.items() if s['use'] == 'POWER'],
                   'GROUND': [n for n, s in special.items() if s['use'] == 'GROUND']}
    for use, nets in supply_nets.items():
        check.expect(len(nets) == 1, f'one {use.lower()} net ({" ".join(nets) or "none"})')
    if not all(supply_nets.values()):
        raise CheckError('no power or ground net to trace')

    # block pins of the supply nets
    for use, nets in supply_nets.items():
        net = nets[0]
        pins = [n for n, p in layout.pins.items() if p['net'] == net and p['use'] == use]
        check.expect(pins and ('PIN', pins[0]) in special[net]['connections'], f'{net} has a block pin ({len(pins)} found)')

    # DEF joins a pin to a net by name, or to every pin of that name through '*'
    net_of = {}
    wildcard = {}
    for net_name, net in list(special.items()) + list(layout.nets.items()):
        for owner, pin in net['connections']:
            if owner == '*':
                wildcard[pin] = net_name
            elif owner != 'PIN':
                net_of[(owner, pin)] = net_name
    bank_master = setting(settings, 'bank_master')
    fifo_master = setting(settings, 'fifo_master')
    off = {'macro': [], 'cell': []}
    total = {'macro': 0, 'cell': 0}
    for name, component in layout.components.items():
        kind = 'macro' if component['master'] in (bank_master, fifo_master) else 'cell'
        master = layout.masters.get(component['master'])
        if master is None:
            raise CheckError(f'master {component["master"]} is not in the LEF files')
        for pin_name, pin in master['pins'].items():
            if pin['use'] not in supply_nets:
                continue
            total[kind] += 1
            net = net_of.get((name, pin_name), wildcard.get(pin_name))
            if net != supply_nets[pin['use']][0]:
                off[kind].append(f'{plain(name)}/{pin_name} on {net or "nothing"}')
    for kind in ('macro', 'cell'):
        check.expect(total[kind] and not off[kind],
                     f'{total[kind] - len(off[kind])} of {total[kind]} {kind} supply pins on their supply net'
                     + (f' ({", ".join(off[kind][:3])})' if off[kind] else ''))

    # Every shape of a macro supply pin must carry a via of the grid, because
    # the macro grids connect to the pins and nothing else does.
    vias = defaultdict(list)
    for net_name, net in special.items():
        for layer, x, y in net['vias']:
            vias[(net_name, layer)].append((y, x))
    for points in vias.values():
        points.sort()
    for name, component in layout.components.items():
        if component['master'] not in (bank_master, fifo_master):
            continue
        bare = []
        shapes = 0
        for pin_name, pin in layout.masters[component['master']]['pins'].items():
            if pin['use'] not in supply_nets:
                continue
            for layer, rect in pin['shapes']:
                shapes += 1
                box = pin_box(layout, name, rect)
                points = vias[(supply_nets[pin['use']][0], layer)]
                low = bisect.bisect_left(points, (box[1], box[0]))
                high = bisect.bisect_right(points, (box[3], box[2]))
                if not any(box[0] <= x <= box[2] for _, x in points[low:high]):
                    bare.append(pin_name)
        check.expect(shapes and not bare, f'{plain(name)} supply pins reach the grid ({len(bare)} of {shapes} shapes without a via)')


def check_taps(check, layout, settings):
    tap = setting(settings, 'tap_master')
    by_row = defaultdict(list)
    for component in layout.components.values():
        if component['master'] == tap:
            by_row[component['y']].append(component['x'])
    bare = 0
    for row in layout.data['rows']:
        right = row['x'] + row['count'] * row['step']
        if not any(row['x'] <= x < right for x in by_row.get(row['y'], [])):
            bare += 1
    check.expect(bare == 0, f'{len(layout.data["rows"])} rows, {bare} without a tap')


def main():
    parser = argparse.ArgumentParser(description='Hold the placed layout to the floorplan and scan plan.')
    parser.add_argument('def_file')
    parser.add_argument('--settings', default='flow/settings.tcl')
    parser.add_argument('--area', help='area record of the floorplan stage')
    parser.add_argument('--platform', default=os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms/asap7'))
    parser.add_argument('--chains-only', action='store_true',
                        help='check the scan chains and scan enable alone, as on a routed DEF')
    args = parser.parse_args()

    check = Checker()
    summary = 'the check could not run'
    try:
        settings = read_settings(args.settings)
        lef_dir = os.path.join(args.platform, 'lef')
        lefs = [os.path.join(lef_dir, f'asap7sc7p5t_28_{vt}_1x_220121a.lef') for vt in setting_list(settings, 'vt_tags')]
        lefs += [os.path.join(lef_dir, f'{m}.lef') for m in setting_list(settings, 'macro_masters')]
        layout = Layout(args.def_file, read_lef_pins(lefs))
        if args.chains_only:
            summary = check_chains(check, layout, settings)
            check_scan_enable(check, layout, settings, fanout=False)
        else:
            area = args.area or os.path.join(os.path.dirname(args.def_file), '1_floorplan_area.txt')
            check_utilization(check, layout, settings, area)
            fifos = check_macros(check, layout, settings)
            check_pins(check, layout, settings, fifos)
            check_chains(check, layout, settings)
            check_scan_enable(check, layout, settings)
            flow_dir = os.path.dirname(args.settings)
            check_layers(check, layout, settings, os.path.join(flow_dir, 'floorplan.tcl'), os.path.join(flow_dir, 'pdn.tcl'))
            check_taps(check, layout, settings)
            check_supply(check, layout, settings)
    except (CheckError, OSError, KeyError, ValueError, IndexError) as error:
        check.expect(False, f'check could not run: {error!r}')
    status = check.report()
    if args.chains_only:
        print(f'CHAINS {"FAIL" if status else "PASS"} {args.def_file}: {summary}'
              + (f', {len(check.failures)} failed' if check.failures else ''))
    return status


if __name__ == '__main__':
    sys.exit(main())
