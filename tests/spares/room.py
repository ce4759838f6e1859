#!/usr/bin/env python3
"""Routing room about each spare cluster, from what room.tcl writes of a layout.

  room.py table DIR --spares LIST --report FILE [--reach UM] [--fix-layers M2,M3,M4,M5]
                    [--tightest N] [--before TABLE]
  room.py drop DEF OUT CLUSTER     a copy of DEF without the cluster's cells
"""
import argparse
import bisect
import re
import sys

import numpy

REACH_UM = 25.0
CLUSTER_LINE = re.compile(r'(spare_c\d{3}) (\S+) (-?[\d.]+) (-?[\d.]+) flops (\d+) cells (\d+) tap \S+ '
                          r'test enable as \S+ anchor \S+ before \S+')
ALTERNATE_LINE = re.compile(r'spare_revision_\d+_alt \S+ beside \S+ \(\S+\)')
CELL_LINE = re.compile(r'cell (spare_c\d{3})_\w+ \S+ (-?\d+) (-?\d+) (-?\d+) (-?\d+)')
WIRE_LINE = re.compile(r'wire (\S+) (-?\d+) (-?\d+) (-?\d+) (-?\d+)')
GCELL_LINE = re.compile(r'gcell (\S+) (\d+) (\d+) (-?[\d.]+) (-?[\d.]+)')
TABLE_LINE = re.compile(r'(spare_c\d{3}) +(M\d+) +(-?[\d.]+) +(-?[\d.]+) +(-?[\d.]+) +(-?[\d.]+)( +-?[\d.]+)?')
TABLE_HEADER = 'cluster    layer capacity_um  used_um  left_um left_pct'


class RoomError(Exception):
    pass


def lines_of(path):
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                line = line.rstrip('\n')
                if line and not line.startswith('#'):
                    yield number, line
    except OSError as error:
        raise RoomError(f'{path}: {error.strerror}')


def unparsed(path, number, line):
    return RoomError(f'{path}:{number}: unparsed line: {line[:120]}')


# Inputs
def read_spare_list(path):
    clusters = {}
    for number, line in lines_of(path):
        match = CLUSTER_LINE.fullmatch(line)
        if match:
            clusters[match.group(1)] = {'clock': match.group(2), 'place': (float(match.group(3)), float(match.group(4))),
                                        'cells': int(match.group(6))}
        elif not ALTERNATE_LINE.fullmatch(line):
            raise unparsed(path, number, line)
    if not clusters:
        raise RoomError(f'{path}: no spare cluster listed')
    return clusters


def read_grid(path):
    grid = {'layers': {}}
    for number, line in lines_of(path):
        words = line.split()
        if words[0] == 'units' and len(words) == 2:
            grid['units'] = int(words[1])
        elif words[0] == 'reserve' and len(words) == 2:
            grid['reserve'] = float(words[1])
        elif words[0] == 'die' and len(words) == 5:
            grid['die'] = tuple(map(int, words[1:]))
        elif words[0] in ('columns', 'rows') and len(words) > 1:
            grid[words[0]] = [int(word) for word in words[1:]]
        elif words[0] == 'layer' and len(words) == 4 and words[2] in ('HORIZONTAL', 'VERTICAL'):
            grid['layers'][words[1]] = (words[2] == 'HORIZONTAL', int(words[3]))
        else:
            raise unparsed(path, number, line)
    for key in ('units', 'reserve', 'die', 'columns', 'rows'):
        if key not in grid:
            raise RoomError(f'{path}: no {key} line')
    if not grid['layers']:
        raise RoomError(f'{path}: no layer line')
    return grid


