#!/usr/bin/env python3
"""Used spares lists that the spare cover check must fail or report, made from a layout.

  bad_used_lists.py make LAYOUT.def FOLDER [--lef-dir DIR] [--limit UM] [--keep-in OTHER.def]
  bad_used_lists.py expect-error REPORT TEXT
  bad_used_lists.py expect-lost REPORT EXPECTED [--verdict PASS|FAIL]
"""
import argparse
import os
import re
import sys

import bad_layouts
import spare_distance


def line(layout, name, role, what):
    cluster = spare_distance.CLUSTER.match(name).group(0)[:-1]
    return f'{name} {layout.components[name][0]} {cluster} {role} {what}\n'


def places(layout, masters, names):
    return [(name, *spare_distance.centre(layout, masters, name)) for name in names]


def cluster_flops(layout, cluster):
    return sorted(name for name, (master, _) in layout.components.items()
                  if name.startswith(cluster) and spare_distance.FLOP.match(master))


# Registers that would lose their cover: every register of the cluster's
# clock whose spare flops within reach are all used, and each used flop (a
# place) with no unused spare flop within reach. A freed hold flop covers
# what it reaches.
def losing(clocks, cluster, used, hold, limit):
    for data in clocks.values():
        if not any(spare[0].startswith(cluster) for spare in data['spares']):
            continue
        names = {flop[0] for flop in used}
        cover = [spare for spare in data['spares'] if spare[0] not in names]
        if hold is not None:
            cover.append(hold)
        lost = []
        for register in data['registers']:
            near = [spare for spare in data['spares'] if bad_layouts.distance(register, spare) <= limit]
            if near and not any(bad_layouts.distance(register, spare) <= limit for spare in cover):
                lost.append(register[0])
        for flop in used:
            before = [spare for spare in data['spares'] if spare[0] != flop[0]]
            if any(bad_layouts.distance(flop, spare) <= limit for spare in before) \
                    and not any(bad_layouts.distance(flop, spare) <= limit for spare in cover):
                lost.append(flop[0])
        return sorted(lost)
    return []


def make(args):
    try:
        _, masters = spare_distance.read_lefs(args.lef_dir)
        layout = spare_distance.read_def(args.layout)
        result = spare_distance.analyse(layout, masters, args.limit)
        keep = spare_distance.read_def(args.keep_in) if args.keep_in else layout
    except spare_distance.LayoutError as error:
        sys.exit(f'{args.layout}: {error}')
    limit = args.limit * layout.units
    clocks = result['clocks']

    # The cluster whose use uncovers the most registers, among those that the
    # other layout keeps too
    candidates = []
    for clock, data in clocks.items():
        for cluster in sorted(data['clusters']):
            if f'{cluster}gate' not in keep.components or f'{cluster}hold' not in keep.components:
                continue
            flops = cluster_flops(layout, cluster)
            lost = losing(clocks, cluster, places(layout, masters, flops), None, limit)
            if lost:
                candidates.append((-len(lost), cluster, flops, lost))
    if not candidates:
        sys.exit('no cluster whose use leaves a register without cover: every register has two clusters in reach')
    _, cluster, flops, lost = min(candidates)
    os.makedirs(args.folder, exist_ok=True)

    def write(name, lines, expected=None):
        with open(os.path.join(args.folder, f'{name}.used'), 'w') as handle:
            handle.writelines(lines)
        if expected is not None:
            with open(os.path.join(args.folder, f'{name}.expect'), 'w') as handle:
                handle.writelines(f'{register}\n' for register in expected)

    # Every flop of the cluster used and its gate on the high tie
    registers = [line(layout, flop, 'register', f'u_spare_use.bit_q[{index}]') for index, flop in enumerate(flops)]
    gate = line(layout, f'{cluster}gate', 'gate', 'tie')
    write('lost_cover', registers + [gate], lost)
    print(f'lost_cover.used: every flop of {cluster[:-1]} used ({", ".join(flops)}), '
          f'{len(lost)} registers lose their cover')

    # The same but for the hold flop, which the moved gate frees
    hold_name = f'{cluster}hold'
    kept = [flop for flop in flops if flop != hold_name]
    hold = (hold_name, *spare_distance.centre(layout, masters, hold_name), None)
    freed_lost = losing(clocks, cluster, places(layout, masters, kept), hold, limit)
    write('freed_hold', [line for line, flop in zip(registers, flops) if flop != hold_name] + [gate], freed_lost)
    print(f'freed_hold.used: {cluster[:-1]} used but for its hold flop, {len(freed_lost)} registers lose their cover')

    # A listed instance that the layout lacks, and a line short of its role
    number = next(index for index in range(999, -1, -1) if f'spare_c{index:03d}_flop0' not in layout.components)
    absent = f'spare_c{number:03d}_flop0'
    write('missing_instance', registers[:1] + [gate, f'{absent} {layout.components[flops[0]][0]} '
                                                     f'spare_c{number:03d} register u_spare_use.bit_q[9]\n'])
    print(f'missing_instance.used: names {absent}, which the layout lacks')
    write('malformed', registers[:1] + [' '.join(gate.split()[:3]) + ' tie\n'])
    print('malformed.used: the gate line lacks its role')
    return 0


