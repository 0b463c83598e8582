#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'scripts'))
from check_layout import read_lef_pins, read_settings, setting_list  # noqa: E402

BANK = r'u_banks.g_bank\[{}\].u_ram.u_ram'
FIFO = r'u_rdfifo.u_ram.g_half\[{}\].u_ram'
COMPONENT = re.compile(r'^    - (\S+) (\S+) (.*)\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+) ;$')


def read_components(lines):
    found = {}
    for index, line in enumerate(lines):
        match = COMPONENT.match(line)
        if match:
            found[match.group(1)] = (index, match)
    return found


def place(lines, components, name, x=None, y=None, orient=None):
    index, match = components[name]
    x = match.group(5) if x is None else x
    y = match.group(6) if y is None else y
    orient = orient or match.group(7)
    lines[index] = f'    - {name} {match.group(2)} {match.group(3)}+ {match.group(4)} ( {x} {y} ) {orient} ;\n'


def position(components, name):
    match = components[name][1]
    return int(match.group(5)), int(match.group(6))


def section(lines, head):
    start = next(i for i, line in enumerate(lines) if line.startswith(head + ' '))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith('END ' + head))
    return start, end


# The writer lists every connection by name once one pin of the net is left
# off, so the wildcard gives way to the full list less that pin.
def disconnect(lines, components, masters, name, pin):
    start, end = section(lines, 'SPECIALNETS')
    net_line = next(i for i in range(start, end) if re.match(rf'^    - \S+ .*\( \* {pin} \)', lines[i]))
    owners = [n for n, (_, match) in components.items() if pin in masters[match.group(2)]['pins'] and n != name]
    listed = ' '.join(f'( {owner} {pin} )' for owner in owners)
    lines[net_line] = lines[net_line].replace(f'( * {pin} )', listed)


def drop_vias(lines, components, masters, name, net):
    match = components[name][1]
    width, height = masters[match.group(2)]['size']
    dbu = int(next(line.split()[3] for line in lines if line.startswith('UNITS DISTANCE MICRONS')))
    x, y = position(components, name)
    right, top = x + round(width * dbu), y + round(height * dbu)
    start, end = section(lines, 'SPECIALNETS')
    net_start = next(i for i in range(start, end) if lines[i].startswith(f'    - {net} '))
    dropped = 0
    for i in range(net_start + 1, end):
        if lines[i].startswith('    - '):
            break
        via = re.match(r'^\s+NEW M4 0 \+ SHAPE \w+ \( (\d+) (\d+) \) VIA45', lines[i])
        if via and x <= int(via.group(1)) <= right and y <= int(via.group(2)) <= top:
            lines[i] = ''
            dropped += 1
    if not dropped:
        sys.exit(f'bad_def: no {net} via over {name}')


def main():
    parser = argparse.ArgumentParser(description='Write a placed DEF with one planted fault.')
    parser.add_argument('case')
    parser.add_argument('good')
    parser.add_argument('bad')
    parser.add_argument('--settings', default='flow/settings.tcl')
    parser.add_argument('--platform', default=os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms/asap7'))
    args = parser.parse_args()

    settings = read_settings(args.settings)
    lef_dir = os.path.join(args.platform, 'lef')
    lefs = [os.path.join(lef_dir, f'asap7sc7p5t_28_{vt}_1x_220121a.lef') for vt in setting_list(settings, 'vt_tags')]
    lefs += [os.path.join(lef_dir, f'{m}.lef') for m in setting_list(settings, 'macro_masters')]
    masters = read_lef_pins(lefs)

    lines = open(args.good).readlines()
    components = read_components(lines)
    bank = [BANK.format(i) for i in range(8)]
    fifo = [FIFO.format(i) for i in range(2)]
    cells = sorted(n for n, (_, m) in components.items() if m.group(2).startswith('SDF'))

    if args.case == 'macro_overlap':
        x, y = position(components, bank[0])
        place(lines, components, bank[1], x + 5400, y)
    elif args.case == 'macro_off_site':
        x, y = position(components, bank[2])
        place(lines, components, bank[2], x + 27, y)
    elif args.case == 'macro_off_track':
        x, y = position(components, bank[2])
        place(lines, components, bank[2], x, y + 24)
    elif args.case == 'macro_outside_core':
        place(lines, components, fifo[0], y=0)
    elif args.case == 'macro_orientation':
        place(lines, components, bank[5], orient='S')
    elif args.case == 'macro_keepout':
        x, y = position(components, bank[0])
        place(lines, components, cells[0], x - 540, y + 5400)
    elif args.case == 'supply_macro_pin':
        disconnect(lines, components, masters, bank[0], 'VDD')
    elif args.case == 'supply_cell_pin':
        disconnect(lines, components, masters, cells[0], 'VSS')
    elif args.case == 'supply_macro_grid':
        drop_vias(lines, components, masters, bank[3], 'VDD')
    else:
        sys.exit(f'bad_def: unknown case {args.case}')

    with open(args.bad, 'w') as handle:
        handle.writelines(lines)


if __name__ == '__main__':
    main()
