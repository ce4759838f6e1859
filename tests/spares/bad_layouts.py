#!/usr/bin/env python3
"""Bad layouts that the spare distance check must fail, made from a good one.

  bad_layouts.py make GOOD.def FOLDER [--lef-dir DIR] [--limit UM]
  bad_layouts.py expect REPORT EXPECTED
"""
import argparse
import os
import re
import sys

import def_edit
import spare_distance


def distance(first, second):
    return abs(first[1] - second[1]) + abs(first[2] - second[2])


def um(layout, value):
    return f'{value / layout.units:.3f} um'


# Missing cluster
def cluster_to_remove(clocks, limit):
    newly_over = {}
    for clock, data in clocks.items():
        for register in data['registers']:
            best = {}
            for spare in data['spares']:
                cluster = spare_distance.CLUSTER.match(spare[0])
                key = cluster.group(0) if cluster else spare[0]
                reach = distance(register, spare)
                if key not in best or reach < best[key][0]:
                    best[key] = (reach, spare[0])
            ranked = sorted((reach, key, spare) for key, (reach, spare) in best.items())
            if ranked and ranked[0][0] <= limit and spare_distance.CLUSTER.fullmatch(ranked[0][1]):
                after = ranked[1] if len(ranked) > 1 else (None, None, None)
                if after[0] is None or after[0] > limit:
                    newly_over.setdefault(ranked[0][1], []).append((after[0], register[0], after[2]))
    if not newly_over:
        return None, []
    cluster = min(newly_over, key=lambda key: (-len(newly_over[key]), key))
    return cluster, sorted(newly_over[cluster], key=lambda row: -(row[0] or float('inf')))


def make_missing_cluster(good, folder, layout, clocks, limit):
    cluster, over = cluster_to_remove(clocks, limit)
    if cluster is None:
        sys.exit('no cluster whose removal leaves a register over the limit: every register has two clusters in reach')
    cells = sorted(name for name in layout.components if name.startswith(cluster))
    dropped = []
    removed = []

    def connections(net, found):
        kept = [(owner, pin) for owner, pin in found
                if owner is None or not spare_distance.unescape(owner).startswith(cluster)]
        if len(kept) == len(found):
            return found
        removed.extend((owner, pin) for owner, pin in found if (owner, pin) not in kept)
        if not kept:
            dropped.append(net)
            return None
        return kept

    def group_members(group, members):
        kept = [member for member in members if not spare_distance.unescape(member).startswith(cluster)]
        return members if len(kept) == len(members) else kept

    target = os.path.join(folder, 'missing_cluster.def')
    def_edit.rewrite(good, target, keep_component=lambda name: not name.startswith(cluster),
                     connections=connections, group_members=group_members)
    with open(os.path.join(folder, 'missing_cluster.expect'), 'w') as handle:
        handle.writelines(f'{register}\n' for _, register, _ in over)

    print(f'{target}: spare cluster {cluster[:-1]} taken out')
    print(f'  components removed     {len(cells)} ({", ".join(cells)})')
    print(f'  connections removed    {len(removed)}, nets left empty and removed {len(dropped)} ({", ".join(dropped)})')
    print(f'  registers it left over the limit: {len(over)}')
    for reach, register, spare in over[:10]:
        nearest = f'{spare} at {um(layout, reach)}' if spare else 'no other spare flop'
        print(f'    {register}, nearest spare flop now {nearest}')


# Register covered by the other clock's spare flops alone
def register_to_uncover(clocks, limit):
    candidates = []
    for clock, data in clocks.items():
        others = [entry for other, other_data in clocks.items() if other != clock
                  for entry in other_data['registers'] + other_data['spares']]
        if not others:
            continue
        other_spares = [entry for other, other_data in clocks.items() if other != clock for entry in other_data['spares']]
        for register in data['registers']:
            near = sorted((distance(register, spare), spare) for spare in data['spares']
                          if distance(register, spare) <= limit)
            if not near:
                continue
            beside = any(distance(register, spare) <= limit for spare in other_spares)
            candidates.append((not beside, len(near), -near[0][0], register[0], clock, register, near))
    if not candidates:
        return None
    return min(candidates)[4:]


