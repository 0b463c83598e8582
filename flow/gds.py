#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

import klayout.db as db


def main():
    platform_default = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms', 'asap7')
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--top', default='toroa_dtl')
    parser.add_argument('--platform', default=os.environ.get('PLATFORM_DIR', platform_default))
    parser.add_argument('--macros', nargs='*', default=['fakeram7_256x256', 'fakeregfile_64x64'])
    # neither SRAM model ships a layout, so both stay empty instances
    parser.add_argument('--allow-empty', default='fake.*')
    args = parser.parse_args()

    platform = args.platform
    technology = db.Technology()
    technology.load(os.path.join(platform, 'KLayout', 'asap7.lyt'))
    options = technology.load_layout_options

    # The technology names its LEF relative to the DEF's folder, and a DEF
    # read from elsewhere then loses its vias with only a warning, so every
    # LEF is named here by its full path.
    lef_dir = os.path.join(platform, 'lef')
    lef_files = [os.path.join(lef_dir, 'asap7_tech_1x_201209.lef')]
    lef_files += sorted(glob.glob(os.path.join(lef_dir, 'asap7sc7p5t_28_*_1x_220121a.lef')))
    lef_files += [os.path.join(lef_dir, name + '.lef') for name in args.macros]
    missing = [path for path in lef_files if not os.path.exists(path)]
    if missing:
        sys.exit(f'missing LEF: {" ".join(missing)}')
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f'no cell {args.top} in {args.def_file}')

    # The cells keep only what the DEF placed, and their layout comes from
    # the platform's GDS. Vias stay as the DEF reader made them.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith('VIA'):
            cell.clear()
    cell_gds = sorted(glob.glob(os.path.join(platform, 'gds', 'asap7sc7p5t_28_*_220121a.gds')))
    for path in cell_gds:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)

    allowed = re.compile(args.allow_empty)
    errors = 0
    empty = []
    for cell in merged.each_cell():
        if cell.cell_index() == merged_top.cell_index():
            continue
        if cell.is_empty():
            if allowed.fullmatch(cell.name):
                empty.append(cell.name)
            else:
                print(f'error: cell {cell.name} has no layout')
                errors += 1
        if cell.parent_cells() == 0:
            print(f'error: cell {cell.name} is placed nowhere')
            errors += 1
    for name in empty:
        print(f'empty by design: {name}')

    merged.write(args.out)
    print(f'wrote {args.out}: {sum(1 for _ in merged.each_cell())} cells, '
          f'{merged_top.child_instances()} instances in {args.top}, {errors} errors')
    return 1 if errors else 0


if __name__ == '__main__':
    sys.exit(main())
