#!/usr/bin/env python3
"""Adds spare clusters to a copy of a layout that has none, as a test input.

  synthetic_spares.py DEF OUT.def [--lef-dir DIR] [--radius UM]

Each clock's registers are covered greedily by clusters sited on registers of
that clock. The cells are put on top of whatever is there and their scan
inputs and outputs are left open, so the copy serves the spare distance check
and nothing else.
"""
import argparse
import heapq
import os
import sys

import def_edit
import spare_distance

RADIUS_UM = 22.0
BUCKET_UM = 10.0
SITE_GRID_UM = 2.0
ROW_HEIGHT = 270

FLOP = 'SDFHx1_ASAP7_75t_R'
GATE = 'ICGx1_ASAP7_75t_R'
CLOCK_BUFFER = 'BUFx2_ASAP7_75t_R'
TIE_LOW = 'TIELOx1_ASAP7_75t_R'


def cover(registers, radius, units):
    bucket = int(BUCKET_UM * units)
    buckets = {}
    for index, (_, x, y, _) in enumerate(registers):
        buckets.setdefault((int(x // bucket), int(y // bucket)), []).append(index)

    grid = SITE_GRID_UM * units
    candidates = {}
    for index, (_, x, y, _) in enumerate(registers):
        candidates.setdefault((int(x // grid), int(y // grid)), index)

    reach = int(radius // bucket) + 1
    covers = {}
    for index in candidates.values():
        _, x, y, _ = registers[index]
        column, row = int(x // bucket), int(y // bucket)
        covers[index] = {other for dx in range(-reach, reach + 1) for dy in range(-reach, reach + 1)
                         for other in buckets.get((column + dx, row + dy), ())
                         if abs(registers[other][1] - x) + abs(registers[other][2] - y) <= radius}

    uncovered = set(range(len(registers)))
    heap = [(-len(found), index) for index, found in covers.items()]
    heapq.heapify(heap)
    sites = []
    while uncovered:
        count, index = heapq.heappop(heap)
        fresh = len(covers[index] & uncovered)
        if fresh != -count:
            heapq.heappush(heap, (-fresh, index))
            continue
        sites.append(index)
        uncovered -= covers[index]
    return sites


def buffered_net(layout, masters, registers, x, y):
    for _, name, net in sorted((abs(rx - x) + abs(ry - y), name, net) for name, rx, ry, net in registers):
        for owner, pin in layout.nets[net]:
            if owner and masters[layout.components[owner][0]]['pins'].get(pin) == 'OUTPUT':
                if spare_distance.BUFFER.match(layout.components[owner][0]):
                    return net
    raise spare_distance.LayoutError('no register of the clock on a buffered clock net')


def main():
    parser = argparse.ArgumentParser(description='Spare clusters added to a copy of a layout, as a test input.')
    parser.add_argument('def_file', metavar='DEF')
    parser.add_argument('out', metavar='OUT.def')
    parser.add_argument('--lef-dir', default=os.path.join(os.environ.get('FLOW_HOME', ''), 'platforms', 'asap7', 'lef'))
    parser.add_argument('--radius', type=float, default=RADIUS_UM, help='um, cover of one cluster (default %(default)s)')
    args = parser.parse_args()

    _, masters = spare_distance.read_lefs(args.lef_dir)
    layout = spare_distance.read_def(args.def_file)
    result = spare_distance.analyse(layout, masters, args.radius)
    if result['spares'] or result['untraced']:
        sys.exit('the layout already has spare flops or flops of no traced clock')

    components = []
    nets = []
    joins = {}
    grouped = {}
    cluster = 0
    top_row = max(place[1] for _, place in layout.components.values() if place)
    for clock, registers in sorted(result['registers'].items()):
        sites = cover(registers, args.radius * layout.units, layout.units)
        print(f'{clock}: {len(registers)} registers, {len(sites)} clusters')
        for index in sorted(sites, key=lambda index: (registers[index][2], registers[index][1])):
            cluster += 1
            prefix = f'spare_c{cluster:03d}_'
            site = registers[index][0]
            x, y, _ = layout.components[site][1]
            y = min(y, top_row - 3 * ROW_HEIGHT)
            cells = [(f'{prefix}flop{bit}', FLOP, x, y + bit * ROW_HEIGHT) for bit in range(4)]
            cells += [(f'{prefix}gate', GATE, x + 1458, y), (f'{prefix}clock', CLOCK_BUFFER, x + 1458, y + ROW_HEIGHT),
                      (f'{prefix}tielo', TIE_LOW, x + 1458, y + 2 * ROW_HEIGHT)]
            for name, master, cell_x, cell_y in cells:
                orientation = 'N' if (cell_y - 1080) // ROW_HEIGHT % 2 == 0 else 'FS'
                components.append(f'    - {name} {master} + SOURCE DIST + PLACED ( {cell_x} {cell_y} ) {orientation} ;')
            flops = [name for name, *_ in cells[:4]]

            root = buffered_net(layout, masters, registers, *spare_distance.centre(layout, masters, site))
            joins.setdefault(root, []).append((prefix + 'gate', 'CLK'))
            joins.setdefault('scan_mode', []).append((prefix + 'gate', 'SE'))
            joins.setdefault('scan_en', []).extend((flop, 'SE') for flop in flops)
            nets.append(f'    - {prefix}gclk ( {prefix}gate GCLK ) ( {prefix}clock A ) + USE CLOCK ;')
            nets.append(f'    - {prefix}clk ( {prefix}clock Y ) '
                        + ' '.join(f'( {flop} CLK )' for flop in flops) + ' + USE CLOCK ;')
            nets.append(f'    - {prefix}low ( {prefix}tielo L ) ( {prefix}gate ENA ) '
                        + ' '.join(f'( {flop} D )' for flop in flops) + ' + USE SIGNAL ;')
            grouped[layout.raw_names[site]] = [name for name, *_ in cells]
            print(f'  {prefix[:-1]} at ({x / layout.units:.3f}, {y / layout.units:.3f}) um on {site}, gate clock from {root}')

    missing = [net for net in joins if net not in layout.nets]
    if missing:
        sys.exit(f'no net {", ".join(missing)} in {args.def_file}')

    def connections(net, found):
        return found + joins[net] if net in joins else found

    def group_members(group, members):
        added = [cell for member in members for cell in grouped.get(member, ())]
        return members + added if added else members

    def_edit.rewrite(args.def_file, args.out, new_components=components, connections=connections,
                     new_nets=nets, group_members=group_members)
    print(f'wrote {args.out} with {cluster} clusters')


if __name__ == '__main__':
    main()