def read_usage(path, grid):
    shape = (len(grid['columns']), len(grid['rows']))
    capacity = {layer: numpy.full(shape, numpy.nan) for layer in grid['layers']}
    usage = {layer: numpy.full(shape, numpy.nan) for layer in grid['layers']}
    for number, line in lines_of(path):
        match = GCELL_LINE.fullmatch(line)
        if not match or match.group(1) not in capacity:
            raise unparsed(path, number, line)
        layer, column, row = match.group(1), int(match.group(2)), int(match.group(3))
        capacity[layer][column, row] = float(match.group(4))
        usage[layer][column, row] = float(match.group(5))
    for layer in grid['layers']:
        if numpy.isnan(capacity[layer]).any():
            raise RoomError(f'{path}: {int(numpy.isnan(capacity[layer]).sum())} gcells of {layer} missing')
    return capacity, usage


def read_spare_cells(path):
    boxes = {}
    for number, line in lines_of(path):
        match = CELL_LINE.fullmatch(line)
        if not match:
            raise unparsed(path, number, line)
        boxes.setdefault(match.group(1), []).append(tuple(int(match.group(index)) for index in range(2, 6)))
    return boxes


def edges(starts, end):
    return numpy.array(starts + [end], dtype=float)


def wire_lengths(path, grid):
    """Track length that the drawn wires take in each gcell, in database units.

    A wire along its layer's direction takes one track for its length; a
    wrong-way piece takes as many tracks as it crosses, for its width.
    """
    columns = edges(grid['columns'], grid['die'][2])
    rows = edges(grid['rows'], grid['die'][3])
    used = {layer: numpy.zeros((len(columns) - 1, len(rows) - 1)) for layer in grid['layers']}
    for number, line in lines_of(path):
        match = WIRE_LINE.fullmatch(line)
        if not match:
            raise unparsed(path, number, line)
        layer = match.group(1)
        if layer not in grid['layers']:
            raise RoomError(f'{path}:{number}: wire on {layer}, which has no routing capacity in the table')
        x0, y0, x1, y1 = (int(match.group(index)) for index in range(2, 6))
        horizontal, pitch = grid['layers'][layer]
        along, across = (columns, rows) if horizontal else (rows, columns)
        start, end, low, high = (x0, x1, y0, y1) if horizontal else (y0, y1, x0, x1)
        tracks = max(1, round((high - low) / pitch))
        line_index = min(max(bisect.bisect_right(across, (low + high) / 2) - 1, 0), len(across) - 2)
        first = max(bisect.bisect_right(along, start) - 1, 0)
        for index in range(first, len(along) - 1):
            if along[index] >= end:
                break
            overlap = min(end, along[index + 1]) - max(start, along[index])
            if overlap > 0:
                cell = (index, line_index) if horizontal else (line_index, index)
                used[layer][cell] += overlap * tracks
    return used


