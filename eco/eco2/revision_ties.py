#!/usr/bin/env python3
"""Checks in a synthesized netlist that each REVISION bit of the ID register
(bits 7:4 of u_regs.rdata_q) reads a tie cell of its own.

usage: revision_ties.py NETLIST LIBERTY_DIR [REVISION]
"""
import glob
import gzip
import os
import re
import sys

REVISION_BITS = (7, 6, 5, 4)
TIE_NAME = 'u_regs.u_revision_bit_%d.'
FLOP_NAME = 'u_regs.rdata_q[%d]'
TIE_VALUES = {'TIEHI': 1, 'TIELO': 0}


def read_liberty(folder):
    """Cell name to (output pins, sequential) from every Liberty file."""
    cells = {}
    group = re.compile(r'^\s*(cell|pin|ff|latch|statetable)\s*\(\s*"?([^")]*)"?\s*\)')
    direction = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?\s*;')
    # One corner is enough for pin directions
    paths = sorted(path for path in glob.glob(os.path.join(folder, '*.lib*'))
                   if not re.search(r'_(FF|TT)_', os.path.basename(path)))
    if not paths:
        raise SystemExit('revision_ties: no Liberty file in %s' % folder)
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        cell = pin = None
        with opener(path, 'rt') as handle:
            for line in handle:
                match = group.match(line)
                if match:
                    kind, name = match.group(1), match.group(2).strip()
                    if kind == 'cell':
                        cell = cells.setdefault(name, [set(), False])
                        pin = None
                    elif kind == 'pin':
                        pin = name
                    elif cell is not None:
                        cell[1] = True
                    continue
                if 'clock_gating_integrated_cell' in line and cell is not None:
                    cell[1] = True
                match = direction.match(line)
                if match and cell is not None and pin is not None and match.group(1) == 'output':
                    cell[0].add(pin)
    return cells


def read_netlist(path):
    """Instances as name to (cell, {pin: net}) and the top's ports."""
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = re.sub(r'//[^\n]*', '', text)
    ident = r'(\\\S+|[A-Za-z_][\w$]*)'
    instance = re.compile(ident + r'\s+' + ident + r'\s*\((\s*\..*?)\)\s*;', re.S)
    connection = re.compile(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)')
    ports = set()
    for match in re.finditer(r'^\s*(input|output|inout)\s+(?:\[[^\]]*\]\s*)?([^;]+);', text, re.M):
        ports.update(name.strip() for name in match.group(2).split(','))
    instances = {}
    for match in instance.finditer(text):
        cell, name = match.group(1), match.group(2)
        if cell in ('module', 'input', 'output', 'inout', 'wire', 'assign'):
            continue
        pins = {pin: net.strip() for pin, net in connection.findall(match.group(3))}
        instances[name.lstrip('\\')] = (cell, pins)
    if not instances:
        raise SystemExit('revision_ties: no instance read from %s' % path)
    return instances, ports


def main():
    if len(sys.argv) not in (3, 4):
        raise SystemExit(__doc__.strip())
    netlist_path, liberty_dir = sys.argv[1], sys.argv[2]
    revision = int(sys.argv[3]) if len(sys.argv) == 4 else 2
    cells = read_liberty(liberty_dir)
    instances, ports = read_netlist(netlist_path)

    # Drivers and loads of every net
    drivers, loads = {}, {}
    for name, (cell, pins) in instances.items():
        if cell not in cells:
            raise SystemExit('revision_ties: cell %s of %s is in no Liberty file' % (cell, name))
        outputs = cells[cell][0]
        for pin, net in pins.items():
            if not net:
                continue
            if pin in outputs:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))

    def sequential(name):
        return cells[instances[name][0]][1]

    failures = []
    for bit in REVISION_BITS:
        expected = (revision >> (bit - 4)) & 1

        # The bit's tie cell and its net
        ties = [name for name in instances if name.startswith(TIE_NAME % bit)]
        if len(ties) != 1:
            failures.append('bit %d: %d tie cells named %s*, expected one' % (bit, len(ties), TIE_NAME % bit))
            continue
        tie = ties[0]
        cell, pins = instances[tie]
        kind = cell.split('x')[0]
        if kind not in TIE_VALUES:
            failures.append('bit %d: %s is a %s, not a tie cell' % (bit, tie, cell))
            continue
        if TIE_VALUES[kind] != expected:
            failures.append('bit %d: %s gives %d, revision %d needs %d' % (bit, tie, TIE_VALUES[kind], revision, expected))
        tie_net = next(iter(pins.values()), '')

        # The register and the cone before its D pin
        flops = [name for name in instances if name.startswith(FLOP_NAME % bit) and sequential(name)]
        if len(flops) != 1:
            failures.append('bit %d: %d registers named %s*, expected one' % (bit, len(flops), FLOP_NAME % bit))
            continue
        flop = flops[0]
        data_net = instances[flop][1].get('D', '')
        cone_nets, cone_cells, stack = set(), set(), [data_net]
        while stack:
            net = stack.pop()
            if net in cone_nets:
                continue
            cone_nets.add(net)
            driver = drivers.get(net)
            if driver is None or sequential(driver[0]) or driver[0] == tie:
                continue
            cone_cells.add(driver[0])
            stack.extend(value for pin, value in instances[driver[0]][1].items()
                         if pin not in cells[instances[driver[0]][0]][0])
        if tie_net not in cone_nets:
            failures.append('bit %d: the D cone of %s (%d cells) does not read %s of %s'
                            % (bit, flop, len(cone_cells), tie_net, tie))

        # Everything that the tie reaches forward
        reached, seen, stack = set(), set(), [tie_net]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net.split('[')[0] in ports:
                reached.add('port ' + net)
            for name, pin in loads.get(net, []):
                if sequential(name):
                    reached.add(name)
                else:
                    stack.extend(value for output, value in instances[name][1].items()
                                 if output in cells[instances[name][0]][0])
        if reached != {flop}:
            failures.append('bit %d: %s reaches %s, not %s alone'
                            % (bit, tie_net, ', '.join(sorted(reached)) or 'nothing', flop))
        print('bit %d: %s %s net %s, %d loads, read by %s (D cone %d cells)'
              % (bit, cell, tie, tie_net, len(loads.get(tie_net, [])), flop, len(cone_cells)))

    for failure in failures:
        print('FAIL ' + failure)
    print('revision ties: %s' % ('FAIL' if failures else 'PASS'))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
