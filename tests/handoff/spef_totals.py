#!/usr/bin/env python3
"""Capacitance and resistance of two extractions of one layout, net by net.

  spef_totals.py REFERENCE.spef TRIAL.spef TOLERANCE_PERCENT
"""
import statistics
import sys


def read_spef(path):
    names, capacitance, resistance = {}, {}, {}
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith('*NAME_MAP'):
                section = 'map'
            elif line.startswith('*D_NET'):
                _, name, total = line.split()
                net = names.get(name, name)
                capacitance[net] = float(total)
                resistance[net] = 0.0
                section = 'net'
            elif line.startswith('*RES'):
                section = 'res'
            elif line.startswith('*'):
                if section == 'map' and line[1:2].isdigit():
                    key, value = line.split(None, 1)
                    names[key] = value.strip()
                elif section != 'map':
                    section = 'net'
            elif section == 'res':
                fields = line.split()
                if len(fields) == 4:
                    resistance[net] += float(fields[3])
    if not capacitance:
        sys.exit(f'FAIL {path} holds no net')
    return capacitance, resistance


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    reference, trial, tolerance = sys.argv[1], sys.argv[2], float(sys.argv[3])
    ref_cap, ref_res = read_spef(reference)
    trial_cap, trial_res = read_spef(trial)
    common = sorted(set(ref_cap) & set(trial_cap))
    print(f'nets: {len(ref_cap)} in {reference}, {len(trial_cap)} in {trial}, {len(common)} in both')

    failed = 0
    for what, first, second, unit in (('capacitance', ref_cap, trial_cap, 'pF'),
                                      ('resistance', ref_res, trial_res, 'ohm')):
        total_first = sum(first[net] for net in common)
        total_second = sum(second[net] for net in common)
        change = 100.0 * (total_second / total_first - 1.0)
        ratios = sorted(second[net] / first[net] for net in common if first[net] > 0)
        spread = (f'net by net {ratios[len(ratios) // 20]:.3f} (5%), {statistics.median(ratios):.3f} (median), '
                  f'{ratios[len(ratios) * 19 // 20]:.3f} (95%)')
        verdict = 'FAIL' if abs(change) > tolerance else 'PASS'
        failed += verdict == 'FAIL'
        print(f'{verdict} total {what}: {total_first:.3f} {unit} against {total_second:.3f} {unit} '
              f'({change:+.1f}%, at most {tolerance}%); {spread}')
    for net in sorted(set(ref_cap) ^ set(trial_cap))[:5]:
        print(f'note {net} is in one extraction only')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
