#!/usr/bin/env python3
"""Tables of a clock tree from the cell records that tree_account.tcl writes.

usage: tree_tables.py [--timing CORNER=TSV]... [--power RUN=TSV]... [--def DEF] OUT

Each --timing file gives the clock arrivals of one corner, each --power file
the power of one activity run (its arrivals are at the typical corner). With
--def, the routed length of each clock net is read by layer. Exits 1 when an
input is missing or holds no tree.
"""
import collections
import csv
import re
import statistics
import sys

TREE_PARTS = ('above', 'gate', 'below')
PART_NAMES = {'above': 'root to gates', 'gate': 'clock gates', 'below': 'below gates',
              'register': 'register clock pins'}


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def read_records(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter='\t'))
    if not any(row['part'] in TREE_PARTS for row in rows):
        raise ValueError('%s: no clock tree cell' % path)
    return rows


def size(master):
    match = re.match(r'([A-Z]+)(x\w+?)_', master)
    return match.group(1) + match.group(2) if match else master


def sizes(rows):
    counts = collections.Counter(size(row['master']) for row in rows)
    return ' '.join('%s:%d' % item for item in sorted(counts.items(), key=lambda item: -item[1]))


def mean(values):
    values = [value for value in values if value is not None]
    return statistics.mean(values) if values else None


def spread(values):
    values = [value for value in values if value is not None]
    if not values:
        return '-'
    return '%.1f / %.1f / %.1f' % (statistics.mean(values), min(values), max(values))