# Table
def table(arguments):
    directory = arguments.directory
    clusters = read_spare_list(arguments.spares)
    grid = read_grid(f'{directory}/grid.txt')
    capacity, blocked = read_usage(f'{directory}/grid_blocked.txt', grid)
    wired_capacity, wired = read_usage(f'{directory}/grid_wired.txt', grid)
    cells = read_spare_cells(f'{directory}/spares.txt')
    used = wire_lengths(f'{directory}/wires.txt', grid)
    units = grid['units']
    layers = list(grid['layers'])
    fix_layers = arguments.fix_layers.split(',')
    for layer in fix_layers:
        if layer not in layers:
            raise RoomError(f'fix layer {layer} is not among the table layers {" ".join(layers)}')
    before = read_table(arguments.before) if arguments.before else None

    # Cells of each cluster
    unlisted = sorted(set(cells) - set(clusters))
    if unlisted:
        raise RoomError(f'clusters in the layout but not in {arguments.spares}: {" ".join(unlisted)}')
    faults = []
    for cluster, listed in clusters.items():
        found = len(cells.get(cluster, []))
        if found != listed['cells']:
            faults.append(f'{cluster} has {found} cells in the layout, {listed["cells"]} listed')
    if faults:
        raise RoomError('; '.join(faults))

    # Track length per gcell: what the router can use, and what wires take
    columns = edges(grid['columns'], grid['die'][2])
    rows = edges(grid['rows'], grid['die'][3])
    widths, heights = numpy.diff(columns), numpy.diff(rows)
    centre_x = (columns[:-1] + columns[1:]) / 2
    centre_y = (rows[:-1] + rows[1:]) / 2
    room, router_used = {}, {}
    for layer, (horizontal, _) in grid['layers'].items():
        length = widths[:, None] if horizontal else heights[None, :]
        if not numpy.array_equal(capacity[layer], wired_capacity[layer]):
            raise RoomError(f'{layer}: the router gave other capacities with and without the wires')
        room[layer] = numpy.clip(capacity[layer] - blocked[layer], 0, None) * length
        router_used[layer] = (wired[layer] - blocked[layer]) * length

    lines = [f'# layout {arguments.layout}', f'# spare list {arguments.spares}',
             f'# reach |dx| + |dy| <= {arguments.reach:g} um about the centre of the cluster\'s cells, '
             f'gcells {widths[0] / units:g} um',
             f'# capacity: the router\'s tracks less what macros, the power grid and its layer reserve of '
             f'{100 * grid["reserve"]:g}% block;',
             '# used: the drawn signal wiring; both in um of track length; router_used: the router\'s own count '
             'of the same wires']
    lines.append('')
    lines.append('Whole die')
    lines.append(f'{"layer":<6} {"capacity_um":>12} {"used_um":>10} {"left_pct":>8} {"router_used_um":>14}')
    for layer in layers:
        total = room[layer].sum()
        if total <= 0:
            raise RoomError(f'{layer} has no routing capacity on the die')
        lines.append(f'{layer:<6} {total / units:>12.1f} {used[layer].sum() / units:>10.1f} '
                     f'{100 * (1 - used[layer].sum() / total):>8.1f} {router_used[layer].sum() / units:>14.1f}')

    # Clusters
    reach = arguments.reach * units
    rows_out, summary = [], []
    for cluster in sorted(clusters):
        boxes = cells[cluster]
        x = (min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2
        y = (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2
        mask = (numpy.abs(centre_x - x)[:, None] + numpy.abs(centre_y - y)[None, :]) <= reach
        if not mask.any():
            raise RoomError(f'{cluster}: no gcell within reach of ({x / units:.3f}, {y / units:.3f})')
        figures = {}
        for layer in layers:
            total = room[layer][mask].sum() / units
            taken = used[layer][mask].sum() / units
            if total <= 0:
                raise RoomError(f'{cluster}: {layer} has no routing capacity within reach')
            figures[layer] = (total, taken)
            change = ''
            if before is not None:
                if (cluster, layer) not in before:
                    raise RoomError(f'{arguments.before}: no line for {cluster} {layer}')
                change = f' {float(f"{taken:.1f}") - before[(cluster, layer)]:>14.1f}'
            rows_out.append(f'{cluster} {layer:>5} {total:>11.1f} {taken:>8.1f} {total - taken:>8.1f} '
                            f'{100 * (total - taken) / total:>8.1f}{change}')
        fix_total = sum(figures[layer][0] for layer in fix_layers)
        fix_left = sum(figures[layer][0] - figures[layer][1] for layer in fix_layers)
        place = clusters[cluster]['place']
        summary.append((100 * fix_left / fix_total, cluster, x / units, y / units, place,
                        {layer: 100 * (1 - figures[layer][1] / figures[layer][0]) for layer in fix_layers}))
    if before is not None:
        missing = sorted(set(cluster for cluster, _ in before) - set(clusters))
        if missing:
            raise RoomError(f'{arguments.before}: clusters not in this layout: {" ".join(missing)}')

    lines.append('')
    lines.append(f'Tightest clusters on {" ".join(fix_layers)}')
    lines.append(f'{"cluster":<10} {"x_um":>8} {"y_um":>7} {"left_pct":>8} ' + ' '.join(f'{layer:>6}' for layer in fix_layers))
    for left, cluster, x, y, place, per_layer in sorted(summary)[:arguments.tightest]:
        lines.append(f'{cluster:<10} {x:>8.3f} {y:>7.3f} {left:>8.1f} '
                     + ' '.join(f'{per_layer[layer]:>6.1f}' for layer in fix_layers))
    lines.append('')
    lines.append('Clusters')
    lines.append(f'{"cluster":<10} {"clock":<8} {"x_um":>8} {"y_um":>7} {"listed_x":>8} {"listed_y":>8}')
    for _, cluster, x, y, place, _ in sorted(summary, key=lambda entry: entry[1]):
        lines.append(f'{cluster:<10} {clusters[cluster]["clock"]:<8} {x:>8.3f} {y:>7.3f} {place[0]:>8.3f} {place[1]:>8.3f}')
    lines.append('')
    lines.append('Room by layer')
    lines.append(TABLE_HEADER + (' used_change_um' if before is not None else ''))
    lines.extend(rows_out)
    with open(arguments.report, 'w') as report:
        report.write('\n'.join(lines) + '\n')

    tightest = sorted(summary)[0]
    print(f'{len(clusters)} clusters, {len(layers)} layers ({" ".join(layers)}), {len(rows_out)} rows in {arguments.report}')
    print(f'tightest on {" ".join(fix_layers)}: ' + ', '.join(f'{cluster} {left:.1f}% left'
                                                             for left, cluster, *_ in sorted(summary)[:5]))
    print(f'most room: {max(summary)[1]} {max(summary)[0]:.1f}% left; tightest {tightest[1]}')


def read_table(path):
    used = {}
    inside = False
    for number, line in lines_of(path):
        if line.startswith(TABLE_HEADER):
            inside = True
            continue
        if not inside:
            continue
        match = TABLE_LINE.fullmatch(line)
        if not match:
            raise unparsed(path, number, line)
        used[(match.group(1), match.group(2))] = float(match.group(4))
    if not used:
        raise RoomError(f'{path}: no room table')
    return used


# Bad input
def drop(arguments):
    """Copy of a DEF without the components of one cluster and their pins on nets."""
    prefix = f'- {arguments.cluster}_'
    pin = re.compile(r'\( ' + re.escape(arguments.cluster) + r'_\w+ \w+ \)')
    section, dropped, count_line = None, 0, None
    output = []
    with open(arguments.def_file) as source:
        for line in source:
            words = line.split()
            if words and words[0] in ('COMPONENTS', 'NETS') and len(words) == 3:
                section = words[0]
                if section == 'COMPONENTS':
                    count_line = len(output)
            elif words and words[0] == 'END':
                section = None
            if section == 'COMPONENTS' and line.lstrip().startswith(prefix):
                dropped += 1
                continue
            if section == 'NETS' and arguments.cluster in line:
                line = pin.sub('', line)
            output.append(line)
    if not dropped or count_line is None:
        raise RoomError(f'{arguments.def_file}: no component of {arguments.cluster}')
    words = output[count_line].split()
    output[count_line] = f'COMPONENTS {int(words[1]) - dropped} ;\n'
    with open(arguments.out, 'w') as target:
        target.writelines(output)
    print(f'{arguments.out}: {dropped} cells of {arguments.cluster} taken out')


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest='command', required=True)
    table_command = commands.add_parser('table')
    table_command.add_argument('directory')
    table_command.add_argument('--spares', required=True)
    table_command.add_argument('--report', required=True)
    table_command.add_argument('--layout', default='')
    table_command.add_argument('--reach', type=float, default=REACH_UM)
    table_command.add_argument('--fix-layers', default='M2,M3,M4,M5')
    table_command.add_argument('--tightest', type=int, default=10)
    table_command.add_argument('--before')
    drop_command = commands.add_parser('drop')
    drop_command.add_argument('def_file')
    drop_command.add_argument('out')
    drop_command.add_argument('cluster')
    arguments = parser.parse_args()
    try:
        (table if arguments.command == 'table' else drop)(arguments)
    except RoomError as error:
        print(f'ERROR: {error}')
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
