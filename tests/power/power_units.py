#!/usr/bin/env python3
"""Standard-cell power of the power runs by unit, from the cell figures that
power.tcl writes beside each report.

usage: power_units.py OUT RUN=CELLS=REPORT...

Units are the top-level instances and the instances one level below them.
Cells that carry no hierarchical name were given the unit of their loads. The
clock tree's cells and gates have rows of their own. Exits 1 when a file is
missing or short, or when the cells do not add up to the report's total less
its Macro row.
"""
import collections
import csv
import sys

CLOCK_ROWS = ('clock tree above', 'clock tree gate', 'clock tree below')
CLOCK_NAMES = {'clock tree above': 'clock tree above the gates',
               'clock tree gate': 'clock gates',
               'clock tree below': 'clock tree below the gates'}
OTHER_ROWS = ('top level', 'fill and taps')
OTHER_NAMES = {'top level': 'top-level logic (ports)', 'fill and taps': 'fill, decap and taps'}
# Agreement with the report, whose figures carry three digits
TOLERANCE = 0.01


def report_total(path):
    """Standard cells of a power report: its Total less its Macro row, in W."""
    rows = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 5 and words[0] in ('Macro', 'Total'):
                rows[words[0]] = float(words[4])
    if set(rows) != {'Macro', 'Total'}:
        raise ValueError('%s: no complete power table' % path)
    return rows['Total'] - rows['Macro']


def cell_power(path):
    """Watts by row (unit, clock part or other), and the macros apart."""
    rows = collections.defaultdict(float)
    count = 0
    with open(path) as handle:
        for record in csv.DictReader(handle, delimiter='\t'):
            watts = sum(float(record[key]) for key in ('internal_w', 'switching_w', 'leakage_w'))
            if watts != watts:
                raise ValueError('%s: %s has no figure' % (path, record['cell']))
            rows[record['row']] += watts
            count += 1
    if not count:
        raise ValueError('%s: no cell' % path)
    return rows


def unit_rows(units):
    """Top-level units with their sub-units under them, and each unit's own cells."""
    ordered = []
    tops = sorted({unit.split('.')[0] for unit in units})
    for top in tops:
        subs = sorted({'.'.join(unit.split('.')[:2]) for unit in units
                       if unit.startswith(top + '.')})
        ordered.append((top, [unit for unit in units if unit == top or unit.startswith(top + '.')], 0))
        if subs:
            for sub in subs:
                ordered.append((sub, [unit for unit in units if unit == sub or unit.startswith(sub + '.')], 1))
            if top in units:
                ordered.append((top + ' (own cells)', [top], 1))
    return ordered


def main(argv):
    if len(argv) < 2:
        print(__doc__)
        return 1
    out_path = argv[0]
    runs = collections.OrderedDict()
    failed = False
    for argument in argv[1:]:
        run, cells, report = argument.split('=', 2)
        try:
            rows = cell_power(cells)
            total = report_total(report)
        except (OSError, ValueError, KeyError) as error:
            print('FAIL %s: %s' % (run, error))
            failed = True
            continue
        standard = sum(watts for row, watts in rows.items() if row != 'macro')
        if abs(standard - total) > TOLERANCE * total + 1e-6:
            print('FAIL %s: the cells add up to %.3f mW, the report to %.3f mW' % (run, 1e3 * standard, 1e3 * total))
            failed = True
            continue
        runs[run] = (rows, standard)
    if failed or not runs:
        return 1

    units = sorted({row for rows, _ in runs.values() for row in rows
                    if row not in CLOCK_ROWS + OTHER_ROWS + ('macro',)})
    table = []
    for name, members, depth in unit_rows(units):
        table.append(('  ' * depth + name, [sum(rows.get(unit, 0.0) for unit in members) for rows, _ in runs.values()], depth))
    for row in OTHER_ROWS + CLOCK_ROWS:
        table.append((CLOCK_NAMES.get(row, OTHER_NAMES.get(row)), [rows.get(row, 0.0) for rows, _ in runs.values()], 0))

    width = max(len(name) for name, _, _ in table) + 2
    lines = ['Standard-cell power by unit (mW, and share of the run\'s standard cells)', '']
    lines.append('%-*s' % (width, 'unit') + ''.join('%18s' % run for run in runs))
    for name, values, depth in table:
        lines.append('%-*s' % (width, name) + ''.join(
            '%10.3f %6.1f%%' % (1e3 * value, 100 * value / standard)
            for value, (_, standard) in zip(values, runs.values())))
    lines.append('%-*s' % (width, 'standard cells') + ''.join(
        '%10.3f %6.1f%%' % (1e3 * standard, 100.0) for _, standard in runs.values()))
    lines.append('%-*s' % (width, 'macros (left out)') + ''.join(
        '%10.3f %7s' % (1e3 * rows.get('macro', 0.0), '') for rows, _ in runs.values()))
    lines.append('')
    lines.append('Sub-units are indented under their unit, which sums them. Logic, tree and repair cells')
    lines.append('without a hierarchical name count with the unit that most of their loads belong to.')
    with open(out_path, 'w') as out:
        out.write('\n'.join(lines) + '\n')
    print('Power by unit written to %s' % out_path)
    return 0


if __name__ == '__main__':
    sys.exit(main(sys.argv[1:]))