def make_other_clock(good, folder, layout, clocks, limit):
    found = register_to_uncover(clocks, limit)
    if found is None:
        sys.exit('no register with a spare flop of its clock in reach and a second clock to move it to')
    clock, register, near = found
    moved = {spare[0] for _, spare in near}
    _, other, host = min((distance(register, entry), other, entry) for other, other_data in clocks.items()
                         if other != clock for entry in other_data['registers'] + other_data['spares']
                         if entry[0] not in moved)
    moves = {spare[0]: (spare[3], host[3], other, host[0]) for _, spare in near}

    leaving = {}
    joining = {}
    for spare, (old_net, new_net, _, _) in moves.items():
        leaving.setdefault(old_net, set()).add(spare)
        joining.setdefault(new_net, []).append((layout.raw_names[spare], 'CLK'))

    def connections(net, found):
        if net not in leaving and net not in joining:
            return found
        kept = [(owner, pin) for owner, pin in found
                if not (pin == 'CLK' and owner is not None and spare_distance.unescape(owner) in leaving.get(net, ()))]
        return kept + joining.get(net, [])

    target = os.path.join(folder, 'other_clock.def')
    def_edit.rewrite(good, target, connections=connections)
    with open(os.path.join(folder, 'other_clock.expect'), 'w') as handle:
        handle.write(f'{register[0]}\n')

    print(f'{target}: register {register[0]} of {clock} at '
          f'({register[1] / layout.units:.3f}, {register[2] / layout.units:.3f}) um, whose nearest spare flop of '
          f'{clock} is {near[0][1][0]} at {um(layout, near[0][0])}, keeps only spare flops of another clock within the limit')
    for spare, (old_net, new_net, other, host) in moves.items():
        print(f'  {spare} CLK moved from {old_net} ({clock}) to {new_net} ({other}, the clock net of {host})')


# Report against the expected failure
def expect(report, expected):
    lines = open(report).read().splitlines()
    wanted = [line.strip() for line in open(expected) if line.strip()]
    over = set()
    for line in lines:
        words = line.split()
        if len(words) == 3 and re.fullmatch(r'\d+\.\d+', words[0]):
            over.add(words[1])
    errors = [line for line in lines if line.startswith('ERROR:')]
    missing = [name for name in wanted if name not in over]
    reasons = [line for line in lines if line.startswith('FAIL:')]
    if not lines or lines[-1] != 'spare-distance: FAIL' or errors or missing or not wanted:
        print(f'{report} does not fail as it must:')
        for line in errors[:5]:
            print(f'  {line}')
        for name in missing[:5]:
            print(f'  {name} is not among the registers over the limit')
        if lines and lines[-1] != 'spare-distance: FAIL':
            print(f'  the verdict is "{lines[-1]}"')
        return 1
    print(f'{report} fails as it must, with all {len(wanted)} registers expected over the limit:')
    for line in reasons:
        print(f'  {line}')
    return 0


def main():
    parser = argparse.ArgumentParser(description='Bad layouts for the spare distance check.')
    commands = parser.add_subparsers(dest='command', required=True)
    making = commands.add_parser('make', help='write the bad layouts from a good one')
    making.add_argument('good', metavar='GOOD.def')
    making.add_argument('folder', metavar='FOLDER')
    making.add_argument('--lef-dir', default=os.path.join(os.environ.get('FLOW_HOME', ''), 'platforms', 'asap7', 'lef'))
    making.add_argument('--limit', type=float, default=spare_distance.LIMIT_UM)
    expecting = commands.add_parser('expect', help='hold a report of the check against the expected failure')
    expecting.add_argument('report', metavar='REPORT')
    expecting.add_argument('expected', metavar='EXPECTED')
    args = parser.parse_args()

    if args.command == 'expect':
        return expect(args.report, args.expected)

    try:
        _, masters = spare_distance.read_lefs(args.lef_dir)
        layout = spare_distance.read_def(args.good)
        result = spare_distance.analyse(layout, masters, args.limit)
    except spare_distance.LayoutError as error:
        sys.exit(f'{args.good}: {error}')
    clocks = result['clocks']
    if result['untraced'] or any(data['registers'] and not data['spares'] for data in clocks.values()):
        sys.exit(f'{args.good} has flops of no traced clock or a clock without spare flops: no bad layout made from it')
    os.makedirs(args.folder, exist_ok=True)
    limit = args.limit * layout.units
    make_missing_cluster(args.good, args.folder, layout, clocks, limit)
    make_other_clock(args.good, args.folder, layout, clocks, limit)
    return 0


if __name__ == '__main__':
    sys.exit(main())
