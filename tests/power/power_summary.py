#!/usr/bin/env python3
"""Standard-cell power of the three power runs and the ratios that the
specification bounds. Exits 1 unless both ratios pass.

usage: power_summary.py WORKLOAD.rpt IDLE.rpt HALFRATE.rpt
"""
import sys

LIMITS = (('idle', 0.15), ('halfrate', 0.50))
GROUPS = ('Sequential', 'Combinational', 'Clock', 'Pad')


def standard_cells(path):
    """Watts by group, and their sum without the Macro row."""
    rows = {}
    try:
        for line in open(path):
            words = line.split()
            if len(words) >= 5 and words[0] in GROUPS + ('Macro', 'Total'):
                rows[words[0]] = float(words[4])
    except (OSError, ValueError) as error:
        print('%s: %s' % (path, error))
        return None
    if set(rows) != set(GROUPS + ('Macro', 'Total')):
        print('%s: no complete power table' % path)
        return None
    rows['standard'] = sum(rows[group] for group in GROUPS)
    return rows


runs = dict(zip(('workload', 'idle', 'halfrate'), sys.argv[1:4]))
power = {run: standard_cells(path) for run, path in runs.items()}

print('%-10s %10s %10s %10s %10s %12s' % ('run', 'cells mW', 'seq mW', 'comb mW', 'clock mW', 'macros mW'))
for run, rows in power.items():
    if rows:
        print('%-10s %10.3f %10.3f %10.3f %10.3f %12.3f' % (run, *(1e3 * rows[key] for key in (
            'standard', 'Sequential', 'Combinational', 'Clock', 'Macro'))))
    else:
        print('%-10s %10s' % (run, 'missing'))
print('Macros are left out of every ratio.')

failed = 0
for run, limit in LIMITS:
    if power[run] and power['workload'] and power['workload']['standard'] > 0:
        ratio = power[run]['standard'] / power['workload']['standard']
        verdict = 'PASS' if ratio <= limit else 'FAIL'
        print('%s %s/workload %.1f%% (at most %.0f%%)' % (verdict, run, 100 * ratio, 100 * limit))
    else:
        verdict = 'FAIL'
        print('FAIL %s/workload could not be formed' % run)
    failed += verdict == 'FAIL'
sys.exit(1 if failed else 0)