def routed_lengths(def_path, nets):
    """Length in um of each named net's routed wire, by layer."""
    lengths = collections.defaultdict(lambda: collections.defaultdict(float))
    scale = 1000.0
    in_nets = False
    name = None
    point = re.compile(r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)')
    with open(def_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == 'UNITS':
                scale = float(words[3])
            elif words[0] == 'NETS':
                in_nets = True
            elif words[:2] == ['END', 'NETS']:
                break
            elif in_nets and words[0] == '-':
                name = words[1] if words[1] in nets else None
            if not in_nets or name is None:
                continue
            for keyword in ('ROUTED', 'NEW', 'FIXED'):
                if keyword in words:
                    at = words.index(keyword)
                    layer = words[at + 1]
                    coordinates = point.findall(' '.join(words[at + 2:]))
                    last = None
                    for x, y in coordinates:
                        if last:
                            x = last[0] if x == '*' else int(x)
                            y = last[1] if y == '*' else int(y)
                            lengths[name][layer] += (abs(x - last[0]) + abs(y - last[1])) / scale
                        else:
                            x, y = int(x), int(y)
                        last = (x, y)
    return lengths


def main(argv):
    timing, power, def_path, out_path = {}, {}, None, None
    arguments = iter(argv)
    for argument in arguments:
        if argument == '--timing':
            corner, path = next(arguments).split('=', 1)
            timing[corner] = path
        elif argument == '--power':
            run, path = next(arguments).split('=', 1)
            power[run] = path
        elif argument == '--def':
            def_path = next(arguments)
        else:
            out_path = argument
    if not out_path or not (timing or power):
        print(__doc__)
        return 1

    try:
        records = {corner: read_records(path) for corner, path in timing.items()}
        activity = {run: read_records(path) for run, path in power.items()}
    except (OSError, ValueError, KeyError) as error:
        print('tree_tables: %s' % error)
        return 1
    # The activity runs are timed at the typical corner
    if activity and 'TT' not in records:
        records['TT'] = next(iter(activity.values()))
    corners = list(records)
    base = records[corners[0]]
    arrival = {corner: {row['name']: number(row['arrival_ps']) for row in rows}
               for corner, rows in records.items()}

    lines = []
    write = lines.append
    clocks = sorted({row['clock'] for row in base})

    # Cells and insertion
    write('Clock tree cells and insertion (ps, mean / least / most)')
    write('')
    for clock in clocks:
        rows = [row for row in base if row['clock'] == clock]
        parts = collections.Counter(row['part'] for row in rows)
        write('%s: %d cells above the gates, %d clock gates, %d cells below the gates, '
              '%d registers, %d macros' % (clock, parts['above'], parts['gate'], parts['below'],
                                            parts['register'], parts['macro']))
        for corner in corners:
            registers = [arrival[corner].get(row['name']) for row in rows if row['part'] == 'register']
            gates = [arrival[corner].get(row['name']) for row in rows if row['part'] == 'gate']
            write('  %-12s registers %s   gate clock pins %s' % (corner, spread(registers), spread(gates)))
    write('')

    # Levels
    wires = routed_lengths(def_path, {row['net'] for row in base if row['net'] != '-'}) if def_path else {}
    for clock in clocks:
        rows = [row for row in base if row['clock'] == clock]
        write('%s by level (cells from the clock port)' % clock)
        header = '%5s %-8s %6s %8s %9s %9s' % ('level', 'part', 'cells', 'fanout', 'wire um', 'span um')
        header += ''.join(' %9s' % ('in ' + corner.split()[0]) for corner in corners[:2])
        write(header + '  cell sizes')
        for level in sorted({int(row['level']) for row in rows}):
            for part in TREE_PARTS + ('register', 'macro'):
                group = [row for row in rows if int(row['level']) == level and row['part'] == part]
                if not group:
                    continue
                fanouts = [number(row['fanout']) for row in group]
                spans = [number(row['load_span_um']) for row in group]
                wire = sum(sum(wires.get(row['net'], {}).values()) for row in group)
                line = '%5d %-8s %6d %8s %9s %9s' % (
                    level, part, len(group),
                    '%.1f' % mean(fanouts) if mean(fanouts) is not None else '-',
                    '%.0f' % wire if wires and part in TREE_PARTS else '-',
                    '%.1f' % mean(spans) if mean(spans) is not None else '-')
                for corner in corners[:2]:
                    value = mean([arrival[corner].get(row['name']) for row in group])
                    line += ' %9s' % ('%.1f' % value if value is not None else '-')
                if part in TREE_PARTS:
                    line += '  ' + sizes(group)
                write(line)
        write('')

    # Power by part
    for run, rows in activity.items():
        write('Power of the %s run by part (mW, typical corner)' % run)
        write('%-22s %7s %10s %10s %10s %10s' % ('part', 'cells', 'internal', 'switching', 'leakage', 'total'))
        grand = 0.0
        for part in TREE_PARTS + ('register',):
            group = [row for row in rows if row['part'] == part]
            if part == 'register':
                figures = [sum(number(row['clock_pin_w']) or 0.0 for row in group), 0.0, 0.0]
            else:
                figures = [sum(number(row[key]) or 0.0 for row in group)
                           for key in ('internal_w', 'switching_w', 'leakage_w')]
            total = sum(figures)
            grand += total
            write('%-22s %7d %10.3f %10.3f %10.3f %10.3f' % (
                PART_NAMES[part], len(group), *(1e3 * value for value in figures), 1e3 * total))
        write('%-22s %7s %10s %10s %10s %10.3f' % ('clock in all', '', '', '', '', 1e3 * grand))
        write('Net switching counts with the cell that drives the net. A register clock pin is its')
        write('internal power with every other pin of the register held still.')
        write('')
        write('Power of the %s run above the gates by level (mW)' % run)
        for clock in clocks:
            for level in sorted({int(row['level']) for row in rows if row['clock'] == clock}):
                group = [row for row in rows if row['clock'] == clock and int(row['level']) == level
                         and row['part'] in ('above', 'gate')]
                if group:
                    total = sum(sum(number(row[key]) or 0.0 for key in ('internal_w', 'switching_w', 'leakage_w'))
                                for row in group)
                    write('  %-9s level %2d %5d cells %8.3f' % (clock, level, len(group), 1e3 * total))
        write('')

    # Leaf clusters: a driver and the registers, gates and macros it clocks
    clustered = collections.defaultdict(list)
    for row in base:
        if row['part'] in ('register', 'gate', 'macro'):
            clustered[row['driver']].append(row)
    by_name = {row['name']: row for row in base}
    write('Leaf clusters (a tree cell or gate and the registers, gates and macros it clocks)')
    write('%-8s %-9s %7s %24s %26s' % ('driver', 'clock', 'drivers', 'sinks mean/median/most',
                                        'span um mean/median/most'))
    for part in TREE_PARTS:
        for clock in clocks:
            leaf = [by_name[name] for name in clustered if name in by_name
                    and by_name[name]['part'] == part and by_name[name]['clock'] == clock]
            if not leaf:
                continue
            counts = [len(clustered[row['name']]) for row in leaf]
            spans = [number(row['load_span_um']) for row in leaf if number(row['load_span_um']) is not None]
            write('%-8s %-9s %7d %24s %26s' % (
                part, clock, len(leaf),
                '%.1f / %.0f / %d' % (statistics.mean(counts), statistics.median(counts), max(counts)),
                '%.1f / %.1f / %.1f' % (statistics.mean(spans), statistics.median(spans), max(spans))))
    write('')

    # Single-load cells: chains that add delay rather than drive
    write('Tree cells that drive a single cell')
    for clock in clocks:
        for part in ('above', 'below'):
            group = [row for row in base if row['clock'] == clock and row['part'] == part and row['fanout'] == '1']
            if group:
                levels = collections.Counter(int(row['level']) for row in group)
                write('  %-9s %-6s %5d  by level %s  sizes %s' % (
                    clock, part, len(group), ' '.join('%d:%d' % item for item in sorted(levels.items())), sizes(group)))
    write('')

    # Layers
    if wires:
        write('Clock wire by layer (um), by the part of the cell that drives it')
        layers = sorted({layer for net in wires.values() for layer in net})
        write('%-8s' % 'part' + ''.join('%9s' % layer for layer in layers) + '%10s' % 'all')
        for part in TREE_PARTS:
            totals = collections.Counter()
            for row in base:
                if row['part'] == part and row['net'] in wires:
                    totals.update(wires[row['net']])
            write('%-8s' % part + ''.join('%9.0f' % totals[layer] for layer in layers) + '%10.0f' % sum(totals.values()))
        write('')

    with open(out_path, 'w') as out:
        out.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    return 0


if __name__ == '__main__':
    sys.exit(main(sys.argv[1:]))
