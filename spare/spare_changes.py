#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# spare_changes.py -- cells and routes of the spare layout against its start
# ------------------------------------------------------------------------------

import argparse
import re
import sys

FILL = re.compile(r'^(DECAP|FILLER)')
PLACED = re.compile(r'^-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)')


def statements(lines):
    pending = []
    for line in lines:
        pending.append(line.strip())
        if line.rstrip().endswith(';'):
            yield ' '.join(pending)
            pending = []
    if pending:
        sys.exit(f'spare_changes: unterminated statement: {" ".join(pending)[:120]}')


def read_def(path):
    cells = {}
    nets = {}
    section = None
    block = []
    with open(path) as def_file:
        for line in def_file:
            if line.startswith('COMPONENTS') or line.startswith('NETS'):
                section = line.split()[0]
                block = []
            elif line.startswith('END ') and section and line.split()[1] == section:
                for statement in statements(block):
                    if section == 'COMPONENTS':
                        match = PLACED.match(statement)
                        if not match:
                            sys.exit(f'spare_changes: unread component in {path}: {statement[:120]}')
                        name, master, x, y, orient = match.groups()
                        cells[name] = (master, x, y, orient)
                    else:
                        name = statement.split()[1]
                        nets[name] = statement
                section = None
            elif section:
                block.append(line)
    if not cells or not nets:
        sys.exit(f'spare_changes: {path} has no COMPONENTS or NETS')
    return cells, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--start', required=True)
    parser.add_argument('--final', required=True)
    parser.add_argument('--spare-prefix', default='spare_')
    parser.add_argument('--lists', required=True)
    args = parser.parse_args()

    start_cells, start_nets = read_def(args.start)
    final_cells, final_nets = read_def(args.final)

    lists = {key: [] for key in ('added', 'removed', 'moved', 'resized', 'fill_added', 'fill_removed',
                                 'fill_changed', 'rerouted')}
    for name, (master, x, y, orient) in sorted(final_cells.items()):
        fill = FILL.match(master)
        if name not in start_cells:
            lists['fill_added' if fill else 'added'].append(f'{name} {master}')
            continue
        start_master, start_x, start_y, start_orient = start_cells[name]
        if (x, y, orient) != (start_x, start_y, start_orient):
            lists['fill_changed' if fill else 'moved'].append(f'{name} {start_x} {start_y} {x} {y}')
        if master != start_master:
            lists['fill_changed' if fill else 'resized'].append(f'{name} {start_master} {master}')
    for name, (master, x, y, orient) in sorted(start_cells.items()):
        if name not in final_cells:
            lists['fill_removed' if FILL.match(master) else 'removed'].append(f'{name} {master}')

    # A net is rerouted when its statement, wires included, differs
    new_nets = [name for name in final_nets if name not in start_nets]
    for name, statement in sorted(final_nets.items()):
        if name in start_nets and start_nets[name] != statement:
            lists['rerouted'].append(name)
    lost_nets = [name for name in start_nets if name not in final_nets]

    spare_added = [line for line in lists['added'] if line.startswith(args.spare_prefix)]
    spare_nets = [name for name in new_nets if name.startswith(args.spare_prefix)]
    figures = {
        'cells_added': len(lists['added']),
        'spare_cells_added': len(spare_added),
        'cells_removed': len(lists['removed']),
        'cells_moved': len(lists['moved']),
        'cells_resized': len(lists['resized']),
        'fill_removed': len(lists['fill_removed']),
        'fill_added': len(lists['fill_added']),
        'fill_changed': len(lists['fill_changed']),
        'nets_added': len(new_nets),
        'spare_nets_added': len(spare_nets),
        'nets_removed': len(lost_nets),
        'nets_rerouted': len(lists['rerouted']),
    }
    for key, names in lists.items():
        with open(f'{args.lists}_{key}.txt', 'w') as out:
            out.write(''.join(name + '\n' for name in names))
    for key, value in figures.items():
        print(f'{key:22s} {value}')

    other = (figures['cells_added'] - figures['spare_cells_added'] + figures['cells_removed']
             + figures['cells_moved'] + figures['cells_resized'] + figures['fill_changed']
             + figures['nets_added'] - figures['spare_nets_added'] + figures['nets_removed'])
    if other:
        sys.exit(f'spare_changes: {other} changes beyond the spares, their ties and the filler under them')


if __name__ == '__main__':
    main()