# Reports against the expected outcome
def verdict(lines):
    return lines[-1] if lines else 'an empty report'


def expect_error(report, text):
    lines = open(report).read().splitlines()
    found = [line for line in lines if line.startswith('ERROR:') and text in line]
    if verdict(lines) != 'spare-distance: FAIL' or not found:
        print(f'{report} does not fail on "{text}": the verdict is "{verdict(lines)}"')
        return 1
    print(f'{report} fails as it must: {found[0]}')
    return 0


def expect_lost(report, expected, wanted_verdict):
    lines = open(report).read().splitlines()
    wanted = {line.strip() for line in open(expected) if line.strip()}
    lost = set()
    for row in lines:
        words = row.split()
        if len(words) == 5 and all(re.fullmatch(r'\d+\.\d+', word) for word in words[:2]):
            lost.add(words[2])
    errors = [row for row in lines if row.startswith('ERROR:')]
    problems = [f'  {row}' for row in errors[:5]]
    problems += [f'  {name} is expected to lose its cover and is not listed' for name in sorted(wanted - lost)[:5]]
    problems += [f'  {name} is listed as losing its cover and is not expected' for name in sorted(lost - wanted)[:5]]
    if verdict(lines) != f'spare-distance: {wanted_verdict}':
        problems.append(f'  the verdict is "{verdict(lines)}", not {wanted_verdict}')
    reasons = [row for row in lines if row.startswith('FAIL:')]
    if wanted_verdict == 'FAIL' and not any('lost their cover' in row for row in reasons):
        problems.append('  no failure names the lost cover')
    problems += [f'  {row}' for row in reasons if 'lost their cover' not in row][:5]
    if problems:
        print(f'{report} does not list the lost cover as it must:')
        print('\n'.join(problems))
        return 1
    print(f'{report} lists the {len(wanted)} registers expected to lose their cover, verdict {wanted_verdict}')
    return 0


def main():
    parser = argparse.ArgumentParser(description='Used spares lists for the spare cover check.')
    commands = parser.add_subparsers(dest='command', required=True)
    making = commands.add_parser('make', help='write the lists from a layout')
    making.add_argument('layout', metavar='LAYOUT.def')
    making.add_argument('folder', metavar='FOLDER')
    making.add_argument('--lef-dir', default=os.path.join(os.environ.get('FLOW_HOME', ''), 'platforms', 'asap7', 'lef'))
    making.add_argument('--limit', type=float, default=spare_distance.LIMIT_UM)
    making.add_argument('--keep-in', metavar='OTHER.def', help='use only a cluster that this layout has too')
    error = commands.add_parser('expect-error', help='the report must fail on an error that holds TEXT')
    error.add_argument('report', metavar='REPORT')
    error.add_argument('text', metavar='TEXT')
    lost = commands.add_parser('expect-lost', help='the report must list exactly the expected registers as lost')
    lost.add_argument('report', metavar='REPORT')
    lost.add_argument('expected', metavar='EXPECTED')
    lost.add_argument('--verdict', choices=('PASS', 'FAIL'), default='PASS')
    args = parser.parse_args()

    if args.command == 'expect-error':
        return expect_error(args.report, args.text)
    if args.command == 'expect-lost':
        return expect_lost(args.report, args.expected, args.verdict)
    return make(args)


if __name__ == '__main__':
    sys.exit(main())
